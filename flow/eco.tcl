source flow/settings.tcl
source flow/corners.tcl

# EXTRACTION
# OpenRCX reorders the wires of every net it extracts, and the detailed router of this release reads
# a turn into an extended point of such a path as a diagonal step (DRT-1010). The extraction therefore
# runs in a separate session that writes only the SPEF files, which also keeps the cut resistances
# set for it out of the database written here.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set extraction [list read_db $build/routed.odb]
foreach {layer ohms} {licon 0 mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  append extraction "\n\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
}
append extraction "\ndefine_process_corner -ext_model_index 0 X"
foreach {corner model} {ss max ff min} {
  append extraction "\nextract_parasitics -ext_model_file $rules.$model.calibre"
  append extraction "\nwrite_spef $build/routed_$corner.spef"
}
exec openroad -threads 1 -no_init -exit -log $build/logs/eco_extract.log \
  << "if {\[catch {\n$extraction\n} message\]} { puts \$message; exit 1 }" >& /dev/null

load_corners $build/routed.odb func
read_built_sdc func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1
set block [ord::get_db_block]

# Nets that the repair changes are estimated from their placement, every other net keeps its extraction
estimate_parasitics -placement
foreach corner {ss ff} { read_spef -corner $corner $build/routed_$corner.spef }
report_worst_slack -max
report_worst_slack -min

# HELD RESET TREES
# Each net from an asynchronous set or reset pin back through buffers, delay cells and inverters is
# marked dont_touch for the repair, so the reset trees keep their wires. The cells on those nets are not
# marked, because the resizer stops on a dont_touch load (RSZ-3006); a new size given to one of them is
# taken back after the repair instead.
set held_nets {}
set queue {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B} && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $held_nets [$net getName]]} continue
  dict set held_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![regexp {__(buf|clkbuf|inv|clkinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} [[$driver getMaster] getName]]} continue
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
    }
  }
}
set held_insts {}
set released {}
dict for {name net} $held_nets {
  foreach iterm [$net getITerms] { dict set held_insts [[$iterm getInst] getName] [$iterm getInst] }
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend released $net
  }
}
puts "eco: [dict size $held_nets] reset nets held, [dict size $held_insts] cells on them"

# REPAIR
source flow/eco_wires.tcl
eco_record

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# Removing a buffer merges the global routes of its two nets, which stops on routes read back from the
# routed database (GRT-0703), so rebuffer chains cannot be taken out again as after the tree. Setup
# repair here only sizes, swaps pins and clones, because on the routed database of 8a710b1 it strung
# 14 buf_1 rebuffer cells on one synthesis path and sign-off read that path 0.38 ns worse.
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -skip_buffering
repair_timing -hold -hold_margin 0.05
foreach net $released { $net setDoNotTouch 0 }

set restored 0
foreach name [dict keys $held_insts] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
    incr restored
  }
}
puts "eco: $restored resized cells on reset nets restored"

# Unchanged cells are locked while the new and resized ones are legalised
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set torn [eco_tear_wires]

global_route -end_incremental

set torn_held 0
foreach name $torn {
  if {[dict exists $held_nets $name]} { incr torn_held }
}
puts "eco: wires of [llength $torn] nets torn up, $torn_held of them reset nets"

set file [open $reports/eco_torn_nets.txt w]
puts $file [join [lsort $torn] \n]
close $file

# ROUTE THE CHANGES
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

set round 0
while {[check_antennas -report_file $reports/eco_antenna_$round.rpt] > 0 && $round < 3} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $reports/eco_drc_antenna_$round.rpt -verbose 1
  incr round
}

global_connect
write_db $build/eco.odb
