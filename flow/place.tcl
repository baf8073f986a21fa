source flow/settings.tcl
load_design $build/stitched.odb func
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports {scan_en test_mode}]
set_placement_padding -masters $tie_master -left 1 -right 1

# PORT BUFFERS
# Every switching port gets its own buffer, so that the outside load and drive meet a known cell.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $build/placed.odb
