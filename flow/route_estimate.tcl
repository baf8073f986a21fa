source flow/settings.tcl
load_design $build/placed.odb func
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE ESTIMATE
# Adjustments are set here and not before placement, since the placer reads them and would inflate
# cells. These values routed a flat sky130hd block with six SRAMs.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -allow_congestion -verbose -congestion_report_file $reports/route_estimate_congestion.rpt
