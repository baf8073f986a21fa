include = "signoff/heuchera_dpd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/heuchera_dpd/synth.v"
odb = "build/heuchera_dpd/final.odb"
gds = "build/heuchera_dpd/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/heuchera_dpd_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/heuchera_dpd_scan_shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view sets a 0.04 ns input slew limit that no sky130_fd_sc_hd driver meets; the SDC holds these pins to its own max_transition instead"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chains are stitched after global placement"
