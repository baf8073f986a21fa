source flow/settings.tcl
source flow/corners.tcl
source flow/dead_cells.tcl
load_corners $build/cts.odb func
read_built_sdc func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# GLOBAL ROUTE
# The same adjustments as the route estimate at placement, which showed no overflow. With the
# default 50 iterations the router left 6 gcells over at dout1 pins on the macros' top edges,
# still falling when it stopped; 200 took them to none.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -verbose -congestion_iterations 200 -congestion_report_file $reports/global_route_congestion.rpt

# REPAIR ON ROUTED ESTIMATES
# The incremental routes that keep the estimate current during repair stopped setup repair
# with GRT-0232, and with congestion allowed setup repair with buffering ran over 20 minutes
# without ending, so setup is repaired with buffers only after the tree. The incremental routes
# may overflow while repair runs, and the whole design is then routed again, which must not.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental -allow_congestion

# Fanout repair here put a buf_1 with 0.85 ns of slew on the synthesis bank's select tree, and the
# worst path went from -0.23 to -1.21 ns, so the weakest buffer is held back while it runs.
# Setup is then repaired by sizing alone, which the incremental routes can follow.
set_dont_use sky130_fd_sc_hd__buf_1
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use sky130_fd_sc_hd__buf_1
repair_timing -setup -setup_margin 0.2 -skip_buffering
repair_hold 0.05
remove_dead_buffers
detailed_placement
global_route -end_incremental -allow_congestion
global_route -verbose -congestion_iterations 200 -congestion_report_file $reports/global_route_repair_congestion.rpt

# ANTENNAS
# The SRAM view gives its inputs a gate area, so nets into the macros are repaired here too
global_route -start_incremental -allow_congestion
buffer_antenna_gates $reports/antenna_gates_global_route.rpt
detailed_placement
global_route -end_incremental
repair_antennas_all -iterations 5 -ratio_margin 30

check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_connect
write_db $build/global_route.odb
