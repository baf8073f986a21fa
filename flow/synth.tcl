yosys plugin -i slang
yosys -import

set build $::env(BUILD_DIR)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
file mkdir $build/reports

# LIBRARY CELLS AS BLACK BOXES
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib

# ELABORATION
read_slang -D SYNTHESIS --ignore-assertions --top heuchera_dpd -G LANES=$::env(LANES) {*}$::env(RTL_FILES)
hierarchy -check -top heuchera_dpd

# COARSE
# Booth multipliers and no adder map: at the slow corner a full adder cell takes
# about 1.2 ns, so ripple adders from the stock map do not fit the core period.
synth -top heuchera_dpd -flatten -booth -run :fine
synth -top heuchera_dpd -flatten -booth -noabc -run fine:check
opt -purge

# REGISTER NAMES
splitnets
yosys rename -wire {t:$_*DFF*}

# FLIP-FLOPS
# Only flops with a scan twin of the same footprint class, so the scan swap is one to one
set dont_use {
  sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfrbp_*
  sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__sdlclkp*
  sky130_fd_sc_hd__clkdly* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# LOGIC
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $file "set_load 20"
close $file
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -liberty $cell_lib {*}$dont_use_args -constr $constraints -D 11111 -script $abc_script
setundef -zero
opt_clean -purge

# TIES AND FEEDTHROUGHS
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X

# REPORTS AND NETLIST
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat -liberty $cell_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
