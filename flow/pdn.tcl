source flow/settings.tcl
read_db $build/scan.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# CORE GRID
# The met4 pitch and offset put a strap of each net into every row segment beside a macro: the
# 20 um between the core's west edge and the first halo, and at least 40 um in every other gap.
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 32.0 -offset 2.0
add_pdn_stripe -grid core -layer $supply_layer -width 3.2 -pitch 60.0 -offset 30.0 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers [list met4 $supply_layer]

# SRAM RINGS
# met5 straps run over the macros and drop onto their met4 vccd1 and vssd1 rings
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid sram -layers [list met4 $supply_layer]

pdngen -dont_add_pins

# SUPPLY PINS
# The grid is fed at the west and east ends of its met5 straps
set layer [[ord::get_db_tech] findLayer $supply_layer]
set die [$block getDieArea]
foreach name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
  $bterm setIoType INOUT
  $bterm setSigType $type
  $bterm setSpecial
  set ends 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
      set width [expr {[$wire yMax] - [$wire yMin]}]
      foreach edge [list [$die xMin] [$die xMax]] {
        if {[$wire xMin] != $edge && [$wire xMax] != $edge} continue
        set x0 [expr {$edge == [$die xMin] ? $edge : $edge - $width}]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer $x0 [$wire yMin] [expr {$x0 + $width}] [$wire yMax]
        $pin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  if {$ends == 0} { error "no $supply_layer strap of $name reaches the west or east edge" }
  puts "pdn: $name has $ends pins on strap ends"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
