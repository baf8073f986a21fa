proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {text} {
  puts "clock tree: FAIL $text"
  exit 1
}

# Late arrival of each clock's rise edge as a rise at the pin, over every path tag there
proc late_rise {pin} {
  set latest {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\s(\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} { dict set latest $clock $time }
  }
  $paths finish
  return $latest
}

# Any Tcl error below is a failure of the check, with its own line
if {[catch {
  source flow/settings.tcl

  # LIMITS
  # Skew and insertion delay in ns at ss, rise edge, late arrivals. CLOCK_LIMIT_SCALE can only tighten them.
  set limits {
    core_clk {0.6 3.5}
    daca_clk {0.5 3.0}
    dacb_clk {0.5 3.0}
    obs_clk  {0.5 3.0}
    ring_clk {0.5 3.0}
  }
  set scale [env_or CLOCK_LIMIT_SCALE 1.0]
  if {![string is double -strict $scale] || $scale <= 0.0 || $scale > 1.0} {
    fail "CLOCK_LIMIT_SCALE $scale is not in (0, 1]"
  }

  # DESIGN AND PARASITICS
  set database [env_or CLOCK_DB $build/final.odb]
  set spef [env_or SPEF ""]
  set parasitics [env_or CLOCK_PARASITICS [expr {$spef ne "" ? "spef" : "extract"}]]
  set propagated [env_or CLOCK_TREE_BUILT 1]
  set work [env_or CLOCK_SKEW_DIR build/checks/clock_skew]
  set report [env_or CLOCK_SKEW_REPORT $reports/clock_skew.txt]
  foreach file [list $database $slow_lib $sram_lib $sdc(func)] {
    if {![file readable $file]} { fail "missing $file" }
  }
  file mkdir $work [file dirname $report]

  read_liberty $slow_lib
  read_liberty $sram_lib
  read_db $database
  if {$propagated} { set ::clock_tree_built 1 }
  read_sdc $sdc(func)
  source flow/rc.tcl

  switch $parasitics {
    spef {
      if {![file readable $spef]} { fail "missing SPEF $spef" }
      read_spef $spef
    }
    extract {
      set rules $rcx_rules(ss)
      if {![file readable $rules]} { fail "missing $rules" }
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $rules
      set spef $work/[file rootname [file tail $database]].spef
      write_spef $spef
      read_spef $spef
    }
    placement {
      estimate_parasitics -placement
    }
    default {
      fail "CLOCK_PARASITICS $parasitics is not spef, extract or placement"
    }
  }

  # PARASITIC AND PROPAGATION CHECKS
  # Dangling nets, such as those of the tree's dummy loads, may go without parasitics.
  # A clock driver with loads may not.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { fail "unparsed parasitic annotation report" }
  set bare_clock_drivers {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] { lappend clock_ports [get_full_name $pin] }
  }
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {$name in $clock_ports} {
      lappend bare_clock_drivers $name
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      if {[llength [get_ports -quiet $name]] == 1} continue
      fail "unannotated driver $name is neither a pin nor a port"
    }
    if {![sta::is_clock $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || $net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $loads] + [llength $ports] > 0} { lappend bare_clock_drivers $name }
  }
  if {$propagated && [llength $bare_clock_drivers] > 0} {
    fail "[llength $bare_clock_drivers] clock drivers without parasitics: [lrange $bare_clock_drivers 0 9]"
  }
  foreach clock [all_clocks] {
    if {$propagated && ![$clock is_propagated]} { fail "[get_name $clock] is not propagated" }
  }

  # SINKS
  # Every register clock pin, macro clock pins included, with the clocks that reach it
  set sinks [all_registers -clock_pins]
  foreach inst [get_cells -filter "ref_name == $sram_master" *] {
    foreach name {clk0 clk1} {
      set pin [get_pins [get_full_name $inst]/$name]
      if {[llength $pin] != 1} { fail "no pin $name on [get_full_name $inst]" }
      if {[lsearch -exact $sinks $pin] < 0} { lappend sinks $pin }
    }
  }
  if {[llength $sinks] == 0} { fail "no register clock pins in $database" }

  set unclocked {}
  set names [lmap clock [all_clocks] {get_name $clock}]
  foreach clock $names { set arrivals($clock) {} }
  set missing {}

  foreach pin $sinks {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] == 0} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set latest [late_rise $pin]
    foreach clock $clocks {
      if {![dict exists $latest $clock]} {
        lappend missing "[get_full_name $pin] ($clock)"
        continue
      }
      lappend arrivals($clock) [list [dict get $latest $clock] [get_full_name $pin]]
    }
  }

  # TABLE
  set lines {}
  lappend lines "clock tree at ss_100C_1v60, [file tail $database], parasitics: $parasitics[expr {$spef ne "" ? " ($spef)" : ""}], [expr {$propagated ? "propagated" : "ideal"} ] clocks"
  lappend lines "rise edge, late arrivals with the SDC derates, from the clock port with its SDC driver, in ns, limits scaled by $scale"
  lappend lines ""
  lappend lines [format "%-9s %6s %8s %9s %8s %9s %8s  %s" clock sinks earliest insertion limit skew limit verdict]
  set failures {}
  foreach clock [dict keys $limits] {
    if {$clock ni $names} {
      lappend failures "$clock not defined"
      continue
    }
    lassign [dict get $limits $clock] skew_limit insertion_limit
    set skew_limit [expr {$skew_limit * $scale}]
    set insertion_limit [expr {$insertion_limit * $scale}]
    set sorted [lsort -real -index 0 $arrivals($clock)]
    set count [llength $sorted]
    if {$count == 0} {
      lappend lines [format "%-9s %6d %8s %9s %8.3f %9s %8.3f  %s" $clock 0 - - $insertion_limit - $skew_limit FAIL]
      lappend failures "$clock reaches no sink"
      continue
    }
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] insertion latest_pin
    set skew [expr {$insertion - $earliest}]
    set verdict PASS
    if {$insertion > $insertion_limit} {
      set verdict FAIL
      lappend failures [format "%s insertion %.3f ns over %.3f" $clock $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
      set verdict FAIL
      lappend failures [format "%s skew %.3f ns over %.3f" $clock $skew $skew_limit]
    }
    lappend lines [format "%-9s %6d %8.3f %9.3f %8.3f %9.3f %8.3f  %s" \
      $clock $count $earliest $insertion $insertion_limit $skew $skew_limit $verdict]
    set ends($clock) [list $latest_pin $earliest_pin $insertion]
  }

  # OpenSTA's own latency report must give the same insertion
  with_output_to_variable latency_report { report_clock_latency -digits 3 }
  set clock ""
  set transition ""
  set agreed {}
  foreach line [split $latency_report \n] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line transition]} continue
    if {$transition eq "rise -> rise" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> low high]} {
      set reported($clock) $high
    }
  }
  foreach clock [array names ends] {
    set insertion [lindex $ends($clock) 2]
    if {![info exists reported($clock)]} {
      lappend failures "$clock missing from report_clock_latency"
    } elseif {abs($reported($clock) - $insertion) > 0.002} {
      lappend failures "$clock insertion $insertion ns, report_clock_latency $reported($clock) ns"
    } else {
      lappend agreed $clock
    }
  }
  lappend lines "" "report_clock_latency gives the same insertion for: [join [lsort $agreed] {, }]"

  lappend lines ""
  foreach clock [dict keys $limits] {
    if {![info exists ends($clock)]} continue
    lassign $ends($clock) latest_pin earliest_pin
    lappend lines "$clock latest $latest_pin, earliest $earliest_pin"
  }

  # UNREACHED SINKS
  lappend lines ""
  lappend lines "sinks [llength $sinks], unclocked [llength $unclocked], without arrival [llength $missing]"
  foreach pin [lrange $unclocked 0 19] { lappend lines "unclocked $pin" }
  foreach pin [lrange $missing 0 19] { lappend lines "no arrival $pin" }
  if {[llength $unclocked] > 0} { lappend failures "[llength $unclocked] register clock pins reached by no clock" }
  if {[llength $missing] > 0} { lappend failures "[llength $missing] sinks without a rise arrival" }
  if {!$propagated} { lappend failures "ideal clocks, no tree is measured" }

  if {[llength $failures] == 0} {
    lappend lines "clock tree: PASS"
  } else {
    lappend lines "clock tree: FAIL [join $failures {; }]"
  }
  set file [open $report w]
  puts $file [join $lines \n]
  puts $file ""
  puts $file $latency_report
  close $file
  puts [join $lines \n]
  puts "clock tree: report $report"
  if {[llength $failures] > 0} { exit 1 }
} message]} {
  fail "error: $message"
}
