source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 11.111 [get_ports core_clk]
create_clock -name daca_clk -period 44.444 [get_ports daca_clk]
create_clock -name dacb_clk -period 44.444 [get_ports dacb_clk]
create_clock -name obs_clk -period 22.222 [get_ports obs_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.334 [get_clocks core_clk]
set_clock_uncertainty -setup 1.334 [get_clocks {daca_clk dacb_clk}]
set_clock_uncertainty -setup 0.667 [get_clocks obs_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the test bypass of the reset synchronisers is held inactive
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# SLEW
# OpenSTA takes a slew limit only on the design, ports and clocks. The SRAM address and mask inputs,
# whose view asks for 0.04 ns that no sky130_fd_sc_hd driver meets, are held to this design limit,
# the sky130_fd_sc_hd default. The flow's copy of the view holds them to 0.5 ns.
set_max_transition 1.5 [current_design]

# WEST BAND PORTS
set outside [at_mean_arrival core_clk]
set band_inputs [get_ports {in_a_i* in_a_q* in_a_valid in_b_i* in_b_q* in_b_valid}]
set band_ready [get_ports {in_a_ready in_b_ready}]
set_input_delay {*}$outside -max 5.0 $band_inputs
set_input_delay {*}$outside -min 0.0 $band_inputs
set_output_delay {*}$outside -max 5.0 $band_ready
set_output_delay {*}$outside -min 0.0 $band_ready

# EAST DAC PORTS
set outside [at_mean_arrival daca_clk]
set_output_delay {*}$outside -max 20.0 [get_ports dac_a_*]
set_output_delay {*}$outside -min 0.0 [get_ports dac_a_*]

set outside [at_mean_arrival dacb_clk]
set_output_delay {*}$outside -max 20.0 [get_ports dac_b_*]
set_output_delay {*}$outside -min 0.0 [get_ports dac_b_*]

# SOUTH OBSERVATION PORTS
set outside [at_mean_arrival obs_clk]
set_input_delay {*}$outside -max 10.0 [get_ports obs_in_*]
set_input_delay {*}$outside -min 0.0 [get_ports obs_in_*]

# NORTH RING PORTS
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 25.0 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 25.0 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0.0 [get_ports ring_out_*]

# SCAN PORTS
# Chains 0 to 7 are on core_clk, then one chain each on daca_clk, dacb_clk, obs_clk and ring_clk.
# Each scan port is budgeted a quarter of its chain's clock period.
set chain 0
foreach clock {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk daca_clk dacb_clk obs_clk ring_clk} {
  set budget [expr {0.25 * [get_property [get_clocks $clock] period]}]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
  incr chain
}

# RESET
# por_n is asynchronous to every clock. Bound its paths to the reset synchronisers and the bypass
# below the shortest period, and drop the hold check that has no meaning without a launch clock.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports por_n]
set_false_path -hold -from [get_ports por_n]

# CROSSINGS
# The five clocks are asynchronous. Every crossing is a synchroniser, a Gray pointer or a word held
# stable under a synchronised toggle, so its path is bounded below the shortest period and has no hold check.

# Ring control into the core: band_on, bank_sel, hold, coefficient request and payload
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core status back to the ring: acknowledge toggles, read data, gate enables, bank_ack
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Band A FIFO: words and Gray write pointer to the DAC side
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks daca_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks daca_clk]

# Band A FIFO: Gray read pointer back to the core
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks daca_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks daca_clk] -to [get_clocks core_clk]

# Band B FIFO: words and Gray write pointer to the DAC side
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dacb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dacb_clk]

# Band B FIFO: Gray read pointer back to the core
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks dacb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks dacb_clk] -to [get_clocks core_clk]

# Ring requests into the band A clock: band_on, reset and quiesce requests
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks daca_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks daca_clk]

# Band A state back to the ring: running, reset and quiesce acknowledge
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks daca_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks daca_clk] -to [get_clocks ring_clk]

# Ring requests into the band B clock: band_on, reset and quiesce requests
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks dacb_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks dacb_clk]

# Band B state back to the ring: running, reset and quiesce acknowledge
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks dacb_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks dacb_clk] -to [get_clocks ring_clk]

# Ring requests into the observation clock: obs_run, capture start toggle, reset request
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks obs_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks obs_clk]

# Capture state back to the ring: running, done and abort toggles
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks obs_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks obs_clk] -to [get_clocks ring_clk]
