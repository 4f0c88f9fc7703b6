# CLOCK PIN SLEW AT TYPICAL
# The sign-off clocks check holds the slew at every register clock pin to
# 150 ps at the typical corner. The release 1.3 tree drives its leaves with
# sg13g2_buf_2, and in the ninth sign-off run 132 of 8,890 register clock
# pins came out over the limit after routing (151 to 167 ps behind the MAC
# accumulator gates' leaves, up to 329 ps on a few trunk and gate-tree nets
# with long wires or diodes), though the tree stage's estimate had them
# under 110 ps. flow/eco.tcl upsizes the drivers of such pins and
# flow/eco_check.tcl counts them as misses, both on the sign-off extraction.
#
# Sourced by flow/eco.tcl and flow/eco_check.tcl, which define the corners
# slow, fast and typ and read an extraction for each.
set ::clock_slew_limit 0.150

# The worse of the rising and falling slew at a pin at typical, in ns.
proc ::clock_slew_typ {pin} {
  set scene [sta::find_scene typ]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set text [$vertex slew_scenes_string $edge [list $scene] max 0 4]
      if {![string is double -strict $text]} {
        error "cannot read the typical slew '$text' at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $text)}]
    }
  }
  return $worst
}

# Clock pins (CLK) of registers and clock gates whose typical slew is over
# limit, as a list of {pin slew} pairs.
proc ::clock_slew_pins {limit} {
  set over {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [::clock_slew_typ $pin]
    if {$slew > $limit} {
      lappend over [list $pin $slew]
    }
  }
  return $over
}
