source flow/settings.tcl
read_db $build/global_route_repair.odb
if {![grt::have_routes]} { error "no global routes in the database" }
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
write_db $build/detailed.odb
