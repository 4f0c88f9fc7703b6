read_db $::env(PINOUT_ODB)
set block [ord::get_db_block]

# Two pads of opposite direction on different edges trade places, and
# their bond pads with them. Names and directions stay as they were.
foreach {first second} {u_pad_link_data_0 u_pad_ofs_data_0 IO_BOND_u_pad_link_data_0 IO_BOND_u_pad_ofs_data_0} {
  set one [$block findInst $first]
  set other [$block findInst $second]
  set place [$one getLocation]
  set orient [$one getOrient]
  $one setPlacementStatus PLACED
  $other setPlacementStatus PLACED
  $one setOrient [$other getOrient]
  $one setLocation {*}[$other getLocation]
  $other setOrient $orient
  $other setLocation {*}$place
  $one setPlacementStatus FIRM
  $other setPlacementStatus FIRM
}
write_db $::env(PINOUT_DAMAGED_ODB)
