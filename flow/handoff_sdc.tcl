source flow/settings.tcl
set mode $::env(MODE)
set handoff $build/handoff

# MEASURED CLOCKS
set rows {}
foreach corner {ss tt ff} {
  set file [open $handoff/clocks_${mode}_$corner.txt]
  foreach line [split [string trim [read $file]] \n] { lappend rows $line }
  close $file
}
if {[llength $rows] != 15} { error "handoff: [llength $rows] clock rows for $mode, 15 expected" }

set lines {}
lappend lines "# CLOCK INSERTION"
lappend lines "# Rise-edge arrival in ns from each clock pin, $mode mode, on final.odb with extracted parasitics,"
lappend lines "# the OCV derates and the buf_2 pin driver of this file: at the earliest sink, the mean over the"
lappend lines "# clock's registers and the latest sink. SRAM clock pins count as sinks but not in the mean, and"
lappend lines "# their figures rest on the typical-only SRAM view. The chip tree is balanced against these."
lappend lines "#"
lappend lines [format "# %-9s %-13s %9s %7s %7s" clock corner earliest mean latest]
foreach row $rows {
  lassign $row clock conditions earliest mean latest
  lappend lines [format "# %-9s %-13s %9s %7s %7s" $clock $conditions $earliest $mean $latest]
}
lappend lines ""

# PORT REGISTERS
# The block's SDC takes each port budget from the register nearest the mean clock arrival, found on
# the layout by /opt/signoff/sdc.tcl. That search is replaced by the registers it found at ss.
lappend lines "# The views are of the built clock trees"
lappend lines "set ::clock_tree_built 1"
lappend lines ""
lappend lines "# Port budgets count from the register nearest the mean clock arrival at ss_100C_1v60"
lappend lines "proc at_mean_arrival {clock} \{"
lappend lines "  set register \[dict get \{"
foreach row [lrange $rows 0 4] {
  lassign $row clock conditions earliest mean latest register
  lappend lines [format "    %-9s %s" $clock [list $register]]
}
lappend lines "  \} \$clock\]"
lappend lines "  return \[list -clock \$clock -reference_pin \[get_pins \$register\]\]"
lappend lines "\}"

# BLOCK CONSTRAINTS
set file [open $sdc($mode)]
set text [read $file]
close $file
if {[regsub -line {^source /opt/signoff/sdc.tcl\n} $text {} text] != 1} {
  error "handoff: $sdc($mode) does not source /opt/signoff/sdc.tcl"
}

set file [open $handoff/heuchera_dpd_$mode.sdc w]
puts $file [join $lines \n]
puts -nonewline $file $text
close $file
