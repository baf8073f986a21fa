source flow/settings.tcl
source flow/corners.tcl

# EXTRACTION
# OpenRCX reorders the wires of every net it extracts, and the detailed router of this release reads
# a turn into an extended point of such a path as a diagonal step (DRT-1010). The extraction therefore
# runs in a separate session that writes only the SPEF files, which also keeps the cut resistances
# set for it out of the database written here.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set extraction [list read_db $build/routed.odb]
foreach {layer ohms} {licon 0 mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  append extraction "\n\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
}
append extraction "\ndefine_process_corner -ext_model_index 0 X"
foreach {corner model} {ss max ff min} {
  append extraction "\nextract_parasitics -ext_model_file $rules.$model.calibre"
  append extraction "\nwrite_spef $build/routed_$corner.spef"
}
exec openroad -threads 1 -no_init -exit -log $build/logs/eco_extract.log \
  << "if {\[catch {\n$extraction\n} message\]} { puts \$message; exit 1 }" >& /dev/null

load_corners $build/routed.odb func
read_built_sdc func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1
set block [ord::get_db_block]

# Nets that the repair changes are estimated from their placement, every other net keeps its extraction
estimate_parasitics -placement
foreach corner {ss ff} { read_spef -corner $corner $build/routed_$corner.spef }
report_worst_slack -max
report_worst_slack -min

# HELD RESET TREES
# Each net from an asynchronous set or reset pin back through buffers, delay cells and inverters is
# marked dont_touch for the repair, so the reset trees keep their wires. The cells on those nets are not
# marked, because the resizer stops on a dont_touch load (RSZ-3006); a new size given to one of them is
# taken back after the repair instead.
set held_nets {}
set queue {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B} && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $held_nets [$net getName]]} continue
  dict set held_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![regexp {__(buf|clkbuf|inv|clkinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} [[$driver getMaster] getName]]} continue
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
    }
  }
}
set held_insts {}
set released {}
dict for {name net} $held_nets {
  foreach iterm [$net getITerms] { dict set held_insts [[$iterm getInst] getName] [$iterm getInst] }
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend released $net
  }
}
puts "eco: [dict size $held_nets] reset nets held, [dict size $held_insts] cells on them"

# REPAIR
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}
set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# Removing a buffer merges the global routes of its two nets, which stops on routes read back from the
# routed database (GRT-0703), so rebuffer chains cannot be taken out again as after the tree. Setup
# repair here only sizes, swaps pins and clones, because on the routed database of 8a710b1 it strung
# 14 buf_1 rebuffer cells on one synthesis path and sign-off read that path 0.38 ns worse.
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -skip_buffering
repair_timing -hold -hold_margin 0.05
foreach net $released { $net setDoNotTouch 0 }

set restored 0
foreach name [dict keys $held_insts] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
    incr restored
  }
}
puts "eco: $restored resized cells on reset nets restored"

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

# TORN NETS
# Only nets whose pins were added, removed, swapped, resized or moved lose their wires
set torn {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  odb::dbWire_destroy [$net getWire]
  lappend torn $name
}

# NEIGHBOURS
# A new, resized or moved cell can take the access of a pin beside it whose wires were kept, and the
# router then stops with DRT-1231 (a reset pin next to a hold buffer on 150e144). The nets of every
# cell within 3 um of a changed one lose their wires too.
set margin [ord::microns_to_dbu 3.0]
set bin [ord::microns_to_dbu 20.0]
set bins {}
set changed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set x [expr {([$box xMin] - $margin) / $bin}]} {$x <= ([$box xMax] + $margin) / $bin} {incr x} {
    for {set y [expr {([$box yMin] - $margin) / $bin}]} {$y <= ([$box yMax] + $margin) / $bin} {incr y} {
      dict lappend bins $x,$y $inst
    }
  }
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
      || [dict get $places $name] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set neighbours {}
foreach inst $changed {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      if {![dict exists $bins $x,$y]} continue
      foreach other [dict get $bins $x,$y] {
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $margin || [$near xMin] > [$box xMax] + $margin} continue
        if {[$near yMax] < [$box yMin] - $margin || [$near yMin] > [$box yMax] + $margin} continue
        dict set neighbours [$other getName] $other
      }
    }
  }
}
set torn_neighbours 0
dict for {name other} $neighbours {
  foreach iterm [$other getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    lappend torn [$net getName]
    incr torn_neighbours
  }
}
puts "eco: [llength $changed] cells changed, [dict size $neighbours] cells beside them, wires of $torn_neighbours more nets torn up"

# A kept wire that the router would read with a diagonal step is torn up as well. The walk below
# follows the router's reader, which ends a segment at a turn only when the next point has no extension.
set misread 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $decoder begin [$net getWire]
  set opcode [$decoder next]
  set turn 0
  set end {}
  set diagonal 0
  while {$opcode != $odb::dbWireDecoder_END_DECODE && !$diagonal} {
    set begin [expr {$turn ? $end : {}}]
    set end {}
    set turn 0
    while 1 {
      if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$begin eq {}} { set begin $point } else { set end $point }
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] && $begin eq {}} {
        set begin $via_point
      }
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_POINT && $end ne {}} {
        set x [lindex [$decoder getPoint] 0]
        set turn [expr {([lindex $begin 0] == [lindex $end 0]) != ([lindex $end 0] == $x)}]
      }
      if {$opcode <= $odb::dbWireDecoder_VWIRE || $opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_END_DECODE] || $turn} {
        set via_point [expr {$end ne {} ? $end : $begin}]
        break
      }
    }
    set diagonal [expr {$end ne {} && [lindex $begin 0] != [lindex $end 0] && [lindex $begin 1] != [lindex $end 1]}]
  }
  if {$diagonal} {
    odb::dbWire_destroy [$net getWire]
    lappend torn [$net getName]
    incr misread
  }
}

global_route -end_incremental

set torn_held 0
foreach name $torn {
  if {[dict exists $held_nets $name]} { incr torn_held }
}
puts "eco: wires of [llength $torn] nets torn up, $misread of them read as diagonal, $torn_held of them reset nets"

set file [open $reports/eco_torn_nets.txt w]
puts $file [join [lsort $torn] \n]
close $file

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
