include = "signoff/heuchera_dpd.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build/heuchera_dpd"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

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
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"   # the flow's copy, with a gate area on each input

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view sets a 0.04 ns input slew limit that no sky130_fd_sc_hd driver meets; the SDC holds these pins to its own max_transition instead"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["por_n", "u_reset.reset_request"]
modes = ["func"]
reason = "por_n and the sequencer's reset requests assert each domain's dpd_reset_sync chain asynchronously, and two flops on the domain's free-running clock release it. The test_mode bypass to por_n is held off in this mode."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_frame_ctrl.gen_band_sync[*].u_band_on_sync.d", "obs_run", "bank_sel"]
reason = "CTRL levels band_on, obs_run and bank_sel, each into a two-stage dpd_sync reset to 0 on the core, DAC or observation clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_a.hold", "u_fifo_b.hold", "u_core.u_frame_ctrl.gen_band_sync[*].u_hold_sync.d", "u_fifo_a.hold_ack", "u_fifo_b.hold_ack", "u_fifo_a.clear", "u_fifo_b.clear"]
reason = "quiesce requests of the reset sequencer and the read-side and write-side acknowledgements (the write side's is its FIFO clear), levels through two-stage dpd_sync chains reset to 0"

[[crossing]]
scheme = "synchroniser"
from = ["coef_req_tgl", "coef_ack_tgl", "u_capture.start_toggle", "u_capture.done_toggle", "u_capture.abort_toggle"]
reason = "request and acknowledge toggles of the coefficient port and the capture unit, each through a two-stage dpd_sync reset to 0"

[[crossing]]
scheme = "synchroniser"
from = ["daca_enable", "dacb_enable", "obs_enable", "bank_ack", "u_core.u_buffer_a.gate_open", "u_core.u_buffer_b.gate_open", "u_core.lanes_gate", "u_core.coef_gate", "u_reset.u_core_reset.stage2", "u_reset.u_daca_reset.stage2", "u_reset.u_dacb_reset.stage2", "u_reset.u_obs_reset.stage2"]
reason = "STATUS bits, each a register in its own domain (stop gate enables, bank_ack, core gate enables, domain reset outputs), into a two-stage dpd_sync on ring_clk reset to 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_a.gen_write_sync[*].u_sync.d", "u_fifo_a.gen_read_sync[*].u_sync.d", "u_fifo_b.gen_write_sync[*].u_sync.d", "u_fifo_b.gen_read_sync[*].u_sync.d"]
reason = "6-bit Gray write and read pointers of the band FIFOs, registered on their own clock, each bit into a two-stage dpd_sync reset to 0"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_a.storage", "u_fifo_b.storage"]
reason = "band FIFO words, loaded into the DAC data register only while the synchronised Gray write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["coef_write", "coef_lane", "coef_addr", "coef_wdata"]
reason = "coefficient request payload, held by the ring while the access is busy and taken by the port in the steps after its synchronised request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["coef_rdata"]
reason = "coefficient read data, held by the port from its acknowledge toggle until the next request and taken by the ring once the acknowledge is synchronised"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_a.underrun", "u_fifo_b.underrun", "u_fifo_a.u_underrun_clear_sync.d", "u_fifo_b.u_underrun_clear_sync.d"]
reason = "underrun flags, registers on their band clock, into two-stage dpd_sync chains on ring_clk for STATUS, and the ring's clear toggles into two-stage dpd_sync chains on the band clocks, all reset to 0"
