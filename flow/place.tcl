source flow/settings.tcl
source flow/dead_cells.tcl
load_design $build/stitched.odb func
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports {scan_en test_mode}]
set_placement_padding -masters $padded_masters -left 1 -right 1

# PORT BUFFERS
# Every switching port gets its own buffer, so that the outside load and drive meet a known cell.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# READ-DATA BUFFERS
# A macro's read data is characterised for 27.56 fF, so each dout0 and dout1 pin drives a buffer
# placed just outside the halo at the pin. The short net into each buffer is held, so that repair keeps the buffer but
# may still size it. A held instance would lose its supply connections in global_connect.
set block [ord::get_db_block]
set offset [ord::microns_to_dbu [expr {$halo + 2.0}]]
set read_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "no pin shape for [$inst getName]/[[$iterm getMTerm] getName]" }
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $offset}]
    } else {
      set y [expr {[$box yMax] + $offset}]
    }
    set name [string map {. _ \\ {} [ _ ] {}} [$inst getName]_[[$iterm getMTerm] getName]]_buffer
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] -buffer_name $name \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]

    # insert_buffer appends a serial number to the name it is given
    [sta::sta_to_db_inst $buffer] rename $name
    lappend read_buffers $name
  }
}
puts "read-data buffers: [llength $read_buffers]"
set_dont_touch [get_nets -of_objects [get_pins [lmap name $read_buffers {string cat $name /A}]]]

# REPAIR
# Slew and capacitance are repaired with a margin, since routed nets come out longer than
# the placement estimate
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1
remove_dead_buffers

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $build/placed.odb
