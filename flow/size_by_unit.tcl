yosys plugin -i slang
yosys -import
package require json

proc read_json {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return [json::json2dict $text]
}

set build $::env(BUILD_DIR)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
file mkdir $build/reports

# LIBRARY CELLS AS BLACK BOXES
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib

# ELABORATION
# Same sources and parameters as synthesis, but every instance stays a module of its own
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top heuchera_dpd -G LANES=$::env(LANES) {*}$::env(RTL_FILES)
hierarchy -check -top heuchera_dpd

# UNITS
# Each instance of a unit stays a module through flip-flop mapping, and whatever sits below it
# (arithmetic rows, synchronisers, gate and SRAM wrappers) is flattened into it
set units {
  dpd_input_buffer dpd_analysis dpd_basis dpd_lane dpd_synthesis dpd_band_fifo
  dpd_frame_ctrl dpd_coef_port dpd_core dpd_capture dpd_ring dpd_reset_ctrl dpd_clock_stop
}
foreach unit $units { setattr -mod -set keep_hierarchy 1 [format {%s$*} $unit] }

# COARSE
synth -top heuchera_dpd -flatten -booth -run :fine
synth -top heuchera_dpd -flatten -booth -noabc -run fine:check
opt -purge

# REGISTER NAMES
splitnets
yosys rename -wire {t:$_*DFF*}

# FLIP-FLOPS
set dont_use {
  sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfrbp_*
  sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__sdlclkp*
  sky130_fd_sc_hd__clkdly* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# UNIT TAGS
# Every cell mapped so far (flops, clock gates, macros) is tagged with its unit instance, and
# the design is flattened before logic mapping as in synthesis. ABC run on each unit alone meets
# its delay target in the lanes and adds half to their cells, which the flat run does not.
set work $build/size_by_unit
file mkdir $work
tee -q -o $work/modules.json stat -json
set instances {}
foreach module [lsort [dict keys [dict get [read_json $work/modules.json] modules]]] {
  set name [string trimleft $module \\]
  setattr -set unit_id [llength $instances] [string map {[ ? ] ?} $name]/t:*
  lappend instances $name
}
setattr -mod -unset keep_hierarchy
flatten

# LOGIC
set constraints $work/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $file "set_load 20"
close $file
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -liberty $cell_lib {*}$dont_use_args -constr $constraints -D 11111 -script $abc_script
setundef -zero
opt_clean -purge

# TIES AND FEEDTHROUGHS
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X

# CELLS BY UNIT
# A logic cell belongs to the unit whose flops, clock gates or macros it drives, found by
# tracing input cones back to register outputs. Logic in the cones of two or more units is
# counted as shared, and logic in no cone (port buffers) as top level.
tee -q -o $work/design.json stat -json
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set stop_ports {}
foreach type [dict keys [dict get [read_json $work/design.json] design num_cells_by_type]] {
  if {[string match sky130_fd_sc_hd__df* $type]} { lappend stop_ports "-$type\[Q\]" }
}
lappend stop_ports "-sky130_fd_sc_hd__sdlclkp_4\[GCLK\]" "-$sram\[dout0,dout1\]"
set cone "%ci*:[join $stop_ports :]"

set indices [lsearch -all $instances *]
foreach index $indices {
  select -set seed_$index a:unit_id=$index
  select -set cone_$index @seed_$index $cone a:unit_id %d t:* %i
}
select -set cones {*}[lmap index $indices { string cat @cone_ $index }]
foreach index $indices {
  select -set others {*}[lmap other $indices { if {$other == $index} continue; string cat @cone_ $other }]
  select -set own_$index @cone_$index @others %d
  tee -q -o $work/unit_$index.json stat -liberty $cell_lib -liberty $sram_lib -json @seed_$index @own_$index
}
select -set owned {*}[lmap index $indices { string cat @own_ $index }]
select -set shared @cones @owned %d
select -set rest t:* a:unit_id %d @cones %d
tee -q -o $work/shared.json stat -liberty $cell_lib -liberty $sram_lib -json @shared
tee -q -o $work/rest.json stat -liberty $cell_lib -liberty $sram_lib -json @rest
select -clear
tee -q -o $work/total.json stat -liberty $cell_lib -liberty $sram_lib -json

# FLAT NETLIST OF SYNTHESIS
design -reset
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib
read_verilog $build/synth.v
hierarchy -top heuchera_dpd
tee -q -o $work/flat.json stat -liberty $cell_lib -liberty $sram_lib -json

# REPORT
# Standard cells only: macros are counted apart and their area is left out
set file [open $sram_lib]
regexp {area\s*:\s*([0-9.]+)} [read $file] -> sram_area
close $file

proc figures {path} {
  set module {}
  dict for {name entry} [dict get [read_json $path] modules] { set module $entry }
  set cells 0
  set flops 0
  set buffers 0
  set macros 0
  set area 0.0
  if {$module eq ""} { return [list $cells $flops $buffers $macros $area] }
  dict for {type number} [dict get $module num_cells_by_type] {
    if {$type eq $::sram} { incr macros $number; continue }
    incr cells $number
    if {[string match sky130_fd_sc_hd__df* $type]} { incr flops $number }
    if {[regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} $type]} { incr buffers $number }
  }
  set area [expr {[dict get $module area] - $macros * $::sram_area}]
  return [list $cells $flops $buffers $macros $area]
}

proc add {sum figures} {
  return [lmap a $sum b $figures { expr {$a + $b} }]
}

set rows {}
set instance_rows {}
set top_figures [figures $work/rest.json]
foreach index $indices {
  lassign [split [lindex $instances $index] $] unit path
  set unit_figures [figures $work/unit_$index.json]
  if {$path eq ""} {
    set top_figures [add $top_figures $unit_figures]
    continue
  }
  lappend instance_rows [list $unit [string map {heuchera_dpd. ""} $path] {*}$unit_figures]
  if {![dict exists $rows $unit]} { dict set rows $unit {0 0 0 0 0 0.0} }
  dict set rows $unit [add [dict get $rows $unit] [list 1 {*}$unit_figures]]
}
dict set rows "shared logic" [list "" {*}[figures $work/shared.json]]
dict set rows "top level" [list "" {*}$top_figures]

set sum {0 0 0 0 0.0}
dict for {unit row} $rows { set sum [add $sum [lrange $row 1 end]] }
set total [figures $work/total.json]
set flat [figures $work/flat.json]
set total_area [lindex $total 4]
if {[lrange $sum 0 3] ne [lrange $total 0 3]} { error "size_by_unit: units add up to $sum, design has $total" }

set report [open $build/reports/size_by_unit.txt w]
set format "%-18s %9s %8s %7s %9s %7s %12s %7s"
puts $report "Standard cells by unit, heuchera_dpd, LANES = $::env(LANES), ss_100C_1v60 Liberty"
puts $report ""
puts $report [format $format unit instances cells flops "buf/inv" macros "area (um2)" share]
foreach {unit row} [concat {*}[lsort -real -decreasing -index {1 5} [lmap {unit row} $rows { list $unit $row }]]] {
  lassign $row instance_count cells flops buffers macros area
  puts $report [format $format $unit $instance_count $cells $flops $buffers $macros [format %.1f $area] \
    [format %.1f%% [expr {100.0 * $area / $total_area}]]]
}
puts $report [format $format "total" [llength $instance_rows] {*}[lrange $total 0 3] [format %.1f $total_area] 100.0%]
puts $report [format $format "flat synthesis" "" {*}[lrange $flat 0 3] [format %.1f [lindex $flat 4]] ""]
set difference [lmap a $total b $flat { expr {$a - $b} }]
puts $report [format $format "difference" "" {*}[lrange $difference 0 3] [format %.1f [lindex $difference 4]] \
  [format %.2f%% [expr {100.0 * [lindex $difference 4] / [lindex $flat 4]}]]]
puts $report ""
puts $report "Cells [format %+.2f%% [expr {100.0 * [lindex $difference 0] / [lindex $flat 0]}]] against the flat netlist $build/synth.v."
puts $report ""
puts $report [format "%-18s %-30s %8s %7s %9s %7s %12s" unit instance cells flops "buf/inv" macros "area (um2)"]
foreach row [lsort -index 1 $instance_rows] {
  lassign $row unit path cells flops buffers macros area
  puts $report [format "%-18s %-30s %8s %7s %9s %7s %12.1f" $unit $path $cells $flops $buffers $macros $area]
}
close $report
