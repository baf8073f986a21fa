# Slew report of the designed core_clk tree: for each level of buffers (G, L1, L2, leaf and
# the free branch's stage), how many of the nets they drive have a load pin over the flow's
# clock-path slew limit at ss. A report, with no verdict: the sign-off limit is at the clock
# pins, and this measures the inner nets against the flow's own tighter limit.
source flow/settings.tcl
set database [expr {[info exists ::env(TREE_DB)] ? $::env(TREE_DB) : "$build/cts.odb"}]
set spef [expr {[info exists ::env(TREE_SPEF)] ? $::env(TREE_SPEF) : ""}]
set report [expr {[info exists ::env(TREE_REPORT)] ? $::env(TREE_REPORT) : "$reports/tree_slew.txt"}]
set limit 0.22

foreach file [list $database $slow_lib $sram_lib $sdc(func)] {
  if {![file readable $file]} { error "tree_slew: missing $file" }
}
read_liberty $slow_lib
read_liberty $sram_lib
read_db $database
set ::clock_tree_built 1
read_sdc $sdc(func)
source flow/rc.tcl
if {$spef eq ""} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  if {![file readable $spef]} { error "tree_slew: missing $spef" }
  read_spef $spef
  set parasitics $spef
}

# NETS BY LEVEL
# Buffers are named ctree_BRANCH_LEVEL_INDEX by flow/core_clock_tree.tcl, and the free
# branch's single stage ctree_free_stage.
set levels {g l1 l2 leaf stage}
foreach level $levels {
  set nets($level) 0
  set over($level) 0
  set worst($level) 0.0
}
set buffers [get_cells -quiet ctree_*]
if {[llength $buffers] == 0} { error "tree_slew: no ctree_ buffers in $database" }
foreach inst $buffers {
  set name [get_full_name $inst]
  if {$name eq "ctree_free_stage"} {
    set level stage
  } elseif {![regexp {^ctree_[a-z_]+?_(g|l1|l2|leaf)_\d+$} $name -> level]} {
    error "tree_slew: tree buffer $name has no level in its name"
  }
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  if {[llength $outputs] != 1} { error "tree_slew: $name has [llength $outputs] outputs" }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $outputs] -filter "direction == input"]
  if {[llength $loads] == 0} { error "tree_slew: $name drives no load" }
  set slew 0.0
  foreach load $loads {
    set slew [expr {max($slew, [get_property $load slew_max])}]
  }
  incr nets($level)
  if {$slew > $limit} { incr over($level) }
  set worst($level) [expr {max($worst($level), $slew)}]
}

set lines [list "core_clk tree slew at ss_100C_1v60, [file tail $database], $parasitics" \
  "worst load pin slew of each net driven by a tree buffer, against the flow's $limit ns" "" \
  [format "%-6s %6s %8s %10s" level nets "over" "worst (ns)"]]
foreach level $levels {
  lappend lines [format "%-6s %6d %8d %10.3f" $level $nets($level) $over($level) $worst($level)]
}
set report_file [open $report w]
puts $report_file [join $lines \n]
close $report_file
puts [join $lines \n]
