set fast_lib $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

proc renamed_view {lib suffix} {
  set copy [file rootname $lib]$suffix.lib
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regsub {library\s*\(\s*"?([^)"]+)"?\s*\)} $text "library (\\1$suffix)" text]} {
    error "no library name in $lib"
  }
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

# Both corners in one session, so that repair sees setup at ss and hold and removal at ff
proc load_corners {odb mode} {
  global slow_lib fast_lib sram_lib sdc dont_use max_fanout
  define_corners ss ff
  read_liberty -corner ss $slow_lib
  read_liberty -corner ff $fast_lib

  # The SRAM has only a typical view, read at both corners and derated 10% by the SDC. The fast
  # corner reads a renamed copy, since the timer keeps one library of each name.
  read_liberty -corner ss $sram_lib
  read_liberty -corner ff [renamed_view $sram_lib _ff]

  read_db $odb
  read_sdc $sdc($mode)
  set_dont_use $dont_use
  set_max_fanout $max_fanout [current_design]
  source flow/rc.tcl
}

# Built trees: clocks propagated, and port budgets taken from the mean arrival at the registers
proc read_built_sdc {mode} {
  global sdc
  set ::clock_tree_built 1
  read_sdc $sdc($mode)
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_max_fanout $::max_fanout [current_design]

  # Clock pins must reach 150 ps at the typical corner, about 0.22 ns at ss
  set_max_transition 0.22 -clock_path [all_clocks]
}

# SETUP REPAIR
# Setup repair strings buf_1 rebuffer cells one after another on side paths, 30 deep on the
# worst path after the tree, and then fails on them. Chains of three or more are removed and
# the paths are repaired again by sizing only.
proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin
  set next {}
  set previous {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set previous [[lindex $loads 0] getName] [$inst getName]
    }
  }
  set chained {}
  dict for {head _} $next {
    if {[dict exists $previous $head]} continue
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} { lappend chain [dict get $next [lindex $chain end]] }
    if {[llength $chain] >= 3} { lappend chained {*}$chain }
  }
  puts "repair_setup: [llength $chained] rebuffer cells in chains of three or more removed"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    repair_timing -setup -setup_margin $margin -skip_buffering
  }
}
