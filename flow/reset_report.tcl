source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set database [expr {[info exists ::env(RESET_DB)] ? $::env(RESET_DB) : "$build/final.odb"}]
set spef $reports/reset_$corner.spef
set report $reports/reset_trees_${mode}_$corner.txt

# VIEWS AND PARASITICS
# One corner a session. The first mode at a corner extracts, the second reads its SPEF.
read_liberty [expr {$corner eq "ss" ? $slow_lib : "$pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib"}]
read_liberty $sram_lib
read_db $database
set ::clock_tree_built 1
read_sdc $sdc($mode)
if {[file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
  read_spef $spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules($corner)
  write_spef $spef
  if {![file exists $spef]} { error "reset_report: extraction of $database gave no parasitics" }
}

# TREES BY DOMAIN
set block [ord::get_db_block]
set lines {}
foreach domain {core ring daca dacb obs} {
  set buffers [get_cells -quiet reset_${domain}_l*]
  if {[llength $buffers] == 0} { error "reset_report: no reset tree buffers for $domain" }
  set levels 0
  foreach buffer $buffers {
    regexp {_l(\d+)_} [get_full_name $buffer] -> level
    set levels [expr {max($levels, $level)}]
  }

  # Root driver ahead of the top buffer, and every reset pin below the tree
  set top [lindex [get_cells reset_${domain}_l${levels}_*] 0]
  set root_net [[sta::sta_to_db_inst $top] findITerm A]
  set root_net [$root_net getNet]
  set driver ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { error "reset_report: no driver for the $domain tree" }
  set driver_pin [get_pins [$driver getName]/[expr {[$driver findITerm Y] ne "NULL" ? "Y" : "X"}]]

  set nets [list $root_net]
  foreach buffer $buffers {
    lappend nets [[[sta::sta_to_db_inst $buffer] findITerm X] getNet]
  }
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $pins] == 0} { error "reset_report: no reset pins below the $domain tree" }

  # Tree delay from the driver output to the latest reset pin, and the checks at the pins
  set start [get_property $driver_pin arrival_max_rise]
  set latest -1e30
  set recovery 1e30
  set removal 1e30
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    set recovery [expr {min($recovery, [get_property $pin slack_max])}]
    set removal [expr {min($removal, [get_property $pin slack_min])}]
  }
  if {![string is double -strict $start] || ![string is double -strict $latest]} {
    error "reset_report: no arrival on the $domain tree"
  }
  set removal_text [expr {$removal > 1e20 ? "none" : [format %.3f $removal]}]
  lappend lines [format "%-6s %6d %7d %10.3f %10.3f %10s" $domain [llength $pins] $levels \
    [expr {$latest - $start}] $recovery $removal_text]
}

# REPORT
set file [open $report w]
puts $file "reset trees, $mode mode, $corner, [file tail $database], extracted ([file tail $rcx_rules($corner)])"
puts $file [format "%-6s %6s %7s %10s %10s %10s" domain pins levels tree_ns recovery removal]
foreach line $lines { puts $file $line }
close $file
puts [join $lines \n]
