source flow/settings.tcl
set handoff $build/handoff
file mkdir $handoff
read_db $build/final.odb
set block [ord::get_db_block]

# NETLISTS
write_verilog $handoff/heuchera_dpd.v
write_verilog -include_pwr_gnd $handoff/heuchera_dpd_pwr.v

# SUPPLY PINS
# The database holds each supply pin as the last 3.2 um of a met5 strap, and the abstract writer
# would give only those squares, with every strap hidden under a met5 obstruction. Each met5 strap
# of VDD and VSS is made a pin shape of its net for this session, so that the chip grid can land
# anywhere along it. The database is not written.
set layer [[ord::get_db_tech] findLayer $supply_layer]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  set straps 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
  }
  if {$straps == 0} { error "handoff: no $supply_layer strap on $name" }
  puts "handoff: $name pin on $straps $supply_layer straps"
}

# ABSTRACT
# Every occupied layer is obstructed over the whole die. met5 carries nothing but the supply
# straps, which are now pins, so its obstruction is taken out.
set abstract $handoff/heuchera_dpd.lef
write_abstract_lef -bloat_occupied_layers $abstract.full
set file [open $abstract.full]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
set obstruction [string range $text $start end]
set removed [regsub "\n    LAYER $supply_layer ;\n(     RECT \[^\n\]*\n)+" $obstruction "\n" obstruction]
if {$start < 0 || $removed != 1} { error "handoff: no $supply_layer obstruction in $abstract.full" }
set file [open $abstract w]
puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$obstruction"
close $file
file delete $abstract.full
