# PASS
# The stage runs once on the routed database (pass 1) and, when the sign-off
# extraction of its result still shows a miss (flow/eco_check.tcl), once more
# on that result with that extraction (pass 2).
set ::eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]

# CORNERS AND DATABASE
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
# The typical corner is loaded too, since some SRAM pins' slew limits bind
# there (A_WEN missed at typical in the first sign-off run).
define_corners slow fast typ
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_liberty -corner typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach sram {512x32 512x64} {
  read_liberty -corner slow $sram_lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_fast_1p32V_m55C.lib
  read_liberty -corner typ $sram_lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_typ_1p20V_25C.lib
}
read_db $::env(ECO_IN_ODB)
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# PARASITICS
# The sign-off extraction of the routed database times the nets that the ECO
# leaves alone, and the resizer estimates the nets that it makes or changes.
# Placement estimates set up before the extraction is read made the repair
# stop on an inconsistent parasitics state (EST-0104).
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
read_spef -corner typ $::env(ECO_SPEF_TYP)

proc ::eco_slack {label} {
  set line "$label:"
  foreach corner {slow fast} {
    foreach check {max min} {
      set slack [sta::worst_slack_scene [sta::find_scene $corner] $check]
      lappend line "$corner [dict get {max setup min hold} $check] [format %.3f [sta::time_sta_ui $slack]]"
    }
  }
  puts [join $line "  "]
}
eco_slack "before the ECO"
report_tns -digits 3

# FILL CELLS OUT
# Only the plain fill cells are removed. Decap stays where it was routed.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# STATE OF CELLS AND NETS
proc ::eco_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}
proc ::eco_snapshot {} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [eco_pins $net]
    }
  }
  return [list $cells $nets]
}

# ANTENNA MARGIN
# The kit's antenna deck, run strictly (flow/check_antenna_strict.sh, which
# like check_antennas gives the driver's diffusion no protection), reads
# cumulative ratios slightly above OpenROAD's: in the release 1.3 run it
# marked two gate pins at 201.0 and 200.3 against 200, which
# check_antennas read as 199.6 and 199.3 and passed. So every pin whose
# ratio on any layer is within ECO_STRICT_ANTENNA_MARGIN (a fraction,
# 0.03 unless set) of the limit that check_antennas applies is returned as
# instance/pin with its net. A pin whose net has a diode has a limit far
# above its ratio and is not returned.
proc ::eco_near_antenna_pins {label} {
  set margin [expr {[info exists ::env(ECO_STRICT_ANTENNA_MARGIN)] ? $::env(ECO_STRICT_ANTENNA_MARGIN) : 0.03}]
  set report $::env(ECO_REPORTS)/eco_antenna_ratios_$label.rpt
  check_antennas -verbose -report_file $report
  set channel [open $report]
  set near [dict create]
  set net ""
  set pin ""
  set ratio ""
  set lines 0
  set worst 0.0
  while {[gets $channel line] >= 0} {
    incr lines
    set line [string trim $line]
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    } elseif {[regexp {^Pin:\s+(\S+)/(\S+)\s+\(} $line -> inst term]} {
      set pin [list $inst $term]
    } elseif {[regexp {^Required ratio:\s+([0-9.]+)} $line -> limit]} {
      if {$ratio ne "" && $limit > 0} {
        set worst [expr {max($worst, $ratio / $limit)}]
        if {$ratio > (1.0 - $margin) * $limit} {
          dict set near $pin $net
        }
      }
      set ratio ""
    } elseif {[regexp {ratio:\s+([0-9.]+)} $line -> value]} {
      set ratio $value
    }
  }
  close $channel
  if {$lines == 0} {
    utl::error FLW 944 "check_antennas wrote nothing to $report"
  }
  utl::info FLW 945 "$label: [dict size $near] pins within [expr {100 * $margin}]% of their antenna limit, highest ratio [format %.3f $worst] of the limit"
  return $near
}

# A diode (sg13g2_antennanp) goes beside each pin that
# ::eco_near_antenna_pins returned, and is legalized with every other cell
# locked; the nets that gained one lose their wires. On a copy of the
# release 1.3 run's layout, diodes so placed at its two marked pins left the
# strict deck with no marker and timing as it was (runs/eco.rst).
proc ::eco_strict_diodes {near pass} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    utl::error FLW 946 "no sg13g2_antennanp in the libraries"
  }
  set diodes {}
  set nets [dict create]
  set index 0
  dict for {pin net_name} $near {
    lassign $pin inst_name term
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      utl::error FLW 947 "antenna margin: no instance $inst_name or net $net_name in the database"
    }
    set diode [odb::dbInst_create $block $master strict_diode_${pass}_$index]
    incr index
    [$diode findITerm A] connect $net
    [$diode findITerm VDD] connect [$block findNet VDD]
    [$diode findITerm VSS] connect [$block findNet VSS]
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend diodes $diode
    dict set nets $net_name $net
    utl::info FLW 948 "pass $pass: diode [$diode getName] on $net_name beside $inst_name/$term"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $diodes $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# LEGALIZATION AND INCREMENTAL ROUTE
# Only new, moved and resized cells are legalized, with every other cell
# locked. A net is routed again when it is new, when its pins changed, or when
# one of its cells moved or changed master. All other nets keep their wires,
# so that the detailed router routes only the touched nets in its first
# iterations. Nets of unchanged cells beside changed ones are left alone: in
# the third sign-off run their rip-up (3,120 nets) made the router stop on
# DRT-1231 at 11 pins of removed nets, clock leaves among them.
proc ::eco_route {snapshot pass} {
  lassign $snapshot cells nets
  set block [ord::get_db_block]
  set moved [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $cells $name] || [dict get $cells $name] ne $place} {
      dict set moved $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # On the compact derivative's first layout, two resized buffers found no
  # room with every unchanged cell locked (DPL-0036). Then the logic cells
  # within 20 um of a changed cell are freed and legalization runs again;
  # they count as moved below, so their nets are routed again.
  if {[catch {detailed_placement} message]} {
    utl::warn FLW 985 "legalization with every unchanged cell locked failed ($message), freeing the cells within 20 um of each changed cell"
    set margin [expr {20 * [$block getDbUnitsPerMicron]}]
    set boxes {}
    foreach name [dict keys $moved] {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
    set freed 0
    foreach inst $locked {
      if {[[$inst getMaster] isFiller]} { continue }
      lassign [$inst getLocation] x y
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          $inst setPlacementStatus PLACED
          incr freed
          break
        }
      }
    }
    utl::info FLW 986 "$freed cells freed beside [llength $boxes] changed cells"
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      dict set moved $name 1
    }
  }
  eco_slack "pass $pass, estimate before routing"
  report_check_types -max_slew -max_capacitance -max_fanout -violators

  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set hit [expr {![dict exists $nets $name] || [dict get $nets $name] ne [eco_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$hit} {
        break
      }
      set hit [dict exists $moved [[$iterm getInst] getName]]
    }
    if {$hit} {
      lappend touched $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  utl::info FLW 932 "pass $pass: [dict size $moved] cells new, moved or resized"
  utl::info FLW 931 "pass $pass: [llength $touched] nets rerouted"

  # Global route of the touched nets only, since the global router skips
  # every net that keeps its detailed wires.
  set ::env(MIN_ROUTING_LAYER) Metal2
  set ::env(MAX_ROUTING_LAYER) Metal5
  source [file dirname [info script]]/fastroute.tcl
  global_route -congestion_report_file $::env(ECO_REPORTS)/eco_congestion_$pass.rpt -verbose

  set drc_report $::env(ECO_REPORTS)/eco_route_drc_$pass.rpt
  set route_args [list -output_drc $drc_report -verbose 1]
  if {[catch {detailed_route {*}$route_args} message]} {
    if {![info exists ::env(ECO_FULL_REROUTE)] || !$::env(ECO_FULL_REROUTE)} {
      utl::error FLW 934 "incremental detailed route stopped ($message)"
    }
    utl::warn FLW 933 "incremental detailed route stopped ($message): FALLBACK, every signal net is routed again (ECO_FULL_REROUTE)"
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_args
  }
  # Diodes go in only for nets that the routed check finds. Every other cell
  # is locked, since a cell that the diode legalization shifted would keep
  # wires that no longer reach its pins. The diodes are placed from the
  # global route's view of a net, and the detailed route that follows can
  # take another path: in the sixth sign-off run one round left
  # u_core.u_linebuf.new_ref[9] at a Metal2 ratio of 426.7 against 200 at
  # hold27959/A, which the sign-off's antenna check then failed. So repair
  # and route repeat, up to ECO_ANTENNA_ROUNDS rounds, while the routed check
  # finds a violation; what is left is counted by flow/eco_check.tcl as a
  # miss of the pass.
  set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 4}]
  set round 0
  while {$round < $antenna_rounds && [check_antennas]} {
    incr round
    utl::info FLW 939 "pass $pass: antenna repair, round $round of at most $antenna_rounds"
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    repair_antennas
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    detailed_route {*}$route_args
  }
  # Pins within a margin of their antenna ratio limit get a diode beside
  # them and their nets one more route (see ::eco_near_antenna_pins).
  set near [::eco_near_antenna_pins $pass]
  if {[llength $near] > 0} {
    ::eco_strict_diodes $near $pass
    global_route -verbose
    detailed_route {*}$route_args
    set left [llength [::eco_near_antenna_pins $pass.after]]
    utl::info FLW 943 "pass $pass: $left pins within the antenna margin after the diodes"
  }
  set antenna_left [check_antennas -report_file $::env(ECO_REPORTS)/eco_antenna_$pass.rpt]
  utl::info FLW 940 "pass $pass: $antenna_left antenna violations left after $round repair rounds"

  # The stage fails on any router violation and on any net left without wires.
  set violations [drt::detailed_route_num_drvs]
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  utl::info FLW 935 "pass $pass: $violations router violations, [llength $unrouted] unrouted nets"
  if {$violations > 0 || [llength $unrouted] > 0} {
    utl::error FLW 936 "pass $pass left $violations violations ($drc_report) and unrouted nets [lrange $unrouted 0 9]"
  }
  return $touched
}

# EXTRACTION OF THE ROUTED RESULT
# The flow's own extraction (OpenRCX with the kit's rules, as in the final
# report) times the routed result. It cannot be laid over the sign-off
# extraction for the rerouted nets alone, because read_spef replaces every
# net of a corner. Note that on the routed database of the base variant
# OpenRCX read 0.77 ns less setup loss at slow than the sign-off extraction.
define_process_corner -ext_model_index 0 X
proc ::eco_extract {pass} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  set spef $::env(ECO_REPORTS)/eco_rcx_$pass.spef
  write_spef $spef
  foreach corner {slow fast typ} {
    read_spef -corner $corner $spef
  }
  eco_slack "pass $pass, extracted after routing"
}

# ELECTRICAL REPAIR ON THE SIGN-OFF EXTRACTION
# The resizer times every net that it makes by wire-load models here
# (EST-0027), so its design repair mends a long net with a weak buffer: in
# the fourth sign-off run it put sg13g2_buf_1 cells beside the drivers of
# u_scan0's address pins, which still drove 530 um to the macro and read
# 1.0 to 1.1 ns of slew at slow against 0.595. So every slew or capacitance
# violator that the sign-off extraction shows is mended first without new
# nets where it can be: a standard-cell driver takes the strongest drive of
# its own function, which keeps the extracted wire and so is timed right.
# An SRAM output, a hold delay cell (one drive only) or a cell already at
# its strongest drive gets a sg13g2_buf_8 beside its pin, which then drives
# the old net. Pins of pad cells are left out, as the sign-off leaves them.
proc ::eco_electrical {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set report $::env(ECO_REPORTS)/eco_electrical_before_$::eco_pass.txt
  report_check_types -max_slew -max_capacitance -violators > $report
  set drivers [dict create]
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      continue
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [[$inst getMaster] isPad]} {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        dict set drivers "[[$candidate getInst] getName]/[[$candidate getMTerm] getName]" $candidate
      }
    }
  }
  close $channel
  set resized 0
  set buffered 0
  set buffer_master [$db findMaster sg13g2_buf_8]
  foreach {name driver} $drivers {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set best ""
    if {![$master isBlock] && ![$inst isDoNotTouch] && [regexp {^(.*)_(\d+)$} [$master getName] -> family size]} {
      set best_size $size
      foreach library [$db getLibs] {
        foreach candidate [$library getMasters] {
          set candidate_name [$candidate getName]
          set candidate_size [string range $candidate_name [string length ${family}_] end]
          if {[string equal -length [string length ${family}_] $candidate_name ${family}_]
              && [string is digit -strict $candidate_size] && $candidate_size > $best_size
              && $candidate_name ni $::env(DONT_USE_CELLS)} {
            set best $candidate
            set best_size $candidate_size
          }
        }
      }
    }
    if {$best ne ""} {
      $inst swapMaster $best
      incr resized
      continue
    }
    # An SRAM output, a cell already at its strongest drive, or a hold delay
    # cell, which has one drive only: a buffer beside the pin takes over the
    # old net.
    set net [$driver getNet]
    lassign [$driver getAvgXY] ok x y
    set buffer [odb::dbInst_create $block $buffer_master eco${::eco_pass}_drive_buffer_$buffered]
    set short [odb::dbNet_create $block eco${::eco_pass}_drive_net_$buffered]
    $driver disconnect
    $driver connect $short
    [$buffer findITerm A] connect $short
    [$buffer findITerm X] connect $net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
  }
  utl::info FLW 937 "electrical repair: [dict size $drivers] drivers of violators, $resized resized to their strongest drive, $buffered with a sg13g2_buf_8 beside them"
}

# CLOCK PIN SLEW
# Drivers of clock pins over 80% of the sign-off limit at typical
# (flow/clock_slew.tcl) are upsized: one step (sg13g2_buf_2 to buf_4, buf_4
# to buf_8, buf_8 to buf_16) up to 1.6 times that aim, two steps up to 3
# times, three beyond, at most to sg13g2_buf_16. A resized buffer keeps its
# extracted wires, so the resizer times it right. Drivers that are not
# buffers (a clock gate has one drive only) are reported and left.
source [file join [file dirname [file normalize [info script]]] clock_slew.tcl]
proc ::eco_clock_slew {} {
  set db [ord::get_db]
  set aim [expr {0.8 * $::clock_slew_limit}]
  set drivers [dict create]
  set over [::clock_slew_pins $aim]
  foreach entry $over {
    lassign $entry pin slew
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      utl::warn FLW 981 "clock pin [get_full_name $pin] has no single driver"
      continue
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
      dict set drivers $name $slew
    }
  }
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set resized 0
  set left 0
  foreach name [lsort [dict keys $drivers]] {
    set slew [dict get $drivers $name]
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index < 0 || $index == [llength $sizes] - 1} {
      utl::info FLW 982 [format "clock pin slew %.3f ns behind %s (%s): not resized" $slew $name $master]
      incr left
      continue
    }
    set ratio [expr {$slew / $aim}]
    set steps [expr {$ratio <= 1.6 ? 1 : ($ratio <= 3.0 ? 2 : 3)}]
    set target [lindex $sizes [expr {min($index + $steps, [llength $sizes] - 1)}]]
    $inst swapMaster [$db findMaster $target]
    utl::info FLW 983 [format "clock pin slew %.3f ns behind %s: %s to %s" $slew $name $master $target]
    incr resized
  }
  utl::info FLW 984 "clock pin slew: [llength $over] pins over [format %.3f $aim] ns at typical, [dict size $drivers] drivers, $resized resized, $left left"
}

# DRIVE BUFFERS ON THE FAILING PATHS
# The sizing-only setup repair cannot mend a stage whose cell has one drive
# only. In the fifth sign-off run the worst path after the ECO's second pass
# had a sg13g2_o21ai_1 driving 141 fF across the wall of rows B and C to a
# wall buffer, at 2.11 ns of slew and 1.67 ns of delay. So on the worst path
# to each failing endpoint at slow, every driver whose load pin sees more
# than 0.6 ns of slew takes its strongest drive, or, when it has none
# stronger, a sg13g2_buf_8 beside its pin that takes over the old net, as in
# the electrical repair above.
proc ::eco_drive_buffers {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffer_master [$db findMaster sg13g2_buf_8]
  set drivers [dict create]
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[get_property $pin slew_max] <= 0.6} {
        continue
      }
      set name [get_full_name $pin]
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver_inst [$candidate getInst]
          if {![[$driver_inst getMaster] isBlock] && ![[$driver_inst getMaster] isPad] && ![$driver_inst isDoNotTouch]} {
            dict set drivers "[$driver_inst getName]/[[$candidate getMTerm] getName]" $candidate
          }
        }
      }
    }
  }
  set resized 0
  set buffered 0
  foreach {name driver} $drivers {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set best ""
    if {[regexp {^(.*)_(\d+)$} [$master getName] -> family size]} {
      set best_size $size
      foreach library [$db getLibs] {
        foreach candidate [$library getMasters] {
          set candidate_name [$candidate getName]
          set candidate_size [string range $candidate_name [string length ${family}_] end]
          if {[string equal -length [string length ${family}_] $candidate_name ${family}_]
              && [string is digit -strict $candidate_size] && $candidate_size > $best_size
              && $candidate_name ni $::env(DONT_USE_CELLS)} {
            set best $candidate
            set best_size $candidate_size
          }
        }
      }
    }
    if {$best ne ""} {
      $inst swapMaster $best
      incr resized
      continue
    }
    set net [$driver getNet]
    lassign [$driver getAvgXY] ok x y
    set buffer [odb::dbInst_create $block $buffer_master eco${::eco_pass}_path_buffer_$buffered]
    set short [odb::dbNet_create $block eco${::eco_pass}_path_net_$buffered]
    $driver disconnect
    $driver connect $short
    [$buffer findITerm A] connect $short
    [$buffer findITerm X] connect $net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
  }
  utl::info FLW 938 "drive buffers: [llength $paths] failing paths, [dict size $drivers] drivers of slow loads, $resized resized to their strongest drive, $buffered with a sg13g2_buf_8 beside them"
}

# REPAIR
# Slew, capacitance and fanout come first, then setup and hold, in the
# functional mode and, by the test clock of the flow's SDC, hold in the test
# modes too.
set snapshot [eco_snapshot]
# The scan-mode tap of the link clock multiplexer moves first, so that the
# repairs below see it (flow/link_test_tap.tcl).
source [file join [file dirname [info script]] link_test_tap.tcl]
::eco_electrical
::eco_clock_slew
report_check_types -max_slew -max_capacitance -violators > $::env(ECO_REPORTS)/eco_electrical_after_$::eco_pass.txt
repair_design -verbose
# Setup is mended by sizing and pin swaps only. A buffer that the repair
# adds gets a net timed by wire-load models, as above, while a resized cell
# keeps its extracted wires. The footprint is free, since legalization and
# the incremental route follow: with -match_cell_footprint the fourth
# sign-off run's ECO resized 3 cells only.
::eco_drive_buffers
eco_slack "after the drive buffers"
# In the sixth sign-off run, pass 3 stopped on signal 11 in the pin swap
# (SwapPinsMove, then dbITerm::disconnect and the global router's
# addDirtyNet, on the MAC lane accumulator path); make eco then repeats a
# pass that failed once with ECO_SKIP_PIN_SWAP = 1, sizing only.
set setup_skips {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
if {[info exists ::env(ECO_SKIP_PIN_SWAP)] && $::env(ECO_SKIP_PIN_SWAP) eq "1"} {
  lappend setup_skips -skip_pin_swap
  puts "pass $::eco_pass: setup repair without pin swaps"
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100 {*}$setup_skips -verbose
repair_timing -hold -hold_margin 0.03 -match_cell_footprint -verbose
eco_route $snapshot $::eco_pass

# FILL, SUPPLIES AND DATABASE
# The database is written before the extraction, because extract_parasitics
# drops the router's patches: in the fourth sign-off run the eco variant
# written after it had 9,565 Min_Area markers and two Metal2 width errors.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT_ODB)
write_sdc -no_timestamp [file rootname $::env(ECO_OUT_ODB)].sdc

# EXTRACTION FOR THE RECORD
# The extracted slack is printed beside the estimate and changes nothing.
eco_extract $::eco_pass
