source flow/settings.tcl
read_db $build/global_route.odb
if {![grt::have_routes]} { error "no global routes in the database" }
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $reports/route_drc.rpt -verbose 1

# ANTENNAS
# A diode that the router's wiring still needs goes in with one more repair and an incremental route
if {[check_antennas -report_file $reports/route_antenna.rpt] > 0} {
  repair_antennas -iterations 3 -ratio_margin 10
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $reports/route_drc_antenna.rpt -verbose 1
  check_antennas -report_file $reports/route_antenna_after.rpt
}

write_db $build/routed.odb
