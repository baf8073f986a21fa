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
# Each net's pins are recorded first, so that only nets whose pins changed, moved or were resized
# are torn up and routed again
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set before [$net getName] [net_pins $net] }
}

global_route -start_incremental
repair_design
repair_clock_nets
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
puts "eco: wires of $touched nets torn up"
global_route -end_incremental

# ROUTE THE CHANGES
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set round 0
while {[check_antennas -report_file $reports/eco_antenna_$round.rpt] > 0 && $round < 3} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $reports/eco_drc_antenna_$round.rpt -verbose 1
  incr round
}

global_connect
write_db $build/eco.odb
