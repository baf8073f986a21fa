# CORE_CLK TREE
# core_clk's tree is built here from the sinks' placement, and the tree builder does not run on
# it. One trunk runs from the port buffer to the centre of the sinks. The four root gates sit side
# by side at its end, and the ungated branch leaves the same point through one stage in place of a
# gate. Below each gate (or that stage) every branch has the same levels:
#
#   G     buffers beside the gate, each driving one part of the branch
#   L1    buffers two thirds of the way from the centre of their L2 buffers to the trunk end
#   L2    buffers a third of the way from the centre of their leaf buffers to the trunk end
#   leaf  buffers at the centre of their sinks, or beside a macro clock pin
#
# so every sink, macro clock pins included, is the same number of cells from the pin. Groups are
# formed by cutting a set of points in two, again and again, along the longer side of its box.
# A cut is placed where it leaves the parts with equal counts per group, unless a cut elsewhere
# shortens the two parts' boxes (half perimeter) by a fifth or more, which splits off far sinks such
# as the macro clock pins. Every node drives two children or more.
#
# The trim uses the procs plain and sink_arrivals of flow/cts.tcl.
#
# The trim slows early parts with smaller buffers up to the tree's latest arrival, but not past
# 3.25 ns on the placement estimate. Extraction reads a trimmed buffer's slow edge later than the
# estimate (a tree trimmed to 3.392 ns extracted at 3.503 ns), so parts trimmed near the 3.5 ns
# limit end up over it.

set core_tree(leaf_sinks) 20     ;# register sinks per leaf buffer at most
set core_tree(leaf_span) 160.0   ;# um, half perimeter of a leaf's sinks at most
set core_tree(fanout_l2) 4       ;# leaf buffers per L2 buffer
set core_tree(fanout_l1) 4       ;# L2 buffers per L1 buffer
set core_tree(fanout_g) 3        ;# L1 buffers per G buffer
set core_tree(pull) {l2 0.33 l1 0.67 g 1.0} ;# share of the way from the children's centre to the trunk end
set core_tree(buffer) sky130_fd_sc_hd__clkbuf_16
set core_tree(free_stage) sky130_fd_sc_hd__clkbuf_2
set core_tree(sizes) {
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
}
set core_tree(depth) 6           ;# cells from the pin to every sink: port buffer, gate, G, L1, L2, leaf
set core_tree(trim_ceiling) 3.25 ;# ns, latest arrival that the trim may slow a part to

# POINTS
# A point is {x y payload}, in database units
proc ct_box {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}
proc ct_half_perimeter {points} {
  lassign [ct_box $points] x0 y0 x1 y1
  return [expr {($x1 - $x0) + ($y1 - $y0)}]
}
proc ct_centre {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Half perimeters of the first i points for i = 1 .. n, in one pass
proc ct_prefix_spans {points} {
  set spans {}
  lassign [lindex $points 0] x0 y0
  set x1 $x0
  set y1 $y0
  foreach point $points {
    lassign $point x y
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
    lappend spans [expr {($x1 - $x0) + ($y1 - $y0)}]
  }
  return $spans
}

# Cuts points into k groups of two points or more
proc ct_split {points k} {
  set n [llength $points]
  if {$k <= 1} { return [list $points] }
  if {$n < 2 * $k} { error "core tree: $n points cannot form $k groups of two" }
  set best {}
  foreach axis {0 1} {
    set sorted [lsort -integer -index $axis $points]
    set prefix [ct_prefix_spans $sorted]
    set suffix [lreverse [ct_prefix_spans [lreverse $sorted]]]
    # The balanced cut: the longer side, at equal counts per group
    set k1 [expr {$k / 2}]
    set i_balanced [expr {int(round(double($n) * $k1 / $k))}]
    set i_balanced [expr {min(max($i_balanced, 2 * $k1), $n - 2 * ($k - $k1))}]
    set balanced_cost [expr {[lindex $prefix [expr {$i_balanced - 1}]] + [lindex $suffix $i_balanced]}]
    lassign [ct_box $points] x0 y0 x1 y1
    set longer [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
    for {set i 2} {$i <= $n - 2} {incr i} {
      set k1 [expr {min(max(int(round(double($k) * $i / $n)), 1), $k - 1)}]
      set k2 [expr {$k - $k1}]
      if {$i < 2 * $k1 || $n - $i < 2 * $k2} continue
      set cost [expr {[lindex $prefix [expr {$i - 1}]] + [lindex $suffix $i]}]
      set even [expr {abs(double($i) / $k1 - double($n - $i) / $k2) <= 0.35 * $n / $k}]
      if {$i == $i_balanced && $axis == $longer} {
        set rank 0
      } elseif {$cost <= 0.8 * $balanced_cost} {
        set rank 1
      } else {
        continue
      }
      # Far points first; then the balanced cut on the longer side
      set key [list [expr {$rank == 1 ? $cost : 0.8 * $balanced_cost + 1}] [expr {abs($i - $i_balanced)}]]
      if {$best eq "" || [lindex $key 0] < [lindex $best 0 0] ||
          ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] < [lindex $best 0 1])} {
        set best [list $key $axis $i $k1]
      }
    }
  }
  if {$best eq ""} { error "core tree: no cut for $n points in $k groups" }
  lassign $best key axis i k1
  set sorted [lsort -integer -index $axis $points]
  return [concat [ct_split [lrange $sorted 0 [expr {$i - 1}]] $k1] [ct_split [lrange $sorted $i end] [expr {$k - $k1}]]]
}

# Leaves: halves until a group has at most leaf_sinks sinks within leaf_span
proc ct_leaves {points} {
  global core_tree
  set span [ord::microns_to_dbu $core_tree(leaf_span)]
  if {[llength $points] <= 1 ||
      ([llength $points] <= $core_tree(leaf_sinks) && [ct_half_perimeter $points] <= $span)} {
    return [list $points]
  }
  lassign [ct_box $points] x0 y0 x1 y1
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [ct_leaves [lrange $sorted 0 [expr {$middle - 1}]]] [ct_leaves [lrange $sorted $middle end]]]
}

# NETLIST
proc ct_node {branch level index master x y input} {
  global core_tree core_tree_nodes
  set block [ord::get_db_block]
  set name ctree_${branch}_${level}_$index
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  if {$input ne ""} { [$inst findITerm A] connect $input }
  lappend core_tree_nodes($branch,$level) $name
  return $inst
}
proc ct_output {inst} {
  return [[$inst findITerm X] getNet]
}

# Builds one branch below the net root (a gate's output or the free stage's), at trunk end x y
proc ct_branch {branch root sinks x y} {
  global core_tree core_tree_sinks
  set registers {}
  set macro_pins {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found px py
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins [list $px $py $iterm]
    } else {
      lappend registers [list $px $py $iterm]
    }
    $iterm disconnect
  }

  # Leaf groups, at least eight so that every upper node drives two or more
  set groups [ct_leaves $registers]
  while {[llength $groups] + [llength $macro_pins] < 8} {
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
    set largest [lindex $groups 0]
    if {[llength $largest] < 2} { error "core tree: $branch has too few sinks for eight leaves" }
    set middle [expr {[llength $largest] / 2}]
    lassign [ct_box $largest] x0 y0 x1 y1
    set sorted [lsort -integer -index [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}] $largest]
    set groups [concat [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] [lrange $groups 1 end]]
  }
  foreach pin $macro_pins { lappend groups [list $pin] }

  # Leaf buffers, then the levels above them; each child is a point {x y inst}
  set children {}
  set index 0
  foreach group $groups {
    lassign [ct_centre $group] cx cy
    set leaf [ct_node $branch leaf [incr index] $core_tree(buffer) $cx $cy ""]
    foreach point $group {
      [lindex $point 2] connect [ct_output $leaf]
      lappend core_tree_sinks([$leaf getName]) [lindex $point 2]
    }
    lappend children [list $cx $cy $leaf]
  }
  set n3 [llength $children]
  set n2 [expr {max(4, min($n3 / 2, int(ceil(double($n3) / $core_tree(fanout_l2)))))}]
  set n1 [expr {max(2, min($n2 / 2, int(ceil(double($n2) / $core_tree(fanout_l1)))))}]
  set ng [expr {max(1, min($n1 / 2, int(ceil(double($n1) / $core_tree(fanout_g)))))}]
  foreach {level count} [list l2 $n2 l1 $n1 g $ng] {
    set parents {}
    set index 0
    foreach group [ct_split $children $count] {
      # A node sits between its children's centre and the trunk end, so that a far part's wire
      # is shared out between the levels
      lassign [ct_centre $group] cx cy
      set pull [dict get $core_tree(pull) $level]
      set cx [expr {int($cx + ($x - $cx) * $pull)}]
      set cy [expr {int($cy + ($y - $cy) * $pull)}]
      set node [ct_node $branch $level [incr index] $core_tree(buffer) $cx $cy ""]
      foreach point $group {
        [[lindex $point 2] findITerm A] connect [ct_output $node]
        lappend core_tree_sinks([$node getName]) {*}[ct_subtree_sinks [lindex $point 2]]
      }
      lappend parents [list $cx $cy $node]
    }
    set children $parents
  }
  foreach point $children { [[lindex $point 2] findITerm A] connect $root }
  puts [format "core tree: %s %d sinks (%d macro pins), %d leaf, %d L2, %d L1, %d G buffers" \
    $branch [llength $sinks] [llength $macro_pins] $n3 $n2 $n1 $ng]
}
proc ct_subtree_sinks {inst} {
  global core_tree_sinks
  return $core_tree_sinks([$inst getName])
}

# The buffer beside a clock pin: the one load of its port's net
proc ct_port_buffer {clock} {
  set loads [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms]
  if {[llength $loads] != 1} { error "core tree: $clock has [llength $loads] loads at its port" }
  return [[lindex $loads 0] getInst]
}

# Builds core_clk's tree below its port buffer
proc build_core_tree {} {
  global core_tree core_tree_nodes core_tree_branches
  set block [ord::get_db_block]
  array unset core_tree_nodes
  set port_buffer [ct_port_buffer core_clk]
  set trunk [[$port_buffer findITerm X] getNet]
  $trunk setSigType CLOCK

  # Branches: each root gate on the trunk, and the registers on the trunk itself
  set gates {}
  set free {}
  foreach iterm [$trunk getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
      if {![regexp {u_gate_(\w+)\.} [$inst getName] -> branch]} { error "core tree: unnamed gate [$inst getName]" }
      lappend gates [list $branch $inst]
    } else {
      lappend free $iterm
    }
  }
  if {[llength $gates] != 4} { error "core tree: [llength $gates] root gates on core_clk, not 4" }
  set ::core_tree_gates [lmap entry $gates {[lindex $entry 1] getName}]

  # Trunk end: the centre of all sinks
  set all $free
  foreach entry $gates {
    set gclk [[[lindex $entry 1] findITerm GCLK] getNet]
    lappend all {*}[lmap iterm [$gclk getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  }
  lassign [ct_centre [lmap iterm $all {lrange [$iterm getAvgXY] 1 2}]] x y
  set port [[$port_buffer findITerm X] getAvgXY]
  puts [format "core tree: trunk from (%.1f, %.1f) to (%.1f, %.1f), %.0f um" \
    [ord::dbu_to_microns [lindex $port 1]] [ord::dbu_to_microns [lindex $port 2]] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns [expr {abs([lindex $port 1] - $x) + abs([lindex $port 2] - $y)}]]]

  # Gated branches
  set core_tree_branches {}
  foreach entry $gates {
    lassign $entry branch gate
    $gate setLocation $x $y
    set gclk [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$gclk getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
    ct_branch $branch $gclk $sinks $x $y
    lappend core_tree_branches $branch
  }

  # Ungated branch, through one stage in place of a gate
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $core_tree(free_stage)] ctree_free_stage]
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  set root [odb::dbNet_create $block ctree_free_stage_clk]
  $root setSigType CLOCK
  [$stage findITerm A] connect $trunk
  [$stage findITerm X] connect $root
  ct_branch free $root $free $x $y
  lappend core_tree_branches free
}

# The trunk and the nets that the G buffers drive
proc core_tree_root_nets {} {
  global core_tree_nodes core_tree_branches
  set block [ord::get_db_block]
  set nets [list [[[ct_port_buffer core_clk] findITerm X] getNet]]
  foreach branch $core_tree_branches {
    foreach name $core_tree_nodes($branch,g) { lappend nets [[[$block findInst $name] findITerm X] getNet] }
  }
  return $nets
}

# DEPTH
# Every core_clk sink must be depth cells from the pin; the tree stage stops otherwise
proc check_core_tree_depth {} {
  global core_tree
  set block [ord::get_db_block]
  set port_net [[$block findBTerm core_clk] getNet]
  set depths {}
  set frontier [list [list $port_net 0]]
  set sinks 0
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net depth
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || ([regexp {__s?df} $name] && [[$iterm getMTerm] getName] eq "CLK")} {
          dict incr depths $depth
          incr sinks
          continue
        }
        if {[[$iterm getMTerm] getName] ni {A CLK}} { error "core tree: [$inst getName]/[[$iterm getMTerm] getName] is on core_clk's tree" }
        set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm GCLK]}]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} { error "core tree: [$inst getName] has no output net" }
        lappend next [list [$output getNet] [expr {$depth + 1}]]
      }
    }
    set frontier $next
  }
  puts "core tree: $sinks sinks, cells from the pin: $depths"
  if {[dict keys $depths] ne [list $core_tree(depth)]} {
    error "core tree: sinks at depths [dict keys $depths], all must be $core_tree(depth)"
  }
}

# TRIM
# Branch, L1 and L2 parts whose latest sink is early get a smaller buffer, one size at a time,
# while their latest sink stays below the latest of all. Timed on the placement estimate.
proc ct_key {iterm} {
  return [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc ct_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} { error "core tree: no pin [ct_key $iterm]" }
  return $pin
}
# Earliest and latest rise arrival at the sinks below the named buffers
proc ct_span {names} {
  global core_tree_sinks
  set latest ""
  set earliest ""
  foreach name $names {
    foreach iterm $core_tree_sinks($name) {
      set time [late_rise [ct_pin $iterm]]
      if {$time eq ""} { error "core tree: no rise arrival at [ct_key $iterm]" }
      if {$latest eq "" || $time > $latest} { set latest $time }
      if {$earliest eq "" || $time < $earliest} { set earliest $time }
    }
  }
  return [list $earliest $latest]
}
proc ct_report {label} {
  global core_tree_branches core_tree_nodes
  set all_early ""
  set all_late ""
  foreach branch $core_tree_branches {
    lassign [ct_span $core_tree_nodes($branch,g)] early late
    puts [format "core tree: %s %s earliest %.3f latest %.3f ns" $label $branch $early $late]
    if {$all_early eq "" || $early < $all_early} { set all_early $early }
    if {$all_late eq "" || $late > $all_late} { set all_late $late }
  }
  puts [format "core tree: %s insertion %.3f skew %.3f ns" $label $all_late [expr {$all_late - $all_early}]]
  return $all_late
}
proc ct_smaller {inst} {
  global core_tree
  set sizes $core_tree(sizes)
  set at [lsearch -exact $sizes [[$inst getMaster] getName]]
  if {$at < 0 || $at == [llength $sizes] - 1} { return "" }
  return [lindex $sizes [expr {$at + 1}]]
}
proc ct_swap {name master} {
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
# Arrivals are read from the timer's paths, which a change of cell leaves out of date. A changed
# cell's nets also lose their estimated parasitics, and would be timed without wires.
proc ct_update {} {
  estimate_parasitics -placement
  with_output_to_variable worst { report_worst_slack -max }
}
proc trim_core_tree {margin} {
  global core_tree core_tree_branches core_tree_nodes
  set block [ord::get_db_block]
  ct_update
  set target [expr {min([ct_report before], $core_tree(trim_ceiling))}]

  # Parts: each branch as a whole (the free stage, or its G buffers), then each L1 buffer, then
  # each L2 buffer. All parts of a kind are trimmed together, one size a round, since they share
  # no buffer.
  set branch_parts {}
  foreach branch $core_tree_branches {
    if {$branch eq "free"} {
      lappend branch_parts [list ctree_free_stage $core_tree_nodes(free,g)]
    } else {
      lappend branch_parts [list $core_tree_nodes($branch,g) $core_tree_nodes($branch,g)]
    }
  }
  set l1_parts {}
  foreach branch $core_tree_branches {
    foreach name $core_tree_nodes($branch,l1) { lappend l1_parts [list [list $name] [list $name]] }
  }
  set l2_parts {}
  foreach branch $core_tree_branches {
    foreach name $core_tree_nodes($branch,l2) { lappend l2_parts [list [list $name] [list $name]] }
  }
  set trimmed 0
  foreach parts [list $branch_parts $l1_parts $l2_parts] {
    set open $parts
    for {set round 0} {$round < [llength $core_tree(sizes)] && [llength $open]} {incr round} {
      # Measured before any change of the round, so that the timer updates once
      ct_update
      set early_parts {}
      foreach part $open {
        lassign [ct_span [lindex $part 1]] early late
        if {$late < $target - $margin} { lappend early_parts $part }
      }
      set changed {}
      foreach part $early_parts {
        set resize [lindex $part 0]
        set previous {}
        foreach name $resize {
          set smaller [ct_smaller [$block findInst $name]]
          if {$smaller eq ""} break
          lappend previous $name [[[$block findInst $name] getMaster] getName]
        }
        if {[llength $previous] < 2 * [llength $resize]} continue
        foreach name $resize { ct_swap $name [ct_smaller [$block findInst $name]] }
        lappend changed [list $part $previous]
      }
      set open {}
      set late_parts {}
      ct_update
      foreach entry $changed {
        lassign $entry part previous
        lassign [ct_span [lindex $part 1]] early late
        if {$late > $target} {
          lappend late_parts $previous
        } else {
          incr trimmed [llength [lindex $part 0]]
          lappend open $part
        }
      }
      foreach previous $late_parts {
        foreach {name master} $previous { ct_swap $name $master }
      }
    }
  }
  ct_update
  ct_report after
  puts "core tree: $trimmed buffers made smaller"
}
