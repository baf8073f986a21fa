kind = "block"
kit = "sky130hd"
cells = 74000                  # ceiling, twice the planned 37,000 placed cells

# CORNERS
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 10.0            # crossings and por_n, below the shortest period

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.334]

[[timing.clock]]
name = "daca_clk"
modes = ["func"]
period_ns = 44.444
uncertainty_ns = [0.05, 1.334]

[[timing.clock]]
name = "dacb_clk"
modes = ["func"]
period_ns = 44.444
uncertainty_ns = [0.05, 1.334]

[[timing.clock]]
name = "obs_clk"
modes = ["func"]
period_ns = 22.222
uncertainty_ns = [0.05, 0.667]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_pct = [0.0, 25.0]        # tester side of the shift clock
output_pct = [0.0, 25.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "in_a_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "in_b_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "dac_a_*"
modes = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "dac_b_*"
modes = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "obs_in_*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 25.0]

# LAYOUT
[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0   # one master for both uses, so each capture macro is counted at the coefficient figure

# GOALS
[[goal]]
figure = "bench_cycles_per_sample"
max = 4.0

# OUTLINE, FROM RTL FREEZE
# 45% starting utilization of the frozen netlist, cells counted as their scan twins, with the
# macros: core 2416.84 x 2015.52 um, die 2437.08 x 2037.28 um (4.965 mm2)
[[goal]]
figure = "die_area_um2"
max = 5000000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.18
max = 1.22
