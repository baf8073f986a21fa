source /opt/signoff/sdc.tcl

# CLOCKS
# Scan shift runs every clock at 40 ns from the tester
foreach clock {core_clk daca_clk dacb_clk obs_clk ring_clk} {
  create_clock -name $clock -period 40.0 [get_ports $clock]
}
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Scan shift: por_n drives every domain reset directly, past the synchronisers
set_case_analysis 1 [get_ports test_mode]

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

# PORT BUDGETS
# The tester drives and samples every port a quarter of the shift period from its clock
set budget 10.0

set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {in_a_i* in_a_q* in_a_valid in_b_i* in_b_q* in_b_valid scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {in_a_ready in_b_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max $budget $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max $budget $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

set outside [at_mean_arrival daca_clk]
set_output_delay {*}$outside -max $budget [get_ports {dac_a_* scan_out[8]}]
set_output_delay {*}$outside -min 0.0 [get_ports {dac_a_* scan_out[8]}]
set_input_delay {*}$outside -max $budget [get_ports scan_in[8]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in[8]]

set outside [at_mean_arrival dacb_clk]
set_output_delay {*}$outside -max $budget [get_ports {dac_b_* scan_out[9]}]
set_output_delay {*}$outside -min 0.0 [get_ports {dac_b_* scan_out[9]}]
set_input_delay {*}$outside -max $budget [get_ports scan_in[9]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in[9]]

set outside [at_mean_arrival obs_clk]
set_input_delay {*}$outside -max $budget [get_ports {obs_in_* scan_in[10]}]
set_input_delay {*}$outside -min 0.0 [get_ports {obs_in_* scan_in[10]}]
set_output_delay {*}$outside -max $budget [get_ports scan_out[10]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[10]]

set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max $budget [get_ports {ring_in_* scan_in[11]}]
set_input_delay {*}$outside -min 0.0 [get_ports {ring_in_* scan_in[11]}]
set_output_delay {*}$outside -max $budget [get_ports {ring_out_* scan_out[11]}]
set_output_delay {*}$outside -min 0.0 [get_ports {ring_out_* scan_out[11]}]

# RESET
# por_n is asynchronous to every clock. Bound its paths to the reset synchronisers and the bypass
# well inside the shift period, and drop the hold check that has no meaning without a launch clock.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports por_n]
set_false_path -hold -from [get_ports por_n]

# CROSSINGS
# The five clocks are asynchronous. Every crossing is a synchroniser, a Gray pointer or a word held
# stable under a synchronised toggle, so its path is bounded well inside the shift period and has no hold check.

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
