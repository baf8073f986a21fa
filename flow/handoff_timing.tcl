source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff $build/handoff
set spef $handoff/heuchera_dpd_$corner.spef
file mkdir $handoff

# VIEWS
# One corner a session. The SRAM has only its typical view, derated by the SDC.
set conditions [dict get {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} $corner]
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$conditions.lib
read_liberty $sram_lib
read_db $build/final.odb

# PARASITICS
# The func run at a corner extracts, and the scan_shift and model runs read its SPEF. The cut
# resistances are those of the extraction that writes routed_ss.spef and routed_ff.spef for the ECO.
if {$mode eq "func"} {
  foreach {layer ohms} {licon 0 mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules($corner)
  write_spef $spef
}
read_spef $spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc($mode)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# CLOCK INSERTION
# Rise edge at the earliest and latest sink from report_clock_latency, and the mean over the
# registers with the register nearest it, from which the SDC's port budgets count
with_output_to_variable latency { report_clock_latency -digits 3 }
set clock ""
set edges ""
foreach line [split $latency \n] {
  if {[regexp {^Clock (\S+)$} $line -> clock]} continue
  if {[regexp {^(rise|fall) -> (rise|fall)$} $line edges]} continue
  if {$edges eq "rise -> rise" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> earliest latest]} {
    set insertion($clock) [list $earliest $latest]
  }
}
set file [open $handoff/clocks_${mode}_$corner.txt w]
foreach clock {core_clk daca_clk dacb_clk obs_clk ring_clk} {
  if {![info exists insertion($clock)]} { error "handoff: no latency for $clock" }
  lassign $insertion($clock) earliest latest
  set register [get_full_name [lindex [at_mean_arrival $clock] 3]]
  set mean [format %.3f [mean_clock_arrival $clock]]
  puts $file [list $clock $conditions $earliest $mean $latest $register]
  puts "handoff: $clock $conditions $earliest $mean $latest"
}
close $file
