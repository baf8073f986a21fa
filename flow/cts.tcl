source flow/settings.tcl
source flow/corners.tcl
load_corners $build/placed.odb func
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports {scan_en test_mode}]
set_placement_padding -masters $tie_master -left 1 -right 1

# CLOCK PORT BUFFERS
# A strong buffer beside each clock pin takes the port's load, so that the outside driver sees one
# input and the wire to the first tree buffer is not driven from outside. It is a plain buffer,
# because the tree builder leaves a net that a clock buffer drives without a tree.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 15.0]
proc beside_pin {bterm} {
  global core inset
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  return [list $x $y]
}
set buffered {}
foreach clock {core_clk daca_clk dacb_clk obs_clk ring_clk} {
  set port [$block findBTerm $clock]
  set location [beside_pin $port]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net $clock -buffer_name ${clock}_port_buffer -net_name ${clock}_buffered \
    -location [lmap value $location {ord::dbu_to_microns $value}]
  set loads [[$port getNet] getITerms]
  if {[llength $loads] != 1} { error "$clock has [llength $loads] loads after its port buffer" }
  dict set buffered [[[[lindex $loads 0] getInst] findITerm X] getNet] $clock
}

# ROOT GATES
# Each root clock gate is moved next to its clock pin before the tree is built, so that a stopped
# clock idles its whole branch and the gated branches share only the pin's stub.
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $buffered $net]} { error "root gate [$inst getName] is not on a clock port buffer" }
  set clock [dict get $buffered $net]
  lassign [beside_pin [$block findBTerm $clock]] x y
  $inst setLocation $x $y
  puts "cts: root gate [$inst getName] moved to ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) beside $clock"

  # The gate's output drives the wire to its branch through a strong buffer, which the tree
  # builder does not add on a root wire
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [[[$inst findITerm GCLK] getNet] getName] \
    -buffer_name [$inst getName]_buffer -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
detailed_placement

# CLOCK TREES
# All five clocks in one run, with the non-default rule on the trunks
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
  -balance_levels -apply_ndr root_only -repair_clock_nets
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
