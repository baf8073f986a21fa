source flow/settings.tcl
source flow/corners.tcl
load_corners $build/routed.odb func
read_built_sdc func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1
set block [ord::get_db_block]

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $build/routed.spef
read_spef $build/routed.spef
report_worst_slack -max
report_worst_slack -min

# REPAIR
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental
repair_design
repair_clock_nets
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05

# Unchanged cells are locked while the new and resized ones are legalised
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental

# Every signal wire is torn up and routed again on the updated guides. Routing only the changed
# nets stopped the router on wires that the repair had left with diagonal steps (DRT-1010).
set torn 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr torn
  }
}
puts "eco: wires of $torn nets torn up"

# ROUTE AGAIN
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set round 0
while {[check_antennas -report_file $reports/eco_antenna_$round.rpt] > 0 && $round < 3} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $reports/eco_drc_antenna_$round.rpt -verbose 1
  incr round
}

global_connect
write_db $build/eco.odb
