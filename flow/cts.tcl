source flow/settings.tcl
source flow/corners.tcl
load_corners $build/placed.odb func
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports {scan_en test_mode}]
set_placement_padding -masters $tie_master -left 1 -right 1

# ROOT GATES
# Each root clock gate is moved next to its clock pin before the tree is built, so that a stopped
# clock idles its whole branch and the gated branches share only the pin's stub.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 15.0]
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  set bterms [[[$inst findITerm CLK] getNet] getBTerms]
  if {[llength $bterms] != 1} { error "root gate [$inst getName] is not on a clock port" }
  set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  $inst setLocation $x $y
  puts "cts: root gate [$inst getName] moved to ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) beside [[lindex $bterms 0] getName]"
}
detailed_placement

# CLOCK TREES
# All five clocks in one run, with the non-default rule on the trunks
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
  -apply_ndr root_only -repair_clock_nets
detailed_placement

# TIMING ON BUILT TREES
read_built_sdc func
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# REPAIR AT SS AND FF
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
global_connect
write_db $build/cts.odb
