source flow/settings.tcl
source flow/corners.tcl
load_corners $build/global_route.odb func
read_built_sdc func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# SLEW AND CAPACITANCE ON THE FINAL ROUTES
# The full route after repair sends some 0.9 to 1.2 mm connections between placement's repeaters
# round the macro channels on met1 and met2 (4.3 mm routed for one of them on the release layout),
# and antenna repair then hangs up to 11 diodes on each. Slew and capacitance are repaired once
# more on the routes as they stand, and the antennas of the nets that this changes are repaired
# again. In the global route session the repair stopped with EST-0104 after the antenna rounds,
# so this runs in a session of its own. The incremental route must end without overflow.
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance
global_route -start_incremental -allow_congestion

# DUMMY LOADS
# Leaf splitting in the tree stage moves some leaf buffers away from the builder's dummy loads.
# On the release layout three stood 370 to 790 um from their drivers, and one such wire gave three
# daca_clk pins 211 ps of slew at tt. Those more than 200 um away go beside their driver here,
# where only their own nets are routed again. Moving them in the tree stage changed the whole
# global route, which then failed in antenna repair.
set block [ord::get_db_block]
set far [ord::microns_to_dbu 200.0]
set moved 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {clkbuf|clkinv} $master]} continue
  set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
  if {[[$inst findITerm $output] getNet] ne "NULL"} continue
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    lassign [[$iterm getInst] getLocation] x y
    lassign [$inst getLocation] load_x load_y
    if {abs($x - $load_x) + abs($y - $load_y) <= $far} continue
    $inst setLocation $x $y
    puts "repair: dummy load [$inst getName] moved beside [[$iterm getInst] getName]"
    incr moved
  }
}
puts "repair: $moved dummy loads moved"

# Diodes count as loads, and fanout repair on nets that they took over the limit put buf_2 trees
# on a select net of the analysis bank, which lost 0.86 ns. Fanout was repaired before the
# antennas, so only slew and capacitance are repaired here, and setup is kept by sizing.
set_max_fanout 1000 [current_design]
set_dont_use sky130_fd_sc_hd__buf_1
repair_design -slew_margin 20 -cap_margin 20
unset_dont_use sky130_fd_sc_hd__buf_1
repair_timing -setup -setup_margin 0.2 -skip_buffering
repair_hold 0.05
detailed_placement
global_route -end_incremental
repair_antennas_all -iterations 5 -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance
report_worst_slack -max
report_worst_slack -min
global_connect
write_db $build/global_route_repair.odb
