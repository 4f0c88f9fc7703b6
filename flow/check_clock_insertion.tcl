# LIMITS
# The requirement's ceiling and the plan's aim at the port registers, in ns
set limit 3.5
set aim 0.6
set failures 0

proc report_failure {message} {
  incr ::failures
  puts "FAIL $message"
}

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

# The latest arrival of the clock at a pin at each corner, from the late
# path tags. A tag reads "index corner ^max clock ^ (clock prop) ...".
proc clock_arrivals {pin clock} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {![regexp {^\S+ (\S+) \^max (\S+) ([v^]) \(clock (prop|ideal)\)} $tag -> corner name edge mode]} {
      $paths finish
      error "cannot read the path tag '$tag' at [get_full_name $pin]"
    }
    if {$name ne $clock} {
      continue
    }
    if {$mode ne "prop"} {
      $paths finish
      error "$clock is ideal at [get_full_name $pin]"
    }
    set origin [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
    set latency [expr {([$path arrival] - $origin) * 1e9}]
    if {![dict exists $found $corner] || $latency > [dict get $found $corner]} {
      dict set found $corner $latency
    }
  }
  $paths finish
  return $found
}

# INPUTS
set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
set results $root/build/flow/results/ihp-sg13g2/ruffe_c2c/base
set database [setting LAYOUT_ODB $results/6_final.odb]
set spef [setting LAYOUT_SPEF [file rootname $database].spef]
set work [setting CHECK_WORK $root/build/checks]
set sdc [setting CHECK_SDC constraints/func.sdc]
set corners {slow typical fast}

if {[catch {
  # CORNERS
  set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typical {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  }
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $libraries $corner] stdcell io sram_corner
    read_liberty -corner $corner [require_file $platform_lib/$stdcell.lib]
    read_liberty -corner $corner [require_file $platform_lib/$io.lib]
    foreach sram {512x32 512x64} {
      read_liberty -corner $corner [require_file $sram_lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_$sram_corner.lib]
    }
  }

  # DATABASE AND PARASITICS
  read_db [require_file $database]
  if {![file isfile $spef]} {
    file mkdir $work
    set spef $work/clock_insertion.spef
    file delete -force $spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [require_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules]
    write_spef $spef
    if {![file isfile $spef]} {
      error "extraction wrote no parasitics; the database is not routed"
    }
  }
  foreach corner $corners {
    read_spef -corner $corner [require_file $spef]
  }

  # A database without routing extracts to nothing and would time like an
  # ideal wire, so the parasitics must cover nearly every net.
  set described 0
  set file [open $spef]
  while {[gets $file line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      incr described
    }
  }
  close $file
  set nets [llength [[ord::get_db_block] getNets]]
  puts "parasitics from $spef for $described of $nets nets"
  if {$described < 0.9 * $nets} {
    error "the parasitics describe $described of $nets nets; the database is not routed"
  }

  # CONSTRAINTS
  set ::clock_tree_built 1
  read_sdc [require_file $sdc]
  set_propagated_clock [all_clocks]
  sta::find_timing

  # PORT REGISTERS
  # Capture registers are the first flops on the fan-out of each link input,
  # through its pad. The scan data pins of a chain's first flop are not a
  # functional capture and are left out.
  set clock_pin {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set clock_pin [get_full_name [$pin instance]] $pin
  }
  set registers {}
  set capture 0
  foreach port [get_ports {link_data[*] link_frame[*]}] {
    set found 0
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set inst [get_full_name [$pin instance]]
      if {![dict exists $clock_pin $inst] || [get_property $pin lib_pin_name] in {SCD SCE}} {
        continue
      }
      dict set registers $inst [dict get $clock_pin $inst]
      incr found
    }
    if {!$found} {
      report_failure "[get_full_name $port] reaches no register"
    }
    incr capture $found
  }
  set launch {}
  foreach pin [get_fanin -to [get_ports link_pause] -startpoints_only -flat] {
    set inst [get_full_name [$pin instance]]
    if {[dict exists $clock_pin $inst]} {
      dict set registers $inst [dict get $clock_pin $inst]
      lappend launch $inst
    }
  }
  if {[llength $launch] != 1} {
    report_failure "link_pause is launched by [llength $launch] registers, expected one"
  }
  puts "port registers [dict size $registers]: $capture link_data and link_frame captures, launch [join $launch]"

  # INSERTION
  set latencies {}
  dict for {inst pin} $registers {
    set arrivals [clock_arrivals $pin link_clk]
    foreach corner $corners {
      if {![dict exists $arrivals $corner]} {
        report_failure "no link_clk arrival at [get_full_name $pin] at $corner"
        continue
      }
      dict lappend latencies $corner [list [dict get $arrivals $corner] $inst]
    }
  }
  foreach corner $corners {
    if {![dict exists $latencies $corner]} {
      report_failure "no link_clk latency at $corner"
      continue
    }
    set sorted [lsort -real -index 0 [dict get $latencies $corner]]
    set values [lmap entry $sorted {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lassign [lindex $sorted end] worst worst_inst
    puts [format "link_clk insertion at %s: min %.3f mean %.3f max %.3f ns over %d registers (limit %.1f ns, plan about %.1f ns)" \
      $corner [lindex $values 0] $mean $worst [llength $values] $limit $aim]
    foreach entry $sorted {
      if {[lindex $entry 1] in $launch} {
        puts [format "link_pause register at %s: %.3f ns" $corner [lindex $entry 0]]
      }
    }
    if {$worst > $limit} {
      report_failure [format "link_clk insertion %.3f ns at %s to %s is over %.1f ns" $worst $corner $worst_inst $limit]
    }
  }
} message]} {
  report_failure $message
}

if {$failures} {
  puts "CLOCK INSERTION CHECK FAIL: $failures failures in $database"
  exit 1
}
puts "CLOCK INSERTION CHECK PASS: $database"
exit 0
