source flow/settings.tcl
load_design $build/pdn.odb func
set_routing_layers -signal $signal_layers -clock $clock_layers

# SCAN AND TEST INPUTS
# The flow leaves scan_en and test_mode free, so repair reaches the scan enable and reset bypass
# nets that case analysis would hold constant. Sign-off holds them in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# TIE CELLS
# Synthesis leaves one tie cell for each level. Give every load its own, and pad them, since
# conb_1 abutting some cells breaks npc.2.
repair_tie_fanout $tie_master/LO
repair_tie_fanout $tie_master/HI
set_placement_padding -masters $tie_master -left 1 -right 1

# SYNTHESIS BUFFERS
# ABC's buffers are sized for a netlist without wires; repair after placement buffers by distance.
remove_buffers

# WIRELENGTH-DRIVEN START
global_placement -skip_io -density $place_density
source flow/pins.tcl

# TIMING-DRIVEN PLACEMENT
# The placer's timing pass rebuffers every net it weighs, and on the reset, enable and scan
# nets of several thousand pins that took over half an hour. Those nets are held untouched
# here and buffered by repair_design after placement, which brought this step to about 11 minutes.
set wide_nets {}
foreach net [get_nets -hierarchical *] {
  if {[llength [get_pins -quiet -of_objects $net]] > $wide_net_pins} {
    lappend wide_nets $net
  }
}
puts "nets held through timing-driven placement: [llength $wide_nets]"
set_dont_touch $wide_nets
global_placement -timing_driven -density $place_density
unset_dont_touch $wide_nets

global_connect
write_db $build/global.odb
