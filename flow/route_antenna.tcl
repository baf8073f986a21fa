source flow/settings.tcl
read_db $build/detailed.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# CLOCK NET RULES
# With the tree's non-default rules on, the incremental global route of the first repair
# disables them on a congested clock net (GRT-0273) and then stops with GRT-0183 (heap
# underflow) on a signal net. The clock nets keep the wires that the rules gave them, and
# only the nets that the repair changes are routed again, at the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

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
