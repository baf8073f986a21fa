set parasitics $::env(POWER_PARASITICS)

# VIEWS
# The SRAM has only its typical view, and its power is left out of the ratio
read_liberty $::env(POWER_LIBERTY)
read_liberty $::env(POWER_SRAM_LIB)
read_db $::env(POWER_DB)

# EXTRACTION
if {[info exists ::env(POWER_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(POWER_RCX_RULES)
  write_spef $parasitics
  exit
}

# CONSTRAINTS AND PARASITICS
# Placement estimates are for a database without clock trees, whose clocks stay ideal
read_sdc constraints/heuchera_dpd_func.sdc
if {$parasitics eq "placement"} {
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
  estimate_parasitics -placement
} else {
  read_spef $parasitics
  set_propagated_clock [all_clocks]
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation

# Every pin falls in one origin line, and only the dump counts as annotated
set annotated 0
set pins 0
foreach line [split [string trim $annotation] "\n"] {
  if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    error "unparsed annotation line '$line'"
  }
  incr pins $count
  if {$origin eq "vcd"} { incr annotated $count }
}
if {$pins == 0} { error "no pins in the annotation report" }
puts [format "power: annotated %d of %d pins, %.2f%%" $annotated $pins [expr {100.0 * $annotated / $pins}]]

# CLOCK GATES
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp*"] {
  set gated [get_pins -of_objects $gate -filter "direction == output"]
  puts "power: clock gate [get_full_name $gate] [lindex [get_property $gated activity] 0]"
}

# POWER
report_power
set scene [sta::cmd_scene]
set design [sta::design_power $scene]
if {[llength $design] != 24} { error "design power has [llength $design] fields, expected 24" }
set total [lindex $design 3]
set macro_group [lindex $design 19]
set pad_group [lindex $design 23]

# The macros are taken out by instance, and the report's macro group must agree
set macros [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]
if {[llength $macros] == 0} { error "no SRAM macros in the database" }
set macro_power 0.0
foreach macro $macros {
  set macro_power [expr {$macro_power + [lindex [sta::instance_power $macro $scene] 3]}]
}
if {abs($macro_power - $macro_group) > 1e-3 * $total} {
  error "macro group [expr {$macro_group * 1e3}] mW, macro instances [expr {$macro_power * 1e3}] mW"
}
if {$pad_group != 0.0} { error "pad group holds [expr {$pad_group * 1e3}] mW" }

puts [format "power: macros %d, %.4f mW" [llength $macros] [expr {$macro_power * 1e3}]]
puts [format "power: standard cells %.4f mW" [expr {($total - $macro_power) * 1e3}]]
