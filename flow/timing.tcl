source flow/settings.tcl
set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]

# One corner a session, as sign-off times it
read_liberty [expr {$corner eq "ss" ? $slow_lib : "$pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib"}]
read_liberty $sram_lib
read_db $build/$stage.odb
set_dont_use $dont_use
source flow/rc.tcl
if {$stage eq "placed"} {
  read_sdc $sdc($mode)
  estimate_parasitics -placement
  set parasitics "placement parasitics, ideal clocks"
} elseif {[grt::have_routes] && ![design_is_routed]} {
  set ::clock_tree_built 1
  read_sdc $sdc($mode)
  estimate_parasitics -global_routing
  set parasitics "global route parasitics, propagated clocks"
} else {
  set ::clock_tree_built 1
  read_sdc $sdc($mode)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules($corner)
  set parasitics "extracted parasitics ([file tail $rcx_rules($corner)]), propagated clocks"
}

set report $reports/timing_${stage}_${mode}_$corner.txt
set file [open $report w]
puts $file "$stage, mode $mode, [expr {$corner eq "ss" ? "ss_100C_1v60" : "ff_n40C_1v95"}] with the SDC's derates and uncertainty, $parasitics"
puts $file ""

# SLACK BY PATH GROUP
# The clocks' own groups hold register to register and port paths, "path delay" the bounded
# crossings and por_n, "asynchronous" the recovery and removal checks.
puts $file [format "%-12s %10s %12s %10s %10s %10s" group setup_wns setup_tns failing hold_wns failing]
foreach group [concat [lmap clock [all_clocks] {get_name $clock}] [list "path delay" asynchronous]] {
  set row [list $group]
  foreach side {max min} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      lappend row - - -
    } elseif {$side eq "max"} {
      lappend row [format %.3f $worst] [format %.3f $total] $failing
    } else {
      lappend row [format %.3f $worst] $failing
    }
  }
  puts $file [format "%-12s %10s %12s %10s %10s %10s" {*}$row]
}
puts $file ""
puts $file "design setup WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
puts $file "design hold WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
close $file

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3 >> $report

# ELECTRICAL AND SIZE
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
