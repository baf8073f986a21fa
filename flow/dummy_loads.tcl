# Dummy loads of the clock trees, moved beside their drivers on the global routes, in a session
# of its own before the repair stage. Writes global_route_dummy.odb.
source flow/settings.tcl
read_db $build/global_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Leaf splitting in the tree stage moves some leaf buffers away from the builder's dummy loads.
# On the release layout three stood 370 to 790 um from their drivers, and one such wire gave three
# daca_clk pins 211 ps of slew at tt. Those more than 200 um away go beside their driver. The
# diodes that antenna repair hung on the old wire stay at its far end and keep the net long (163
# ps at the same pins), so those more than 200 um from the driver are taken off too. Only these
# nets are routed again. Moving the loads in the tree stage changed the whole global route, which
# then failed in antenna repair. Taking the diodes off inside the repair stage's incremental
# route stopped repair_design with EST-0104, and an incremental route ahead of the repair in the
# same session left another net without a route (RSZ-0074), hence a session of its own.
global_route -start_incremental
set block [ord::get_db_block]
set far [ord::microns_to_dbu 200.0]
set moved 0
set removed 0
set diode_master sky130_fd_sc_hd__diode_2
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {clkbuf|clkinv} $master]} continue
  set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
  if {[[$inst findITerm $output] getNet] ne "NULL"} continue
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set driver [$iterm getInst]
    lassign [$driver getLocation] x y
    lassign [$inst getLocation] load_x load_y
    if {abs($x - $load_x) + abs($y - $load_y) <= $far} continue
    $inst setLocation $x $y
    puts "dummy: [$inst getName] moved beside [$driver getName]"
    incr moved
    foreach load [$net getITerms] {
      set diode [$load getInst]
      if {[[$diode getMaster] getName] ne $diode_master} continue
      lassign [$diode getLocation] diode_x diode_y
      if {abs($x - $diode_x) + abs($y - $diode_y) <= $far} continue
      puts "dummy: diode [$diode getName] taken off [$net getName]"
      odb::dbInst_destroy $diode
      incr removed
    }
    break
  }
}
puts "dummy: $moved dummy loads moved, $removed diodes taken off"

# Antenna repair names a new diode ANTENNA_<n> from the first free number on and does not skip
# names that exist, so a gap left by a diode taken off makes a later repair create an instance
# under a taken name, and the router crashed in setDiodeLoc on the route stage. The diodes with
# the highest numbers take the free names, which leaves the names without a gap.
set numbers {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} { lappend numbers $number }
}
set numbers [lsort -integer $numbers]
set count [llength $numbers]
set renamed 0
foreach number [lrange $numbers [expr {$count - $removed}] end] {
  for {set free 1} {[$block findInst ANTENNA_$free] ne "NULL"} {incr free} {}
  if {$free > $count} break
  set inst [$block findInst ANTENNA_$number]
  $inst rename ANTENNA_$free
  if {[$inst getName] ne "ANTENNA_$free"} { error "dummy: ANTENNA_$number not renamed ANTENNA_$free" }
  incr renamed
}
for {set number 1} {$number <= $count} {incr number} {
  if {[$block findInst ANTENNA_$number] eq "NULL"} { error "dummy: ANTENNA_$number missing after renaming" }
}
puts "dummy: $renamed diodes renamed, names ANTENNA_1 to ANTENNA_$count"
detailed_placement
check_placement -verbose
global_route -end_incremental
write_db $build/global_route_dummy.odb
