# ECO WIRES
# Shared by the ECO stages on a routed database. eco_record notes every net's pins and every
# cell's master and place before the edits, and eco_tear_wires then takes the wires off what the
# edits changed.

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

proc eco_record {} {
  global pins_before masters places
  set block [ord::get_db_block]
  set pins_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [eco_net_pins $net] }
  }
  set masters {}
  set places {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }
}

# Returns the names of the nets whose wires were taken off
proc eco_tear_wires {} {
  global pins_before masters places
  set block [ord::get_db_block]

  # TORN NETS
  # Only nets whose pins were added, removed, swapped, resized or moved lose their wires
  set torn {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [eco_net_pins $net]} continue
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
  puts "eco: $misread kept wires read as diagonal and torn up"
  return $torn
}
