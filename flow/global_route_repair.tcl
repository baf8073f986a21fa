source flow/settings.tcl
source flow/corners.tcl
load_corners $build/global_route_dummy.odb func
read_built_sdc func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1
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
# so this runs in a session of its own. The incremental route must end without overflow. It reads
# the database in which flow/dummy_loads.tcl has moved the far dummy loads of the clock trees.
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance
global_route -start_incremental -allow_congestion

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
global_route -start_incremental
buffer_antenna_gates $reports/antenna_gates_global_route_repair.rpt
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
