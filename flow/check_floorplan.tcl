source flow/settings.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set misses 0
proc verdict {name ok text} {
  global misses
  if {$ok} {
    puts "PASS  $name  $text"
  } else {
    puts "FAIL  $name  $text"
    incr misses
  }
}
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# FLOW SETTINGS
verdict settings/utilization [expr {$utilization == 0.45}] "target $utilization"
verdict settings/aspect [expr {$aspect_ratio == 1.2}] "target $aspect_ratio"
verdict settings/channels [expr {$wide_channel >= 60 && $narrow_channel >= 30}] "$wide_channel and $narrow_channel um"
verdict settings/halo [expr {$halo == 10}] "$halo um"
verdict settings/layers [expr {$signal_layers eq "met1-met4" && $clock_layers in {met1-met4 met2-met4 met3-met4} && $supply_layer eq "met5"}] \
  "signals $signal_layers, clocks $clock_layers, supply $supply_layer"

# MACROS BY ROLE
set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[string match *u_capture.u_cap0.u_macro $name]} {
    dict set macros $inst {capture MY}
  } elseif {[string match *u_capture.u_cap1.u_macro $name]} {
    dict set macros $inst {capture R0}
  } elseif {[string match *u_coef1.u_macro $name]} {
    dict set macros $inst {south R0}
  } elseif {[string match *u_coef0.u_macro $name]} {
    dict set macros $inst {north MX}
  } else {
    dict set macros $inst {unknown R0}
  }
}
verdict macros/count [expr {[dict size $macros] == 2 * $lanes + 2}] "[dict size $macros] macros at LANES = $lanes"

# ORIENTATION AND PLACEMENT
foreach inst [dict keys $macros] {
  lassign [dict get $macros $inst] role orient
  set name [$inst getName]
  set box [$inst getBBox]
  verdict macro/role/$name [expr {$role ne "unknown"}] $role
  verdict macro/orient/$name [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], expected $orient"
  verdict macro/fixed/$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  verdict macro/inside/$name [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]])"
  set top [um [$box yMax]]
  set off [expr {fmod($top - $macro_grid_offset, $macro_grid)}]
  verdict macro/grid/$name [expr {$off < 0.005 || $off > $macro_grid - 0.005}] "top edge at $top um"
}

# CHANNELS
# Every macro pair keeps a channel: 60 um, or 30 um where a macro faces the west core edge
set names [dict keys $macros]
set halo_dbu [ord::microns_to_dbu $halo]
foreach a $names {
  set box_a [$a getBBox]
  foreach b $names {
    if {[$a getId] >= [$b getId]} continue
    set box_b [$b getBBox]
    set dx [expr {max([$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax])}]
    set dy [expr {max([$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax])}]
    set gap [um [expr {max($dx, $dy)}]]
    verdict channel/[$a getName]/[$b getName] [expr {$gap >= $wide_channel - 0.005}] "$gap um"
  }
  verdict channel/west/[$a getName] [expr {[um [expr {[$box_a xMin] - [$core xMin]}]] >= $narrow_channel - 0.005}] \
    "[um [expr {[$box_a xMin] - [$core xMin]}]] um"
  foreach {side distance} [list east [expr {[$core xMax] - [$box_a xMax]}] south [expr {[$box_a yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box_a yMax]}]] {
    verdict channel/$side/[$a getName] [expr {[um $distance] >= $wide_channel - 0.005}] "[um $distance] um"
  }
}

# OUTLINE AND UTILIZATION
set width [um [expr {[$core xMax] - [$core xMin]}]]
set height [um [expr {[$core yMax] - [$core yMin]}]]
set macro_width [um [[[lindex [dict keys $macros] 0] getMaster] getWidth]]
set row_width [expr {$narrow_channel + $lanes * $macro_width + $lanes * $wide_channel}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set fraction [expr {($cell_area + $macro_area) / ($width * $height)}]
# The floorplan sizes the core for 45% after scan replacement. Tie cells and repair at placement
# add to the cell area, so up to 2 points above the target are accepted there.
# A database after the tree (an ECO's) carries the tree and repair cells, so the rule of the
# placement stage is reported there and not judged.
set text [format "%.2f%% (%d cells, %.0f um2 of cells, %.0f um2 of macros)" [expr {100 * $fraction}] $cells $cell_area $macro_area]
if {[info exists ::env(CHECK_AFTER_TREE)] && $::env(CHECK_AFTER_TREE) eq "1"} {
  puts "SKIP  utilization  $text, a rule of the placed database, not judged after the tree"
} else {
  verdict utilization [expr {$fraction >= $utilization - 0.005 && $fraction <= $utilization + 0.02}] $text
}
if {$width > $row_width + 1.0} {
  verdict outline [expr {abs($width / $height - $aspect_ratio) < 0.005}] [format "%.2f x %.2f um, %.3f:1" $width $height [expr {$width / $height}]]
} else {
  verdict outline [expr {$width / $height >= $aspect_ratio - 0.005}] [format "%.2f x %.2f um, %.3f:1, width set by the macro row" $width $height [expr {$width / $height}]]
}

# HALOS, CORRIDORS AND MOUTHS
set in_halo 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  foreach macro $names {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo_dbu && [$cell xMin] < [$box xMax] + $halo_dbu &&
        [$cell yMax] > [$box yMin] - $halo_dbu && [$cell yMin] < [$box yMax] + $halo_dbu} {
      incr in_halo
    }
  }
}
verdict halos [expr {$in_halo == 0}] "$in_halo cells inside a macro halo of $halo um"

set corridor [ord::microns_to_dbu $corridor_width]
foreach macro $names {
  lassign [dict get $macros $macro] role
  if {$role ni {south north}} continue
  set box [$macro getBBox]
  set pins_low [$box yMax]
  set pins_high [$box yMin]
  foreach bit {2 3 4 5 6} {
    set pin [[$macro findITerm "addr1\[$bit\]"] getBBox]
    set pins_low [expr {min($pins_low, [$pin yMin])}]
    set pins_high [expr {max($pins_high, [$pin yMax])}]
  }
  set x0 [expr {[$box xMax] + $halo_dbu}]
  set x1 [expr {$x0 + $corridor}]
  if {$role eq "south"} {
    set y0 $pins_low
    set y1 [expr {[$box yMax] + $halo_dbu}]
  } else {
    set y0 [expr {[$box yMin] - $halo_dbu}]
    set y1 $pins_high
  }
  set crossing 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $x0 && [$row_box xMin] < $x1 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1} { incr crossing }
  }
  verdict corridor/[$macro getName] [expr {$crossing == 0}] "$crossing rows cross the addr1\[6:2\] corridor"
}

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
# Two mouths for each gap between macros of a row, and one over each capture channel
set gaps [expr {2 * ($lanes - 1) + 1}]
verdict soft_blockages [expr {$soft == 2 * $gaps + 2}] "$soft soft blockages for $gaps gaps between macros and 2 capture channels"

# TAPS
# Each row needs a tap within 15 um of every point along both of its wells. A row shares one well
# with the row above and the other with the row below, so their taps count too.
set reach [ord::microns_to_dbu 15.0]
set tap_x {}
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  dict lappend tap_x [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  incr taps
}
set far_rows 0
set worst 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set own {}
  if {[dict exists $tap_x [$box yMin]]} { set own [dict get $tap_x [$box yMin]] }
  foreach neighbour [list [expr {[$box yMin] - $height}] [expr {[$box yMin] + $height}]] {
    set near $own
    if {[dict exists $tap_x $neighbour]} { lappend near {*}[dict get $tap_x $neighbour] }
    set near [lsort -integer [lmap x $near {expr {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach ? $x : [continue]}}]]
    if {[llength $near] == 0} {
      set far [expr {[$box xMax] - [$box xMin]}]
    } else {
      set far [expr {max([lindex $near 0] - [$box xMin], [$box xMax] - [lindex $near end])}]
      foreach left [lrange $near 0 end-1] right [lrange $near 1 end] {
        set far [expr {max($far, ($right - $left) / 2)}]
      }
    }
    set worst [expr {max($worst, $far)}]
    if {$far > $reach} {
      incr far_rows
      break
    }
  }
}
verdict taps [expr {$far_rows == 0}] "$taps taps, $far_rows of [llength [$block getRows]] rows reach beyond 15 um, worst [um $worst] um"

# PINS
set band_low 0
set band_high [$die yMax]
set capture_low [$die xMax]
set capture_high 0
set north_gaps {}
foreach macro $names {
  set box [$macro getBBox]
  switch [lindex [dict get $macros $macro] 0] {
    south { set band_low [expr {max($band_low, [$box yMax])}] }
    north { set band_high [expr {min($band_high, [$box yMin])}]; lappend north_gaps [list [$box xMin] [$box xMax]] }
    capture { set capture_low [expr {min($capture_low, [$box xMin])}]; set capture_high [expr {max($capture_high, [$box xMax])}] }
  }
}
set north_gaps [lsort -integer -index 0 $north_gaps]
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    verdict pin/$name 0 "not placed"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set side interior
      if {[$box xMin] == [$die xMin]} { set side west }
      if {[$box xMax] == [$die xMax]} { set side east }
      if {[$box yMin] == [$die yMin]} { set side south }
      if {[$box yMax] == [$die yMax]} { set side north }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$bterm getSigType] in {POWER GROUND}} {
        set ok [expr {$side in {west east} && $layer eq $supply_layer}]
      } elseif {[regexp {^(in_a_|in_b_)} $name]} {
        set ok [expr {$side eq "west" && $y > $band_low && $y < $band_high && $layer ni {met5}}]
      } elseif {[regexp {^(dac_a_|dac_b_|daca_clk|dacb_clk)} $name]} {
        set ok [expr {$side eq "east" && $y > $band_low && $y < $band_high && $layer ni {met5}}]
      } elseif {[regexp {^(obs_in_|obs_clk)} $name]} {
        set ok [expr {$side eq "south" && $x > $capture_low && $x < $capture_high && $layer ni {met5}}]
      } elseif {$name eq "core_clk"} {
        set ok 0
        foreach left [lrange $north_gaps 0 end-1] right [lrange $north_gaps 1 end] {
          if {$x > [lindex $left 1] && $x < [lindex $right 0]} { set ok 1 }
        }
        set ok [expr {$ok && $side eq "north" && $layer ni {met5}}]
      } elseif {[regexp {^(ring_|por_n|scan_|test_mode)} $name]} {
        set ok [expr {$side eq "north" && $layer ni {met5}}]
      } else {
        set ok 0
      }
      if {!$ok} { verdict pin/$name 0 "$side edge on $layer at ([um $x] [um $y])" }
      dict incr sides $side
    }
  }
}
verdict pins 1 "pin shapes by edge: $sides"

# ROUTING LAYERS
# A routed database (an ECO's) has signal wires to read, each step on the layer the decoder is on
set high_signal 0
set top_signal_level [[[ord::get_db_tech] findLayer met4] getRoutingLevel]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  set opcode [$decoder next]
  while {$opcode != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal_level} { incr high_signal }
    set opcode [$decoder next]
  }
}
verdict layers/signal [expr {$high_signal == 0}] "$high_signal signal wire shapes above met4"
set supply_straps 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $supply_layer} { incr supply_straps }
    }
  }
}
verdict layers/supply [expr {$supply_straps > 0}] "$supply_straps $supply_layer supply shapes"

# SCAN
# A flop left out of the chains is named in the SCAN_LEFT_OUT list by its netlist name, without
# the database's escaped brackets
set left_out {}
if {[info exists ::env(SCAN_LEFT_OUT)] && $::env(SCAN_LEFT_OUT) ne ""} {
  set list_path $::env(SCAN_LEFT_OUT)
  if {![file readable $list_path]} {
    verdict scan/left_out/list 0 "cannot read $list_path"
  } else {
    set list_file [open $list_path]
    set unparsed 0
    foreach line [split [read $list_file] "\n"] {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} continue
      if {[llength [split $line " \t"]] != 1 || [dict exists $left_out $line]} {
        incr unparsed
        continue
      }
      dict set left_out $line NULL
    }
    close $list_file
    verdict scan/left_out/list [expr {[dict size $left_out] > 0 && $unparsed == 0}] \
      "[dict size $left_out] flops in $list_path, $unparsed lines unparsed or repeated"
  }
}

set plain 0
set unlisted {}
set scan 0
set unstitched_enable 0
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__e?df} $master]} {
    incr plain
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    if {[dict exists $left_out $name]} {
      dict set left_out $name $master
    } else {
      lappend unlisted $name
    }
  }
  if {[string match sky130_fd_sc_hd__sdf* $master]} {
    incr scan
    # Repair builds a buffer tree on scan_en, so follow the SCE net back through buffers to the port
    set net [[$inst findITerm SCE] getNet]
    while {$net ne "NULL" && $net ne $scan_enable} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^sky130_fd_sc_hd__(clk)?(buf|dlygate|dlymetal|clkdlybuf)} [[[$driver getInst] getMaster] getName]]} {
        set net NULL
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL"} { incr unstitched_enable }
  }
}
set text "$scan scan flops, $plain flops without scan"
if {[dict size $left_out] > 0} { append text ", [llength $unlisted] of them not listed as left out" }
if {[llength $unlisted] > 0} { append text ", first [lindex $unlisted 0]" }
verdict scan/flops [expr {[llength $unlisted] == 0 && $scan > 0}] $text
dict for {name master} $left_out {
  if {$master eq "NULL"} {
    verdict scan/left_out/$name 0 "listed, but no plain flop of that name"
  } else {
    puts "LEFT  scan/left_out/$name  $master outside the chains, listed in $list_path"
  }
}
verdict scan/enable [expr {$unstitched_enable == 0}] "$unstitched_enable scan flops with SCE off scan_en"

puts "floorplan check: $misses misses"
if {$misses > 0} { exit 1 }
