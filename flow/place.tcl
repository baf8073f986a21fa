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

# GLOBAL PLACEMENT
global_placement -skip_io -density $place_density
source flow/pins.tcl
global_placement -timing_driven -density $place_density

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/placed.odb
