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
