source flow/settings.tcl
read_db $build/detailed.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# ANTENNAS
# Diodes or jumpers that the routed wires still need go in one repair at a time, each followed by
# an incremental route, since a repair on detailed routes takes a single iteration
set round 0
while {[check_antennas -report_file $reports/route_antenna_$round.rpt] > 0 && $round < 3} {
  repair_antennas_all -ratio_margin 10
  detailed_route -output_drc $reports/route_drc_antenna_$round.rpt -verbose 1
  incr round
}

write_db $build/routed.odb
