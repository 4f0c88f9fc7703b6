# RESET ASSERTION PATHS
# OpenSTA times no path through a clear arc unless told to, so the assertion
# of link_reset and pipe_reset, which reaches other registers through the
# synchronizers' clear-to-Q arcs, is timed nowhere else. One session reads
# one mode at one corner, because with several corners loaded the fast view
# can pick up slow delays.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {path} {
  if {![file isfile $path]} {
    error "no file $path"
  }
  return $path
}

# Liberty pins that start arcs of one timing role, kept per cell.
proc role_pins {cell role} {
  set key [list $cell $role]
  if {![dict exists $::role_pins $key]} {
    set pins {}
    set library_cell [sta::find_liberty_cell $cell]
    if {$library_cell ne "NULL"} {
      foreach arc_set [$library_cell timing_arc_sets] {
        if {[$arc_set role] eq $role} {
          lappend pins [[$arc_set from] name]
        }
      }
    }
    dict set ::role_pins $key [lsort -unique $pins]
  }
  return [dict get $::role_pins $key]
}
set role_pins [dict create]

# What drives a reset net: the synchronizers, input ports or other
# registers found back through buffers, inverters and the test multiplexers.
# A net that only tie cells drive has no source.
proc reset_sources {net} {
  set key [get_full_name $net]
  if {[dict exists $::reset_sources $key]} {
    return [dict get $::reset_sources $key]
  }
  dict set ::reset_sources $key {}
  set sources {}
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend sources [get_full_name $port]
    }
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set instance [$driver instance]
    set name [get_full_name $instance]
    set cell [get_property $instance ref_name]
    if {[regexp {(?:^|\.)(u_\w+_rst_sync)\.} $name -> sync]} {
      lappend sources $sync
    } elseif {[llength [role_pins $cell "Reg Clk to Q"]] || [llength [role_pins $cell "Latch En to Q"]]} {
      lappend sources $name
    } else {
      foreach input [get_pins -quiet -of_objects $instance -filter "direction == input"] {
        if {[$input net] ne "NULL"} {
          lappend sources {*}[reset_sources [$input net]]
        }
      }
    }
  }
  set sources [lsort -unique $sources]
  dict set ::reset_sources $key $sources
  return $sources
}
set reset_sources [dict create]

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
set database [setting RESET_ARCS_ODB $root/build/flow/results/ihp-sg13g2/ruffe_c2c/eco/6_final.odb]
set mode [setting RESET_ARCS_MODE func]
set corner [setting RESET_ARCS_CORNER slow]
set sdc [setting RESET_ARCS_SDC constraints/$mode.sdc]
set spef [setting RESET_ARCS_SPEF ""]
set clocks [setting RESET_ARCS_CLOCKS propagated]
set report [setting RESET_ARCS_REPORT ""]
set path_count [setting RESET_ARCS_PATHS 5]
set table [setting RESET_ARCS_TABLE ""]
set checks [dict get {slow max fast min typical {max min}} $corner]

if {[catch {
  puts "session $mode $corner: $database, $sdc"
  if {$mode ni {func bist}} {
    error "mode $mode is not a functional mode"
  }

  # LIBRARIES
  set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typical {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  }
  lassign [dict get $libraries $corner] stdcell io sram_corner
  define_corners $corner
  read_liberty -corner $corner [require_file $platform_lib/$stdcell.lib]
  read_liberty -corner $corner [require_file $platform_lib/$io.lib]
  foreach sram {512x32 512x64} {
    read_liberty -corner $corner [require_file $sram_lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_$sram_corner.lib]
  }

  # DATABASE AND PARASITICS
  read_db [require_file $database]
  if {$spef eq "placement"} {
    # Development on a placed database only: the result line says so.
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
  } else {
    read_spef -corner $corner [require_file $spef]
    # A SPEF of another layout annotates few drivers, and the nets without
    # parasitics would time as ideal wires. Unconnected outputs (the spare
    # cells') and the nets between pads and ports carry no wire, so they are
    # left out of the count.
    set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation \
        -> listed unannotated partial]} {
      error "cannot read the parasitic annotation report"
    }
    set missing {}
    set unannotated [lmap name [split $unannotated \n] {string trim $name}]
    foreach name [lsearch -all -inline -not -exact $unannotated ""] {
      if {[string first / $name] < 0} {
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "cannot find the unannotated driver $name"
      }
      if {[$pin net] ne "NULL" && [llength [get_ports -quiet -of_objects [$pin net]]] == 0} {
        lappend missing $name
      }
    }
    set nets [llength [get_nets -hierarchical *]]
    puts "parasitics from $spef: [llength $missing] of $nets nets without parasitics, $partial partially,\
      [expr {$listed - [llength $missing]}] unconnected or port drivers"
    if {[llength $missing] + $partial > 0.001 * $nets} {
      error "[expr {[llength $missing] + $partial}] of $nets nets lack parasitics in $spef, among them\
        [join [lrange $missing 0 4] {, }]"
    }
  }

  # CONSTRAINTS
  # Set ahead of the first timing update, since it changes the timing graph.
  set ::sta_preset_clear_arcs_enabled 1
  read_sdc [require_file $sdc]
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  } elseif {$clocks ne "ideal"} {
    error "RESET_ARCS_CLOCKS must be propagated or ideal, not $clocks"
  }
  puts "clocks $clocks"

  # SYNCHRONIZERS AND CONTROL BITS
  set clears {}
  foreach domain {pipe linkc link} {
    set pins [get_pins -quiet u_core.u_clkrst.u_${domain}_rst_sync.*/RESET_B]
    if {[llength $pins] != 2} {
      error "u_${domain}_rst_sync has [llength $pins] clear pins, expected 2"
    }
    lappend clears {*}$pins
  }
  puts "synchronizer clears: [join [lsort [lmap pin $clears {get_full_name $pin}]]]"
  set control {}
  foreach pin [get_fanin -to $clears -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      lappend control $pin
    }
  }
  set names [lsort [lmap pin $control {get_full_name $pin}]]
  if {[llength $names] != 2 || ![string match *link_reset* [lindex $names 0]] \
      || ![string match *pipe_reset* [lindex $names 1]]} {
    error "the synchronizer clears start at [join $names {, }], expected the link_reset and pipe_reset bits"
  }
  puts "control bits: [join $names]"

  # HOLD TERMS
  # Registers of other reset domains read a domain through hold masks
  # (c2c_hold_mask), which give the domain's reset values while its hold
  # term is set. Each term's register is set whenever its reset bit is
  # (c2c_regs, RESET HOLD TERMS; proved by make formal-reset-hold), so in
  # the cycle that the bit's assertion runs, its term is 1. Each bit's
  # search holds that bit's own term at 1, and only that one.
  set hold_terms [dict create]
  foreach {bit term} {link_reset link_hold pipe_reset pipe_hold} {
    set pins [get_pins -quiet u_core.u_regs.${term}*/Q]
    if {[llength $pins] != 1} {
      error "[llength $pins] registers of the hold term $term, expected 1"
    }
    set masks 0
    foreach pin [get_fanout -from $pins -flat] {
      if {[string match *u_hold_*u_cell/* [get_full_name $pin]] && [$pin is_load]} {
        incr masks
      }
    }
    if {$masks == 0} {
      error "the hold term $term drives no hold mask"
    }
    dict set hold_terms $bit $pins
    puts "hold term $term: [get_full_name $pins], $masks mask pins"
  }

  # CLEARED REGISTERS
  # Registers on the reset tree of each bit, and the synchronizers
  # themselves. They hold their reset value whatever their data pins see.
  set own_syncs {pipe_reset u_pipe_rst_sync link_reset {u_linkc_rst_sync u_link_rst_sync}}
  set cleared [dict create]
  foreach {domain bit} {pipe pipe_reset linkc link_reset link link_reset} {
    set outputs [get_pins u_core.u_clkrst.u_${domain}_rst_sync.*/Q]
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} {
        dict set cleared [get_full_name [$pin instance]] $bit
      }
    }
    foreach pin $outputs {
      dict set cleared [get_full_name [$pin instance]] $bit
    }
  }
  foreach bit {pipe_reset link_reset} {
    puts "registers cleared by $bit: [llength [lsearch -all -exact [dict values $cleared] $bit]]"
  }

  # ASSERTION PATHS
  # Each bit is searched alone, so that an endpoint which both bits reach is
  # judged against each of them. A search frees the paths of the one before,
  # so every path is read out before the next search.
  if {$table ne ""} {
    set table_channel [open $table w]
  }
  # Input pins show the clear pins that the path passes.
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_fields 1 0 0 0 1 0 0 0
  foreach check $checks {
    set name [dict get {max setup min hold} $check]
    set entries {}
    set kinds [dict create]
    set domains [dict create]
    foreach start $control {
      set start_name [get_full_name $start]
      set bit [expr {[string match *link_reset* $start_name] ? "link_reset" : "pipe_reset"}]
      set_case_analysis 1 [dict get $hold_terms $bit]
      set ends [find_timing_paths -from $start -fall_through $clears -path_delay $check \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      set worst_end [dict create]
      set bit_entries {}
      foreach end $ends {
        # Recovery and removal time the release, which the sign-off run covers.
        if {[$end check_role] in {recovery removal}} {
          continue
        }
        set key [get_full_name [$end pin]]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $worst_end $key] || $slack < [lindex [dict get $worst_end $key] 0]} {
          dict set worst_end $key [list $slack $end]
        }
      }

      # Endpoint categories
      dict for {key entry} $worst_end {
        lassign $entry slack end
        set pin [$end pin]
        set domain -
        if {[$pin is_top_level_port]} {
          dict incr kinds port
          set category port
        } else {
          set instance [$pin instance]
          set instance_name [get_full_name $instance]
          set cell [get_property $instance ref_name]
          dict incr kinds [expr {[string match RM_IHPSG13_* $cell] ? "macro" : [get_property $pin lib_pin_name]}]
          set clears_of_cell [role_pins $cell "Reg Set/Clr"]
          set sources {}
          foreach instance_pin [get_pins -of_objects $instance] {
            if {[get_property $instance_pin lib_pin_name] in $clears_of_cell && [$instance_pin net] ne "NULL"} {
              lappend sources {*}[reset_sources [$instance_pin net]]
            }
          }
          set sources [lsort -unique $sources]
          set syncs [lsearch -all -inline -glob $sources u_*_rst_sync]
          if {[dict exists $cleared $instance_name] && [dict get $cleared $instance_name] eq $bit} {
            set category own
            set domain [join [dict get $own_syncs $bit] +]
          } elseif {[llength $sources] == 0} {
            set category unreset
            set domain none
          } else {
            set category other
            foreach sync $syncs {
              if {$sync in [dict get $own_syncs $bit]} {
                set category own
              }
            }
            if {[llength $syncs]} {
              set domain [join $syncs +]
            } else {
              set named [lsearch -all -inline -not -regexp $sources {^(test_mode|scan_en)$}]
              set domain [join [expr {[llength $named] ? $named : $sources}] +]
            }
          }
        }
        lappend bit_entries [list $slack $end $category $domain $bit $start_name]
      }

      # Candidates for the worst paths
      set bit_entries [lsort -real -index 0 $bit_entries]
      set candidates [lrange [lsearch -all -inline -index 2 -exact $bit_entries other] 0 [expr {$path_count - 1}]]
      foreach category {own unreset port} {
        lappend candidates {*}[lrange [lsearch -all -inline -index 2 -exact $bit_entries $category] 0 0]
      }
      foreach entry $bit_entries {
        set end [lindex $entry 1]
        set detail {}
        if {$entry in $candidates} {
          set path_pins [lmap path_pin [lreverse [[$end path] pins]] {get_full_name $path_pin}]
          set capture [expr {[$end target_clk] eq "NULL" ? "no clock" : [get_name [$end target_clk]]}]
          set detail [list [lsearch -all -inline -regexp $path_pins {/(RESET_B|SET_B)$}] $capture \
            [sta::redirect_string_begin; sta::report_path_end $end; sta::redirect_string_end]]
        }
        lappend entries [linsert [lreplace $entry 1 1 [get_full_name [$end pin]]] end $detail]
      }
      unset_case_analysis [dict get $hold_terms $bit]
    }
    set entries [lsort -real -index 0 $entries]

    # Summary
    set counts [dict create all 0 own 0 other 0 unreset 0 port 0]
    set violators $counts
    set worst [dict create all none own none other none unreset none port none]
    foreach entry $entries {
      lassign $entry slack end_name category domain bit
      if {$category eq "other"} {
        dict incr domains $domain
      }
      foreach group [list all $category] {
        dict incr counts $group
        if {[dict get $worst $group] eq "none"} {
          dict set worst $group [format %.3f $slack]
        }
        if {$slack < 0} {
          dict incr violators $group
        }
      }
      if {$table ne ""} {
        puts $table_channel [format "%s %s %s %s %s %.3f %s %s" $mode $corner $name $category $domain $slack $bit \
          $end_name]
      }
    }
    set pin_kinds [join [lmap {kind number} [lsort -stride 2 -index 0 $kinds] {format "%s %d" $kind $number}] {, }]
    puts "result $mode $corner $name: worst [dict get $worst all] ns, [dict get $counts all] endpoints,\
      [dict get $violators all] violators ($pin_kinds)"
    foreach category {other own unreset port} {
      puts "category $mode $corner $name $category: worst [dict get $worst $category] ns,\
        [dict get $counts $category] endpoints, [dict get $violators $category] violators"
    }
    puts "domains $mode $corner $name other: [join [lmap {domain number} [lsort -stride 2 -index 0 $domains] \
      {format "%s %d" $domain $number}] {, }]"

    # WORST PATHS
    # The worst judged paths, and the worst of each category left unjudged.
    set shown [lrange [lsearch -all -inline -index 2 -exact $entries other] 0 [expr {$path_count - 1}]]
    foreach category {own unreset port} {
      lappend shown {*}[lrange [lsearch -all -inline -index 2 -exact $entries $category] 0 0]
    }
    if {$report ne ""} {
      set channel [open $report a]
    }
    foreach entry $shown {
      lassign $entry slack end_name category domain bit start_name detail
      lassign $detail clear_pins capture path_text
      puts [format "path %s %s %s %s %s: %.3f ns from %s through %s to %s (%s)" $mode $corner $name $category \
        $domain $slack $start_name [join $clear_pins { and }] $end_name $capture]
      if {$report ne ""} {
        puts $channel $path_text
      }
    }
    if {$report ne ""} {
      close $channel
    }
  }
  if {$table ne ""} {
    close $table_channel
  }

  # TEST MODES
  # shift and capture hold test_mode at 1, where only rst_n reaches the
  # synchronizers. The same search must then find no path.
  set_case_analysis 1 [get_ports test_mode]
  set test_ends [find_timing_paths -from $control -through $clears -path_delay min_max \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  puts "test_mode 1: [llength $test_ends] paths from the control bits through the synchronizer clears"
} message]} {
  puts "session error: $message"
  exit 1
}
puts "session done"
