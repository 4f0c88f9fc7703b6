# DATABASE
read_db $::env(REV2_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REV2_REPORTS)/rev2_eco.txt w]
proc ::say {text} {
  puts $text
  puts $::report $text
}

# CLOCK ARRIVALS OF THE BASE
# The base's fast-corner timing, from its final SDC and extraction, gives
# each scan flop's clock arrival and the hold slack at its scan input. The
# scan step below reads them to choose chain neighbours: a link between two
# clock trees carries their skew against its hold, and in the fifth trial a
# link from a gated branch to a flop on the register tree missed hold by
# 0.05 ns in every mode. The patch does not change the clock nets.
foreach lib $::env(REV2_TIMING_LIBS) {
  read_liberty $lib
}
read_sdc $::env(REV2_BASE_SDC)
read_spef $::env(REV2_BASE_SPEF)
report_worst_slack -min
array unset ::clock_arrival
array unset ::scan_hold
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  # the database's names carry the escapes that the timing names want
  set clock_pin [get_pins -quiet $name/CLK]
  set scan_pin [get_pins -quiet $name/SCD]
  if {[llength $clock_pin] != 1 || [llength $scan_pin] != 1} {
    utl::error FLW 974 "revision 2: no timing pins for $name"
  }
  set ::clock_arrival($name) [get_property $clock_pin arrival_min_rise]
  set ::scan_hold($name) [get_property $scan_pin slack_min]
}
say "clock arrivals read for [array size ::clock_arrival] scan flops (fast corner, base extraction)"

# SPARE POOL
# A spare is free while every signal input sits on a tie net of its own group
# and its output drives nothing. The clock pin of the flop is on the tree.
set kinds {inv sg13g2_inv_2 buf sg13g2_buf_4 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1
  aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 flop sg13g2_sdfrbp_1}
array unset ::spare
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d{3})_([a-z0-9]+)$} [$inst getName] -> group kind]} {
    continue
  }
  if {![dict exists $kinds $kind]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set free 0
      }
    } elseif {$pin ni {CLK RESET_B} && ![string match "spare_${group}_tie*" [$net getName]]} {
      set free 0
    }
  }
  if {$free} {
    set ::spare($group,$kind) $inst
  }
  if {$group ni $groups} {
    lappend groups $group
  }
}
say "spare groups [llength $groups], free cells [array size ::spare]"

# CLOCK WIRES OVER SPARE OUTPUTS
# A spare's output had no net in the base, so the router was free to run
# Metal2 over it. The route of the change moves such signal nets off the
# outputs it uses (eco/rev2/route.tcl), but never a clock net, so a spare
# whose output lies within 0.5 um of a clock net's Metal1 or Metal2 shape,
# or a via onto them, is not used; a spare flop's own clock net does not
# count.
set reach [expr {round(0.5 * $dbu)}]
set bucket [expr {20 * $dbu}]
array unset ::outputs
foreach key [array names ::spare] {
  foreach iterm [$::spare($key) getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      set entry [list $key [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      lappend ::outputs([expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]) $entry
    }
  }
}
set covered {}
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set own {}
  foreach iterm [$net getITerms] {
    lappend own [[$iterm getInst] getName]
  }
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {Metal1 Metal2}} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      for {set bx [expr {($x0 - $bucket) / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {($y0 - $bucket) / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
          if {![info exists ::outputs($bx,$by)]} {
            continue
          }
          foreach entry $::outputs($bx,$by) {
            lassign $entry key px0 py0 px1 py1
            if {$x1 > $px0 && $x0 < $px1 && $y1 > $py0 && $y0 < $py1 && [info exists ::spare($key)]
                && [$::spare($key) getName] ni $own} {
              unset ::spare($key)
              lappend covered $key
            }
          }
        }
      }
    }
  }
}
say "spares under clock wires, not used: [llength $covered] $covered"

proc ::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc ::find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 960 "revision 2 patch: no instance $name in the base"
  }
  return $inst
}
proc ::distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {hypot($ax - $bx, $ay - $by) / $::dbu}]
}

# ASSIGNMENT
# Clusters first, in the patch's order, each to the nearest group with all
# its kinds free; then single cells to the nearest free spare of their kind.
source $::env(REV2_PATCH)
array unset ::cell
array unset ::cell_anchor
foreach entry $::rev2_cells {
  if {[lindex $entry 0] ne "cluster"} {
    continue
  }
  lassign $entry - cluster anchor members
  set where [centre [find_inst $anchor]]
  set best ""
  foreach group $groups {
    set ok 1
    foreach member $members {
      if {![info exists ::spare($group,[lindex $member 1])]} {
        set ok 0
      }
    }
    if {!$ok} {
      continue
    }
    set d [distance $where [centre $::spare($group,flop)]]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $group $d]
    }
  }
  if {$best eq ""} {
    utl::error FLW 961 "revision 2 patch: no spare group left for cluster $cluster"
  }
  set group [lindex $best 0]
  foreach member $members {
    lassign $member name kind pins
    set ::cell($name) [list $::spare($group,$kind) $kind $pins]
    set ::cell_anchor($name) $anchor
    unset ::spare($group,$kind)
  }
}
foreach entry $::rev2_cells {
  if {[lindex $entry 0] ne "single"} {
    continue
  }
  lassign $entry - name anchor kind pins
  set where [centre [find_inst $anchor]]
  set best ""
  foreach key [array names ::spare *,$kind] {
    set d [distance $where [centre $::spare($key)]]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $key $d]
    }
  }
  if {$best eq ""} {
    utl::error FLW 962 "revision 2 patch: no free $kind left for $name"
  }
  set ::cell($name) [list $::spare([lindex $best 0]) $kind $pins]
  set ::cell_anchor($name) $anchor
  unset ::spare([lindex $best 0])
}

# NETS
# References to the base are read before any pin moves.
array unset ::touched
set ::changed_pins {}
proc ::touch {net} {
  if {$net ne "NULL"} {
    set ::touched([$net getName]) $net
  }
}
proc ::pin_changed {inst pin} {
  lappend ::changed_pins [list [$inst getName] $pin]
}
proc ::output_pin {kind} {
  return [dict get {inv Y buf X nand2 Y nor2 Y aoi21 Y oai21 Y mux2 X xor2 X flop Q} $kind]
}
array unset ::gate_net
foreach name [lsort [array names ::cell]] {
  lassign $::cell($name) inst kind
  set ::gate_net($name,) [odb::dbNet_create $::block rev2_$name]
  if {$kind eq "flop"} {
    set ::gate_net($name,Q_N) [odb::dbNet_create $::block rev2_${name}_n]
  }
}
proc ::resolve {ref} {
  if {[llength $ref] == 1} {
    set ref [set ::$ref]
  }
  switch [lindex $ref 0] {
    pin {
      set net [[[find_inst [lindex $ref 1]] findITerm [lindex $ref 2]] getNet]
    }
    net {
      set net [$::block findNet [lindex $ref 1]]
    }
    gate {
      set key "[lindex $ref 1],[lindex $ref 2]"
      if {![info exists ::gate_net($key)]} {
        utl::error FLW 963 "revision 2 patch: no patch cell [lindex $ref 1]"
      }
      set net $::gate_net($key)
    }
    default {
      utl::error FLW 964 "revision 2 patch: bad reference $ref"
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 965 "revision 2 patch: reference $ref has no net"
  }
  return $net
}
set plan {}
foreach name [lsort [array names ::cell]] {
  lassign $::cell($name) inst kind pins
  foreach {pin ref} $pins {
    lappend plan [list $inst $pin [resolve $ref]]
  }
  lappend plan [list $inst [output_pin $kind] $::gate_net($name,)]
  if {$kind eq "flop"} {
    lappend plan [list $inst Q_N $::gate_net($name,Q_N)]
  }
}
foreach rewire $::rev2_rewires {
  lassign $rewire name pin ref
  lappend plan [list [find_inst $name] $pin [resolve $ref]]
}

# CONNECTIONS
# Spare cells and their tie nets are kept from repair by dont_touch, which
# also bars a change of their pins.
foreach step $plan {
  lassign $step inst pin net
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
  $net setDoNotTouch 0
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  pin_changed $inst $pin
}

# SCAN CHAINS
# Each new flop joins the chain of a flop on the same clock, within 250 um,
# whose scan input comes from another such flop: it takes that flop's scan
# input and enable, and feeds its own output to it. Of the two new links,
# the one into the new flop keeps the neighbour's scan-input path and its
# hold slack less the new flop's clock lateness over the neighbour's; the one
# out of it has the lateness plus the flop's clock-to-output less the hold
# time (0.05 ns taken). A neighbour whose smaller estimate is at least
# 0.1 ns comes first, the nearest of them; without one, the best estimate.
proc ::flop_driving {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      return $inst
    }
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_dly* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
# The tree branch of a clock pin (its net above the buffers) and the clock
# source (the net above the buffers and clock gates as well).
proc ::clock_trace {inst gates} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {$gates && [string match sg13g2_*lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [$net getName]
    }
  }
  return ""
}
set chained {}
foreach name [lsort [array names ::cell]] {
  lassign $::cell($name) inst kind
  if {$kind ne "flop"} {
    continue
  }
  set where [centre $inst]
  set branch [clock_trace $inst 0]
  set source [clock_trace $inst 1]
  set best ""
  foreach other [$block getInsts] {
    if {$other eq $inst || [lsearch -exact $chained $other] >= 0} {
      continue
    }
    if {![string match sg13g2_sdf* [[$other getMaster] getName]] || [string match spare_* [$other getName]]} {
      continue
    }
    set d [distance $where [centre $other]]
    if {$d > 250.0 || [clock_trace $other 1] ne $source} {
      continue
    }
    # the enable net takes one more load, within the kit's fanout of 8
    if {[llength [[[$other findITerm SCE] getNet] getITerms]] > 8} {
      continue
    }
    set before [flop_driving [[$other findITerm SCD] getNet]]
    if {$before eq "" || [clock_trace $before 1] ne $source} {
      continue
    }
    set late [expr {$::clock_arrival([$inst getName]) - $::clock_arrival([$other getName])}]
    set hold [expr {min($::scan_hold([$other getName]) - $late, $late + 0.05)}]
    set rank [expr {$hold >= 0.1 ? $d : 1000.0 - 1000.0 * $hold}]
    if {$best eq "" || $rank < [lindex $best 2]} {
      set best [list $other $d $rank $hold]
    }
  }
  if {$best eq ""} {
    say "scan: no chain neighbour on the same clock within 250 um for $name ([$inst getName]), left out of the chains"
    continue
  }
  set next [lindex $best 0]
  lappend chained $next
  set scan_in [[$next findITerm SCD] getNet]
  set enable [[$next findITerm SCE] getNet]
  foreach {pin net} [list SCD $scan_in SCE $enable] {
    set iterm [$inst findITerm $pin]
    [$iterm getNet] setDoNotTouch 0
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
    pin_changed $inst $pin
  }
  set iterm [$next findITerm SCD]
  $iterm disconnect
  $iterm connect $::gate_net($name,)
  pin_changed $next SCD
  touch $::gate_net($name,)
  say [format "scan: %s (%s) enters the chain ahead of %s, %.1f um, estimated hold slack of its links %.3f ns" \
    $name [$inst getName] [$next getName] [lindex $best 1] [lindex $best 3]]
}

# RECORD OF THE CELLS
say "cell used kind anchor distance_um"
foreach name [lsort [array names ::cell]] {
  lassign $::cell($name) inst kind
  say [format "%s %s %s %s %.1f" $name [$inst getName] $kind $::cell_anchor($name) \
    [distance [centre $inst] [centre [find_inst $::cell_anchor($name)]]]]
}

# PATCHED DATABASE
# The nets that the patch touched lose their wires here and are routed in a
# session of their own from the DEF (eco/rev2/route.tcl).
set rerouted [lsort [array names ::touched]]
foreach name $rerouted {
  set net $::touched($name)
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
say "nets routed again [llength $rerouted]"
close $report
set stream [open $::env(REV2_WORK)/touched.txt w]
puts $stream [join $rerouted \n]
close $stream
set stream [open $::env(REV2_WORK)/pins.txt w]
foreach entry $::changed_pins {
  puts $stream $entry
}
close $stream
write_db $::env(REV2_WORK)/patched.odb
write_def $::env(REV2_WORK)/patched.def
