source flow/settings.tcl

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_verilog $build/synth.v
link_design heuchera_dpd

set db [ord::get_db]
set block [ord::get_db_block]
set sram [$db findMaster $sram_master]
set macro_width [ord::dbu_to_microns [$sram getWidth]]
set macro_height [ord::dbu_to_microns [$sram getHeight]]

# MACROS BY ROLE
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {u_capture\.u_cap([01])\.u_macro$} $name -> index]} {
    set capture($index) $inst
  } elseif {[regexp {gen_lane\\?\[(\d+)\\?\]\.u_lane\.u_coef([01])\.u_macro$} $name -> lane bank]} {
    set coef($bank,$lane) $inst
  } else {
    error "macro $name has no place in the floorplan"
  }
}
if {[array size capture] != 2 || [array size coef] != 2 * $lanes} {
  error "expected 2 capture and [expr {2 * $lanes}] coefficient macros at LANES = $lanes,\
    found [array size capture] and [array size coef]"
}

# CORE SIZE
# Flops are counted at the area of their scan twins, which replace them before placement
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $macro_width * $macro_height}]
    continue
  }
  if {[regsub {^sky130_fd_sc_hd__df} [$master getName] sky130_fd_sc_hd__sdf twin]} {
    set master [$db findMaster $twin]
    if {$master eq "NULL"} { error "no scan twin $twin for [$inst getName]" }
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set utilization_width [expr {sqrt($core_area * $aspect_ratio)}]
set row_width [expr {$narrow_channel + $lanes * $macro_width + $lanes * $wide_channel}]

foreach lib [$db getLibs] {
  set site [$lib findSite unithd]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_width [expr {ceil(max($utilization_width, $row_width) / $site_width) * $site_width}]
set core_height [expr {ceil($utilization_width / $aspect_ratio / $row_height) * $row_height}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
puts [format "core %.2f x %.2f um: cells %.0f um2, macros %.0f um2, utilization width %.2f um, macro row %.2f um" \
  $core_width $core_height $cell_area $macro_area $utilization_width $row_width]

# OUTLINE
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks

# MACRO ROWS
# Each macro's top edge goes on the next line 0.8 um above a multiple of 6.9 um, moving away
# from its channel, so every channel keeps at least its width.
set top [expr {$core_y0 + $wide_channel + $macro_height}]
set capture_y [expr {ceil(($top - $macro_grid_offset) / $macro_grid) * $macro_grid + $macro_grid_offset - $macro_height}]
set top [expr {$capture_y + 2 * $macro_height + $wide_channel}]
set south_y [expr {ceil(($top - $macro_grid_offset) / $macro_grid) * $macro_grid + $macro_grid_offset - $macro_height}]
set top [expr {$core_y1 - $wide_channel}]
set north_y [expr {floor(($top - $macro_grid_offset) / $macro_grid) * $macro_grid + $macro_grid_offset - $macro_height}]
set band_height [expr {$north_y - $south_y - $macro_height}]
if {$band_height < 2 * $wide_channel} { error "centre band of $band_height um leaves no room for the lanes" }

# MACRO COLUMNS
# The west edge faces only port 0 side pins, the east edge the last lane's read address registers.
# Width beyond the macro row goes into the gaps between the lanes.
set gap [expr {floor(($core_width - $narrow_channel - $wide_channel - $lanes * $macro_width) / ($lanes - 1) * 100) / 100}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set column($lane) [expr {$core_x0 + $narrow_channel + $lane * ($macro_width + $gap)}]
}
puts [format "macro rows at y %.2f, %.2f and %.2f um, centre band %.2f um, lane gap %.2f um" \
  $capture_y $south_y $north_y $band_height $gap]

# MACRO PLACEMENT
# Capture row with port 0 down, the first macro mirrored so both control pin columns face the gap
place_macro -macro_name [$capture(0) getName] -location [list $column(0) $capture_y] -orientation MY -exact
place_macro -macro_name [$capture(1) getName] -location [list $column(1) $capture_y] -orientation R0 -exact

# Coefficient rows with port 1 toward the centre band, lane L between its two macros
set capture_row [list $capture(0) $capture(1)]
set south_row {}
set north_row {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  place_macro -macro_name [$coef(1,$lane) getName] -location [list $column($lane) $south_y] -orientation R0 -exact
  place_macro -macro_name [$coef(0,$lane) getName] -location [list $column($lane) $north_y] -orientation MX -exact
  lappend south_row $coef(1,$lane)
  lappend north_row $coef(0,$lane)
}

foreach inst [concat $capture_row $south_row $north_row] {
  $inst setPlacementStatus FIRM
}

# ROWS AND HALOS
cut_rows -halo_width_x $halo -halo_width_y $halo

# READ ADDRESS CORRIDORS
# addr1[6:2] leave each lane macro on its east side, 320 to 350 um from the centre band. The rows
# are cut along a strip beside the halo, from those pins to the band, to keep it for their routes.
set halo_dbu [ord::microns_to_dbu $halo]
set corridor [ord::microns_to_dbu $corridor_width]
foreach inst [concat $south_row $north_row] {
  set box [$inst getBBox]
  set pins_low [$box yMax]
  set pins_high [$box yMin]
  foreach bit {2 3 4 5 6} {
    set pin [[$inst findITerm "addr1\[$bit\]"] getBBox]
    set pins_low [expr {min($pins_low, [$pin yMin])}]
    set pins_high [expr {max($pins_high, [$pin yMax])}]
  }
  set x0 [expr {[$box xMax] + $halo_dbu}]
  set x1 [expr {$x0 + $corridor}]
  if {$inst in $south_row} {
    set y0 [expr {$pins_low - $halo_dbu}]
    set y1 [expr {[$box yMax] + $halo_dbu}]
  } else {
    set y0 [expr {[$box yMin] - $halo_dbu}]
    set y1 [expr {$pins_high + $halo_dbu}]
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1 || [$row_box yMax] <= $y0 || [$row_box yMin] >= $y1} continue
    set site [$row getSite]
    set site_dbu [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set orient [$row getOrient]
    set name [$row getName]
    set west_sites [expr {($x0 - $row_x) / $site_dbu}]
    set east_x [expr {$row_x + ($x1 - $row_x + $site_dbu - 1) / $site_dbu * $site_dbu}]
    set east_sites [expr {([$row_box xMax] - $east_x) / $site_dbu}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_dbu
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_dbu
    }
  }
}

# TAPS AND END CAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $endcap_master \
  -halo_width_x $halo -halo_width_y $halo

# CHANNEL MOUTHS
# Soft blockages keep global placement from filling the ends of each gap between macros of a row,
# where the routes into the gap converge.
set depth [ord::microns_to_dbu $wide_channel]
foreach row [list $capture_row $south_row $north_row] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set x0 [[$left getBBox] xMax]
    set x1 [[$right getBBox] xMin]
    set y0 [[$left getBBox] yMin]
    set y1 [[$left getBBox] yMax]
    [odb::dbBlockage_create $block $x0 $y0 $x1 [expr {$y0 + $depth}]] setSoft
    [odb::dbBlockage_create $block $x0 [expr {$y1 - $depth}] $x1 $y1] setSoft
  }
}

# CAPTURE CHANNELS
# The channel between a capture macro and the coefficient macro above it carries only their
# port pins. Logic placed there drove wires of up to 600 um into the centre band, so the whole
# channel gets a soft blockage and each read-data pin a buffer placed by script beside it.
foreach index {0 1} {
  set below [$capture($index) getBBox]
  set above [$coef(1,$index) getBBox]
  [odb::dbBlockage_create $block [$below xMin] [$below yMax] [$below xMax] [$above yMin]] setSoft
}

# PINS
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/pins.tcl

write_db $build/floorplan.odb
