# MACRO EDGES
set block [ord::get_db_block]
set band_low 0
set band_high [[$block getDieArea] yMax]
set capture_low [[$block getDieArea] xMax]
set capture_high 0
set north_columns {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[string match *u_coef1.u_macro $name]} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } elseif {[string match *u_coef0.u_macro $name]} {
    set band_high [expr {min($band_high, [$box yMin])}]
    lappend north_columns [list [$box xMin] [$box xMax]]
  } elseif {[string match *u_capture.u_cap?.u_macro $name]} {
    set capture_low [expr {min($capture_low, [$box xMin])}]
    set capture_high [expr {max($capture_high, [$box xMax])}]
  }
}
set band_low [ord::dbu_to_microns [expr {$band_low + [ord::microns_to_dbu $halo]}]]
set band_high [ord::dbu_to_microns [expr {$band_high - [ord::microns_to_dbu $halo]}]]
set capture_low [ord::dbu_to_microns $capture_low]
set capture_high [ord::dbu_to_microns $capture_high]

# EDGES BY INTERFACE
set_io_pin_constraint -pin_names {in_a_* in_b_*} -region left:$band_low-$band_high
set_io_pin_constraint -pin_names {dac_a_* dac_b_* daca_clk dacb_clk} -region right:$band_low-$band_high
set_io_pin_constraint -pin_names {obs_in_* obs_clk} -region bottom:$capture_low-$capture_high
set_io_pin_constraint -pin_names {ring_* por_n scan_* test_mode} -region top:*

# CORE CLOCK
# core_clk enters through the gap between the two north macros nearest the middle of the core,
# on a met2 track, so its trunk runs down the gap into the centre band.
set middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set north_columns [lsort -integer -index 0 $north_columns]
set best ""
foreach left [lrange $north_columns 0 end-1] right [lrange $north_columns 1 end] {
  set centre [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  if {$best eq "" || abs($centre - $middle) < abs($best - $middle)} { set best $centre }
}
set met2 [[ord::get_db_tech] findLayer met2]
set pitch [$met2 getPitchX]
set offset [$met2 getOffsetX]
set clock_x [expr {($best - $offset) / $pitch * $pitch + $offset}]
place_pin -pin_name core_clk -layer met2 -pin_size {0.28 1.0} -force_to_die_boundary \
  -location [list [ord::dbu_to_microns $clock_x] [ord::dbu_to_microns [[$block getDieArea] yMax]]]

place_pins -hor_layers met3 -ver_layers met2
