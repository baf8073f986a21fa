source flow/settings.tcl
read_liberty $slow_lib
read_liberty $sram_lib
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

# GATE BUFFERS ON ROUTED NETS
# As in the global route stages, but the wires of every net whose pins changed or moved are
# taken off first, so that the router connects them afresh
proc buffer_routed_gates {report} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] { set before([$inst getName]) [$inst getLocation] }
  global_route -start_incremental
  set count [buffer_antenna_gates $report]
  if {$count > 0} {
    detailed_placement
    set nets {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[info exists before($name)] && $before($name) eq [$inst getLocation]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
      }
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "antenna gate buffers: wires of [dict size $nets] nets taken off"
  }
  global_route -end_incremental
  return $count
}

# ANTENNAS
# A round puts buffers at the gates that diodes can't protect, or else diodes and jumpers, and
# routes again, since a repair on detailed routes takes a single iteration
set round 0
while {[check_antennas -report_file $reports/route_antenna_$round.rpt] > 0 && $round < 4} {
  if {[buffer_routed_gates $reports/route_antenna_gates_$round.rpt] == 0} {
    repair_antennas_all -ratio_margin 10
  }
  detailed_route -output_drc $reports/route_drc_antenna_$round.rpt -verbose 1
  incr round
}
puts "antenna rounds: $round, [check_antennas -report_file $reports/route_antenna_left.rpt] nets left over"

write_db $build/routed.odb
