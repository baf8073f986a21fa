set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc reset_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc reset_is_buffer {inst} {
  regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} [[$inst getMaster] getName]
}

proc reset_is_async {iterm} {
  expr {[[$iterm getMTerm] getName] in {RESET_B SET_B} && [[[$iterm getInst] getMaster] isSequential]}
}

proc reset_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Loads below a net, through any buffers on it
proc reset_loads {net buffers_name} {
  upvar 1 $buffers_name buffers
  if {[llength [$net getBTerms]]} { error "reset_tree: [$net getName] reaches a port" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[reset_is_buffer $inst]} {
      lappend buffers $inst
      lappend loads {*}[reset_loads [[$inst findITerm X] getNet] buffers]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Recursive bisection into groups of at most size nodes within diameter, each node {pin x y capacitance}
proc reset_split {nodes size diameter} {
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $nodes]
  if {$count == 1 || ($count <= $size && max($width, $height) <= $diameter)} {
    return [list $nodes]
  }

  # Both halves get a share of the nodes in proportion to the groups they will hold
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set cut [expr {min($count - 1, max(1, round(double($count) * ($groups / 2) / $groups)))}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $nodes]
  concat [reset_split [lrange $sorted 0 $cut-1] $size $diameter] \
    [reset_split [lrange $sorted $cut end] $size $diameter]
}

# Nearest point outside every macro and its halo, inside the core
proc reset_spot {x y} {
  global block dbu halo macros
  set clearance [expr {round(($halo + 2.0) * $dbu)}]
  foreach box $macros {
    set left [expr {[$box xMin] - $clearance}]
    set right [expr {[$box xMax] + $clearance}]
    set bottom [expr {[$box yMin] - $clearance}]
    set top [expr {[$box yMax] + $clearance}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  set core [$block getCoreArea]
  set margin [expr {round(5.0 * $dbu)}]
  list [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}] \
    [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
}

proc reset_pin_capacitance {master pin} {
  global pin_capacitance
  if {![info exists pin_capacitance($master/$pin)]} {
    set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
    set pin_capacitance($master/$pin) [expr {1000.0 * [get_property $lib_pin capacitance]}]
  }
  return $pin_capacitance($master/$pin)
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}

# RESET NETS
# A reset net drives the asynchronous pins of more than a few flops. Buffers that timing-driven
# placement put on it are traced back to the root, which must be a synchroniser's bypass gate.
set reset_min_fanout 8
set roots {}
foreach net [$block getNets] {
  set count 0
  foreach iterm [$net getITerms] {
    if {[reset_is_async $iterm]} { incr count }
  }
  if {$count <= $reset_min_fanout} continue
  set root $net
  while {[set driver [reset_driver $root]] ne "NULL" && [reset_is_buffer [$driver getInst]]} {
    set root [[[$driver getInst] findITerm A] getNet]
  }
  if {$root ni $roots} { lappend roots $root }
}

set domains {}
foreach root $roots {
  set driver [reset_driver $root]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
    error "reset_tree: [$root getName] is not driven by a gate"
  }

  # Gates that feed only this reset, up to the flops
  set bypass [list [$driver getInst]]
  set flops {}
  for {set i 0} {$i < [llength $bypass]} {incr i} {
    foreach iterm [[lindex $bypass $i] getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      set source [reset_driver $net]
      if {$source eq "NULL"} continue
      set inst [$source getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend flops $inst
      } elseif {[llength [$net getITerms]] == 2 && $inst ni $bypass} {
        lappend bypass $inst
      }
    }
  }
  if {[llength $flops] != 1 || ![regexp {u_(\w+)_reset\.stage2\y} [[lindex $flops 0] getName] -> domain]} {
    error "reset_tree: driver [[$driver getInst] getName] of [$root getName] is not a bypass after one stage2 flop ([lmap flop $flops {$flop getName}])"
  }
  if {[dict exists $domains $domain]} { error "reset_tree: two reset nets for the $domain domain" }
  set stage2 [lindex $flops 0]
  set stage1 [[reset_driver [[$stage2 findITerm D] getNet]] getInst]
  if {![regexp {\.stage1\y} [$stage1 getName]]} {
    error "reset_tree: [$stage2 getName] is not fed by a stage1 flop"
  }

  # The bypass must see test_mode within a few gates, buffers included
  set reaches_test_mode 0
  set fanin [list [$driver getInst]]
  for {set depth 0} {$depth < 12 && !$reaches_test_mode} {incr depth} {
    set next {}
    foreach inst $fanin {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        if {"test_mode" in [lmap bterm [$net getBTerms] {$bterm getName}]} { set reaches_test_mode 1 }
        set source [reset_driver $net]
        if {$source ne "NULL" && ![[[$source getInst] getMaster] isSequential]} { lappend next [$source getInst] }
      }
    }
    set fanin $next
  }
  if {!$reaches_test_mode} { error "reset_tree: driver [[$driver getInst] getName] of [$root getName] has no test_mode bypass" }

  # The tie cell of stage1 moves with it
  set cells [list $stage1 $stage2 {*}[lreverse $bypass]]
  set tie [[reset_driver [[$stage1 findITerm D] getNet]] getInst]
  if {[string match *conb* [[$tie getMaster] getName]] && [llength [[[$stage1 findITerm D] getNet] getITerms]] == 2} {
    set cells [linsert $cells 0 $tie]
  }

  # Take out buffers left from earlier repair
  set buffers {}
  set loads [reset_loads $root buffers]
  foreach iterm $loads {
    if {[$iterm getNet] ne $root} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  set nets [lmap inst $buffers {[$inst findITerm X] getNet}]
  foreach inst $buffers { odb::dbInst_destroy $inst }
  foreach net $nets { odb::dbNet_destroy $net }

  dict set domains $domain [dict create root $root driver $driver cells $cells loads $loads removed [llength $buffers]]
}

# SYNCHRONISERS AND BYPASS
# Each domain's synchroniser and bypass go side by side in one row at the centroid of its reset
# pins, so that the tree starts at its own centre. Detailed placement legalises them later.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set core [$block getCoreArea]
dict for {domain info} $domains {
  set async {}
  foreach iterm [dict get $info loads] {
    if {[reset_is_async $iterm]} { lappend async [reset_center [$iterm getInst]] }
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap point $async {lindex $point 0}]] / double([llength $async]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $async {lindex $point 1}]] / double([llength $async]))}]
  lassign [reset_spot $x $y] x y
  dict set domains $domain center [list $x $y]

  set width [tcl::mathop::+ {*}[lmap inst [dict get $info cells] {expr {[[$inst getMaster] getWidth] + 2 * $site_width}}]]
  set x [expr {[$core xMin] + ($x - $width / 2 - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  foreach inst [dict get $info cells] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
  }
}

# BUFFER TREES
# Leaves gather nearby reset pins, and each level above gathers the buffers below it until one
# buffer remains beside the driver, so every branch of a domain has the same depth. Each buffer
# sits at the centroid of its loads and is sized for their pin and estimated wire load.
set reset_leaf_size 14
set reset_leaf_diameter 80.0
set reset_branch_size 8
set reset_buffers {
  sky130_fd_sc_hd__buf_4 60.0
  sky130_fd_sc_hd__buf_8 120.0
  sky130_fd_sc_hd__buf_12 180.0
  sky130_fd_sc_hd__buf_16 inf
}
set wire_capacitance [expr {1e9 * [est::wire_signal_capacitance [sta::cmd_scene]]}]   ;# fF/um
set tree_nets {}

dict for {domain info} $domains {
  set nodes {}
  foreach iterm [dict get $info loads] {
    set inst [$iterm getInst]
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    lappend nodes [list $pin {*}[reset_center $inst] [reset_pin_capacitance [[$inst getMaster] getName] [[$iterm getMTerm] getName]]]
  }
  lappend tree_nets [sta::find_net [[dict get $info root] getName]]

  set level 1
  set sizes {}
  while {$level == 1 || [llength $nodes] > 1} {
    if {$level == 1} {
      set groups [reset_split $nodes $reset_leaf_size [expr {$reset_leaf_diameter * $dbu}]]
    } else {
      set groups [reset_split $nodes $reset_branch_size inf]
    }
    set nodes {}
    set index 0
    set count {}
    foreach group $groups {
      incr index
      set pins [lmap node $group {lindex $node 0}]
      set xs [lmap node $group {lindex $node 1}]
      set ys [lmap node $group {lindex $node 2}]
      set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
      set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
      lassign [reset_spot [expr {round($x)}] [expr {round($y)}]] x y

      # Wire from a Steiner estimate over the group's box
      set width [expr {([tcl::mathfunc::max {*}$xs $x] - [tcl::mathfunc::min {*}$xs $x]) / double($dbu)}]
      set height [expr {([tcl::mathfunc::max {*}$ys $y] - [tcl::mathfunc::min {*}$ys $y]) / double($dbu)}]
      set wire [expr {max($width + $height, 0.7 * sqrt([llength $pins] * $width * $height))}]
      set load [expr {$wire * $wire_capacitance + [tcl::mathop::+ {*}[lmap node $group {lindex $node 3}]]}]
      foreach {cell limit} $reset_buffers {
        if {$load <= $limit} break
      }

      set name reset_${domain}_l${level}_$index
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net]

      # insert_buffer appends a serial number to the names it is given
      set inst [sta::sta_to_db_inst $buffer]
      $inst rename $name
      [[$inst findITerm X] getNet] rename ${name}_net
      lappend tree_nets [get_nets -of_objects [get_pins $name/X]]
      lappend nodes [list [get_pins $name/A] $x $y [reset_pin_capacitance $cell A]]
      dict incr count [string map {sky130_fd_sc_hd__ {}} $cell]
    }
    lappend sizes [list [llength $groups] $count]
    incr level
  }
  dict set domains $domain sizes $sizes
}

# Repair keeps the trees as built. The mark is kept in the database, so a later repair that must
# resize or rebuffer a tree needs unset_dont_touch on its nets first.
set_dont_touch $tree_nets

# SUMMARY
dict for {domain info} $domains {
  set async 0
  foreach iterm [dict get $info loads] {
    if {[reset_is_async $iterm]} { incr async }
  }
  lassign [dict get $info center] x y
  puts [format "reset_tree: %s %d reset pins (%d loads) from %s, %d levels, %d old buffers removed, root at (%.1f, %.1f)" \
    $domain $async [llength [dict get $info loads]] [[dict get $info root] getName] [llength [dict get $info sizes]] \
    [dict get $info removed] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set level 0
  foreach entry [dict get $info sizes] {
    lassign $entry buffers count
    puts [format "reset_tree:   level %d  %4d buffers  %s" [incr level] $buffers $count]
  }
}
