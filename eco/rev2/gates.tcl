# Revision 2 as gates of the spare kinds: the frame check byte in the offset
# sender and CONTROL[3] and the ID in the register part, on the release 1.3.1
# netlist. The specification's section Revision 2 derives each gate.
#
# A reference names a net of the base: {pin INSTANCE PIN} is the net on that
# pin before the patch, {net NAME} a net by name, {gate NAME} or
# {gate NAME Q_N} the output of a patch cell. A cluster's cells come from one
# spare group, the nearest to its anchor that has every kind free; a single
# cell takes the nearest free spare of its kind to its anchor. An input that
# the patch leaves out stays on its group's tie. A rewire moves a pin of the
# base onto a patch net.

set offset u_core.u_offset_tx
set regs u_core.u_regs
set DIV1 [list pin "$offset.divider\[1\]\$_DFF_PN0_" Q]
set DIV0 [list pin "$offset.divider\[0\]\$_DFF_PN0_" Q]
set NOT_DIV1 [list pin "$offset.divider\[0\]\$_DFF_PN0_" D]
set STROBE [list pin "$offset.ofs_strobe\$_DFFE_PN0P_" Q]
set NB0 [list pin "$offset.next_byte\[0\]\$_DFFE_PN0P_" Q]
set NB2 [list pin "$offset.next_byte\[2\]\$_DFFE_PN0P_" Q]
set FRAME_DONE [list pin "$offset.band_sent\$_DFF_PN0_" D]
set PIPE_RESET [list pin "$offset.next_byte\[0\]\$_DFFE_PN0P_" RESET_B]
# The pipe reset's buffers next to the sender each drive eight loads but
# two: net20128, above next_byte[0]'s, drives five, and net20114 six. The
# check bits take theirs from a spare BUF on net20128, check_on from
# net20114, so that no reset net has more than eight loads.
set PIPE_RESET_UP {net net20128}
set PIPE_RESET_SIDE {net net20114}
# next_byte == SEND_ZONES and ~byte_slot, as synthesis made them
set ZONES_STATE {net _33665_}
set NOT_SLOT {net _29744_}

set ::rev2_cells {}
set ::rev2_rewires {}

# OFFSET SENDER SHARED LOGIC
set anchor "$offset.next_byte\[0\]\$_DFFE_PN0P_"
lappend ::rev2_cells [list cluster check_on $anchor {
  {check_on flop {D {gate check_on_load} RESET_B PIPE_RESET_SIDE}}
  {check_on_load mux2 {A0 {gate frame_check} A1 {gate check_on} S {gate not_first_shown}}}
}]
lappend ::rev2_cells \
  [list single after_slot $anchor aoi21 {A1 DIV0 A2 DIV0 B1 NOT_DIV1}] \
  [list single not_shown $anchor aoi21 {A1 {gate after_slot} A2 STROBE}] \
  [list single shown $anchor inv {A {gate not_shown}}] \
  [list single not_first_shown $anchor aoi21 {A1 {gate shown0} A2 ZONES_STATE}] \
  [list single first_shown $anchor inv {A {gate not_first_shown}}] \
  [list single not_check_state $anchor nand2 {A NB2 B NB0}] \
  [list single check_slot $anchor nor2 {A NOT_SLOT B {gate not_check_state}}] \
  [list single check_slot_drive $anchor buf {A {gate check_slot}}] \
  [list single check_reset $anchor buf {A PIPE_RESET_UP}]
foreach bit {0 2} {
  set flop "$offset.next_byte\[$bit\]\$_DFFE_PN0P_"
  lappend ::rev2_cells \
    [list single next_byte${bit}_clear $flop aoi21 [list A1 FRAME_DONE A2 {gate check_on} B1 [list pin $flop D]]] \
    [list single next_byte${bit}_next $flop inv [list A [list gate next_byte${bit}_clear]]]
  lappend ::rev2_rewires [list $flop D [list gate next_byte${bit}_next]]
}

# CHECK REGISTER AND PORT SELECT
foreach bit {0 1 2 3 4 5 6 7} {
  set port "$offset.ofs_data\[$bit\]\$_DFFE_PN0P_"
  set reg check$bit
  lappend ::rev2_cells [list cluster $reg $port [list \
    [list $reg flop [list D [list gate ${reg}_next] RESET_B {gate check_reset}]] \
    [list ${reg}_kept nor2 [list A {gate first_shown} B [list gate $reg Q_N]]] \
    [list ${reg}_sum xor2 [list A [list gate ${reg}_kept] B [list pin $port Q]]] \
    [list shown$bit buf {A {gate shown}}] \
    [list ${reg}_not_sum nand2 [list A [list gate shown$bit] B [list gate ${reg}_sum]]] \
    [list ${reg}_next oai21 [list A1 [list gate shown$bit] A2 [list gate $reg Q_N] B1 [list gate ${reg}_not_sum]]] \
    [list ${reg}_port mux2 [list A0 [list pin $port D] A1 [list gate $reg] S {gate check_slot_drive}]]]]
  lappend ::rev2_rewires [list $port D [list gate ${reg}_port]]
}

# REGISTER PART
set DATA3 [list pin "$regs.cmd_data\[3\]\$_DFFE_PN0P_" Q]
set CORE_RESET [list pin "$regs.enable\$_DFFE_PN0P_" RESET_B]
# the register part's reset buffer net19876 (enable's) drives eight loads,
# its sibling net19884 five
set CORE_RESET_SIDE {net net19884}
# cmd_addr[6:2] == 0, the EXECUTE read of an own register and its inverse,
# cmd_addr == CONTROL, and the inverse of the CONTROL write strobe
set HIGH_ADDR_ZERO {net _09278_}
# cmd_addr[1:0] == 0: the base's own NOR2 of the two bits (_37046_), since
# cmd_addr[0] already drives eight loads
set LOW_ADDR_ZERO {net _01973_}
set OWN_READ {net _32031_}
set NOT_OWN_READ {net _32055_}
set CONTROL_ADDR {net _09304_}
set NOT_CONTROL_WRITE {net _09306_}

lappend ::rev2_cells [list cluster frame_check "$regs.enable\$_DFFE_PN0P_" {
  {frame_check flop {D {gate frame_check_load} RESET_B CORE_RESET_SIDE}}
  {frame_check_load mux2 {A0 DATA3 A1 {gate frame_check} S NOT_CONTROL_WRITE}}
}]
set anchor "$regs.rd_data\[0\]\$_DFFE_PN0P_"
lappend ::rev2_cells \
  [list single not_id_addr $anchor nand2 {A LOW_ADDR_ZERO B HIGH_ADDR_ZERO}] \
  [list single id_read $anchor nor2 {A {gate not_id_addr} B NOT_OWN_READ}]
foreach bit {0 1} {
  set flop "$regs.rd_data\[$bit\]\$_DFFE_PN0P_"
  lappend ::rev2_cells [list single id_bit$bit $flop xor2 [list A [list pin $flop D] B {gate id_read}]]
  lappend ::rev2_rewires [list $flop D [list gate id_bit$bit]]
}
set flop "$regs.rd_data\[3\]\$_DFFE_PN0P_"
lappend ::rev2_cells \
  [list single not_control_read $flop nand2 {A OWN_READ B CONTROL_ADDR}] \
  [list single control_bit3 $flop nor2 {A {gate frame_check Q_N} B {gate not_control_read}}] \
  [list single not_read_bit3 $flop aoi21 [list A1 {gate control_bit3} A2 {gate control_bit3} B1 [list pin $flop D]]] \
  [list single read_bit3 $flop inv {A {gate not_read_bit3}}]
lappend ::rev2_rewires [list $flop D {gate read_bit3}]
