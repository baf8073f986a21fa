source flow/settings.tcl
load_design $build/global.odb func
unset_case_analysis [get_ports {scan_en test_mode}]

# RESET TREES
# Built ahead of stitching, so that the chains follow the synchronisers to their new places
source flow/reset_tree.tcl

set block [ord::get_db_block]

# CLOCK OF EACH SCAN FLOP
# The clock is traced from the flop's clock pin back through clock gates and buffers to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master] || [string match *dlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} { error "scan flop [$inst getName] has no clock traced to a port" }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend domains $clock [list $inst $x $y]
}
dict for {clock flops} $domains { puts "scan: $clock has [llength $flops] flops" }

# CHAIN ORDER
# A chain walks down the left half of its stripe and back up the right half, row band by row
# band, so that it starts and ends near the top edge where the scan ports are.
set band_height 20.0
proc walk {flops direction} {
  global band_height
  set order {}
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {int([lindex $flop 2] / $band_height)}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$direction eq "down"} { set keys [lreverse $keys] }
  set forward 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if {!$forward} { set row [lreverse $row] }
    set forward [expr {!$forward}]
    lappend order {*}$row
  }
  return $order
}

proc chain_order {flops} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  return [concat [walk [lrange $flops 0 [expr {$half - 1}]] down] [walk [lrange $flops $half end] up]]
}

set chains {}
set core_flops [lsort -real -index 1 [dict get $domains core_clk]]
set core_chains 8
set total [llength $core_flops]
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {$index * $total / $core_chains}]
  set last [expr {($index + 1) * $total / $core_chains - 1}]
  lappend chains [chain_order [lrange $core_flops $first $last]]
}
foreach clock {daca_clk dacb_clk obs_clk ring_clk} {
  if {![dict exists $domains $clock]} { error "no scan flops on $clock" }
  lappend chains [chain_order [dict get $domains $clock]]
}
if {[dict size $domains] != 5} { error "scan flops on [dict keys $domains], expected five clocks" }

# CHAIN ENDS
# A chain ends on the last flop in its order that has an asynchronous reset and is not a
# synchroniser's first stage. scan_out is then known after reset, even where the flops around it
# sit behind a clock gate that stays closed, and no first stage reaches a port.
proc first_stage {flop} { regexp {\.stage1[\[$]} [[lindex $flop 0] getName] }
proc has_reset {flop} { regexp {__sdf[rs]} [[[lindex $flop 0] getMaster] getName] }
proc can_end {flop} { expr {![first_stage $flop] && [has_reset $flop]} }
proc candidates {chain} {
  set count 0
  foreach flop $chain { incr count [can_end $flop] }
  return $count
}

# A core chain of datapath flops alone borrows the nearest flop that can end it from another core chain
for {set index 0} {$index < $core_chains} {incr index} {
  if {[candidates [lindex $chains $index]] > 0} continue
  set last [lindex $chains $index end]
  set best ""
  for {set other 0} {$other < $core_chains} {incr other} {
    if {$other == $index || [candidates [lindex $chains $other]] < 2} continue
    set position 0
    foreach flop [lindex $chains $other] {
      if {[can_end $flop]} {
        set distance [expr {abs([lindex $flop 1] - [lindex $last 1]) + abs([lindex $flop 2] - [lindex $last 2])}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $other $position] }
      }
      incr position
    }
  }
  if {$best eq ""} { error "no flop can end core chain $index" }
  lassign $best distance other position
  set flop [lindex $chains $other $position]
  lset chains $other [lreplace [lindex $chains $other] $position $position]
  lset chains $index [concat [lindex $chains $index] [list $flop]]
  puts "scan: chain $index ends on [[lindex $flop 0] getName] from chain $other, [format %.0f $distance] um away"
}

set fixed {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  while {$end >= 0 && ![can_end [lindex $chain $end]]} { incr end -1 }
  if {$end < 0} { error "chain without a flop that can end it" }
  set chain [concat [lrange $chain 0 [expr {$end - 1}]] [lrange $chain [expr {$end + 1}] end] [list [lindex $chain $end]]]
  lappend fixed $chain
}
set chains $fixed

# STITCHING
set top_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    if {[[$pin getBBox] yMax] == [[$block getDieArea] yMax]} {
      lappend top_pins [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
    }
  }
}

set met2 [[ord::get_db_tech] findLayer met2]
set pitch [$met2 getPitchX]
set offset [$met2 getOffsetX]
proc free_track {x} {
  global top_pins pitch offset block
  set x [expr {(int($x) - $offset) / $pitch * $pitch + $offset}]
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$x + $step * $pitch}] [expr {$x - $step * $pitch}]] {
      if {$candidate < [[$block getCoreArea] xMin] || $candidate > [[$block getCoreArea] xMax]} continue
      set clear 1
      foreach used $top_pins {
        if {abs($used - $candidate) < 3 * $pitch} { set clear 0; break }
      }
      if {$clear} {
        lappend top_pins $candidate
        return $candidate
      }
    }
  }
  error "no free met2 track on the top edge near $x"
}

proc move_pin {name x} {
  global block
  set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
  place_pin -pin_name $name -layer met2 -pin_size {0.28 1.0} -force_to_die_boundary \
    -location [list [ord::dbu_to_microns [free_track $x]] $die_top]
}

set index 0
foreach chain $chains {
  set scan_in_name "scan_in\[$index\]"
  set scan_out_name "scan_out\[$index\]"
  set scan_in [$block findBTerm $scan_in_name]
  set scan_out [$block findBTerm $scan_out_name]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan ports for chain $index" }

  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach flop $chain {
    set inst [lindex $flop 0]
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The RTL ties scan_out low; its tie cell goes once the port takes the chain's last flop
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $previous

  move_pin $scan_in_name [ord::microns_to_dbu [lindex $chain 0 1]]
  move_pin $scan_out_name [ord::microns_to_dbu [lindex $chain end 1]]
  puts "scan: chain $index has [llength $chain] flops, from [[lindex $chain 0 0] getName] to [[lindex $chain end 0] getName]"
  incr index
}

# CHAIN LIST
# One line for each flop, in shift order, for the shift simulation
set file [open $reports/scan_chains.txt w]
set index 0
foreach chain $chains {
  foreach flop $chain { puts $file "$index [[lindex $flop 0] getName]" }
  incr index
}
close $file

write_db $build/stitched.odb
