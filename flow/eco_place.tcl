source flow/settings.tcl
source flow/corners.tcl
set eco $::env(ECO_DIR)
set prefix $::env(ECO_PREFIX)

load_corners $build/final.odb func
read_built_sdc func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1
set db [ord::get_db]
set block [ord::get_db_block]
if {![grt::have_routes]} { error "no global routes in the released database" }

proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "eco: no cell $name in the database" }
  return $inst
}

# Nets that gain or lose a pin, or whose cells move, are torn up and routed again
set touched {}
proc touch {net} { dict set ::touched [$net getName] 1 }

# RELEASED STATE
set masters {}
set places {}
set statuses {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# NETLIST EDITS
proc edit_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} { error "eco: [$inst getName]/$pin is already connected" }

  # Reset tree nets are dont_touch, built by script, and take their new loads with the mark lifted
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
}

set added {}
set trees {}
set old_nets {}
set ties 0
set file [open $eco/edits.txt]
while {[gets $file line] >= 0} {
  set fields [split $line " "]
  lassign $fields kind cell pin
  switch $kind {
    cell {
      set master [$db findMaster $pin]
      if {$master eq "NULL"} { error "eco: no master $pin" }
      set inst [odb::dbInst_create $block $master [db_name $cell]]
      if {$inst eq "NULL"} { error "eco: cell $cell not created" }
      lappend added $inst
    }
    pin {
      connect [find_inst $cell] $pin [edit_net [lindex $fields 3]]
    }
    leaf {
      set source [[find_inst [lindex $fields 3]] findITerm [lindex $fields 4]]
      set net [$source getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${prefix}_net_[llength $added]_[$source getId]]
        $source connect $net
        touch $net
      }
      connect [find_inst $cell] $pin $net
    }
    port {
      set bterm [$block findBTerm [lindex $fields 3]]
      if {$bterm eq "NULL"} { error "eco: no port [lindex $fields 3]" }
      connect [find_inst $cell] $pin [$bterm getNet]
    }
    tie {
      set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie_$ties]
      set net [odb::dbNet_create $block ${prefix}_tie_net_$ties]
      incr ties
      [$tie findITerm [expr {[lindex $fields 3] ? "HI" : "LO"}]] connect $net
      touch $net
      connect [find_inst $cell] $pin $net
      lappend added $tie
    }
    tree {
      lappend trees [list [find_inst $cell] $pin [lrange $fields 3 end]]
    }
    rewire {
      set iterm [[find_inst $cell] findITerm $pin]
      lappend old_nets [$iterm getNet]
      touch [$iterm getNet]
      $iterm disconnect
      $iterm connect [edit_net [lindex $fields 3]]
      touch [$iterm getNet]
    }
    default { error "eco: edit not read: $line" }
  }
}
close $file

# DEAD LOGIC
# The old cones of rewired pins lose every cell that drives nothing but them
# The global router's incremental mode stops on cells and nets destroyed under it (a crash in
# updateDirtyRoutes), so dead cells are only disconnected here and destroyed after it.
set removed {}
set dead {}
set queue $old_nets
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[$net getBTerms] ne {}} continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads > 0 || $driver eq "NULL"} continue
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {__(df|dl|sdf|sdl|edf|sedf)} [$master getName]]} continue
  set outputs 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { incr outputs }
  }
  if {$outputs > 0} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
      touch [$iterm getNet]
    }
  }
  lappend removed "[$driver getName] [$master getName]"
  lappend dead $driver
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { $iterm disconnect }
  }
}

# PLACEMENT
# A new register goes to the middle of the clock tree leaf, among those of its reference
# registers, whose sinks lie nearest to the cells that it connects to, so that its clock and reset
# wires stay as short as the released sinks' are. New logic then starts at the mean place of the
# cells it connects to, repeated so that chains of new cells settle between their ends.
proc mean_place {inst skip} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      if {$skip && [dict exists $::new_names [$neighbour getName]]} continue
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc sink_centre {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  return [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]]
}

proc nearest_leaf {inst pin references place} {
  lassign $place x y
  set best NULL
  set best_distance 0
  foreach reference $references {
    set net [[find_inst $reference] findITerm $pin]
    set net [$net getNet]
    if {$net eq "NULL"} continue
    lassign [sink_centre $net] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "eco: no leaf for [$inst getName]/$pin" }
  return $best
}

set new_names {}
foreach inst $added { dict set new_names [$inst getName] 1 }
set clock_trees {}
set other_trees {}
foreach tree $trees {
  if {[lindex $tree 1] in {CLK GATE}} { lappend clock_trees $tree } else { lappend other_trees $tree }
}

proc settle {anchored} {
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $::added {
      if {[dict exists $anchored [$inst getName]]} continue
      set place [mean_place $inst [expr {$pass == 0}]]
      if {$place ne {}} {
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
      }
    }
  }
}

set hooked {}
set anchored {}
settle $anchored
foreach tree $clock_trees {
  lassign $tree inst pin references
  set place [mean_place $inst 0]
  if {$place eq {}} { error "eco: [$inst getName] connects to no placed cell" }
  set leaf [nearest_leaf $inst $pin $references $place]
  connect $inst $pin $leaf
  $inst setLocation {*}[sink_centre $leaf]
  $inst setPlacementStatus PLACED
  dict set anchored [$inst getName] 1
  lappend hooked "[$inst getName]/$pin [$leaf getName]"
}

settle $anchored
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} { error "eco: [$inst getName] has no placed neighbour" }
}

foreach tree $other_trees {
  lassign $tree inst pin references
  set leaf [nearest_leaf $inst $pin $references [$inst getLocation]]
  connect $inst $pin $leaf
  lappend hooked "[$inst getName]/$pin [$leaf getName]"
}

# ELECTRICAL REPAIR
# New logic is mapped for a short wire, and some of its nets cross the die. Every released cell
# and every net that the change does not touch is held while repair_design buffers and sizes the
# new ones.
estimate_parasitics -placement
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $touched [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held $net
}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
repair_design -slew_margin 20 -cap_margin 20
foreach object $held { $object setDoNotTouch 0 }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
    dict set new_names $name 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { touch [$iterm getNet] }
    }
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName] && ![dict exists $new_names $name]} {
    error "eco: repair_design resized the released cell $name"
  }
}

# Released cells stay where they are while the new ones are legalised
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} { $inst setPlacementStatus [dict get $statuses [$inst getName]] }
}
check_placement -verbose

set moved 0
dict for {name place} $places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $place} { incr moved }
}
if {$moved > 0} { error "eco: $moved released cells moved in legalisation" }

# NETS OVER NEW CELLS
# Released li1 and met1 wires that run over a new cell block its pins. Left in place, they cost
# the detailed router thousands of violations and minutes an iteration to rip up one by one, so
# they are torn up with the changed nets.
set file [open $eco/new_cells.txt w]
foreach inst $added {
  set box [$inst getBBox]
  puts $file "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
puts [exec python3 flow/eco_overlaps.py --def $build/final.def --cells $eco/new_cells.txt --out $eco/overlap_nets.txt]
set file [open $eco/overlap_nets.txt]
set over {}
foreach name [split [string trim [read $file]] \n] {
  if {$name eq "" || [dict exists $touched $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name from the overlap list" }
  lappend over $name
  touch $net
}
close $file

# TORN NETS
set torn {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {[llength [$net getITerms]] > 0} { lappend torn $name }
}
global_route -end_incremental

foreach inst $dead { odb::dbInst_destroy $inst }
set empty 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "eco: [llength $dead] dead cells and $empty empty nets removed"

# REPORTS
set file [open $eco/edits_report.txt w]
puts $file "cells added: [llength $added]"
foreach inst $added { puts $file "  [$inst getName] [[$inst getMaster] getName]" }
puts $file "cells removed: [llength $removed]"
foreach line $removed { puts $file "  $line" }
puts $file "clock and reset pins on leaves: [llength $hooked]"
foreach line $hooked { puts $file "  $line" }
puts $file "nets over new cells, torn up with them: [llength $over]"
foreach name [lsort $over] { puts $file "  $name" }
puts $file "nets rerouted: [llength $torn]"
foreach name [lsort $torn] { puts $file "  $name" }
close $file
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $torn] nets to route"

write_db $eco/placed.odb
