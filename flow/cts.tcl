source flow/settings.tcl
source flow/corners.tcl
source flow/dead_cells.tcl
source flow/core_clock_tree.tcl
load_corners $build/placed.odb func
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports {scan_en test_mode}]
set_placement_padding -masters $padded_masters -left 1 -right 1

# CLOCK PORT BUFFERS
# A strong buffer beside each clock pin takes the port's load, so that the outside driver sees one
# input and the wire to the first tree buffer is not driven from outside. It is a plain buffer,
# because the tree builder leaves a net that a clock buffer drives without a tree.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 15.0]
proc beside_pin {bterm} {
  global core inset
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  return [list $x $y]
}
set buffered {}
foreach clock {core_clk daca_clk dacb_clk obs_clk ring_clk} {
  set port [$block findBTerm $clock]
  set location [beside_pin $port]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net $clock -buffer_name ${clock}_port_buffer -net_name ${clock}_buffered \
    -location [lmap value $location {ord::dbu_to_microns $value}]
  set loads [[$port getNet] getITerms]
  if {[llength $loads] != 1} { error "$clock has [llength $loads] loads after its port buffer" }
  dict set buffered [[[[lindex $loads 0] getInst] findITerm X] getNet] $clock
}

# ROOT GATES
# Each root clock gate of daca_clk, dacb_clk and obs_clk is moved next to its clock pin before the
# tree is built, so that a stopped clock idles its whole branch and the gated branches share only
# the pin's stub. core_clk's gates sit at the end of its trunk (flow/core_clock_tree.tcl).
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $buffered $net]} { error "root gate [$inst getName] is not on a clock port buffer" }
  set clock [dict get $buffered $net]
  if {$clock eq "core_clk"} continue
  lassign [beside_pin [$block findBTerm $clock]] x y
  $inst setLocation $x $y
  puts "cts: root gate [$inst getName] moved to ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) beside $clock"

  # The gate's output drives the wire to its branch through a strong buffer, which the tree
  # builder does not add on a root wire
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [[[$inst findITerm GCLK] getNet] getName] \
    -buffer_name [$inst getName]_buffer -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
build_core_tree
detailed_placement

# CLOCK TREES
# The other four clocks, with the non-default rule on the trunks. The builder is given their
# port buffers' nets and the nets after their gate buffers, and so leaves core_clk alone.
set builder_clocks {daca_clk dacb_clk obs_clk ring_clk}
set builder_nets {}
foreach clock $builder_clocks {
  set net [[[ct_port_buffer $clock] findITerm X] getNet]
  lappend builder_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    set loads [[[$inst findITerm GCLK] getNet] getITerms]
    set loads [lmap load $loads {expr {[$load getIoType] eq "INPUT" ? $load : [continue]}}]
    if {[llength $loads] != 1} { error "root gate [$inst getName] drives [llength $loads] loads, not its buffer alone" }
    lappend builder_nets [[[[[lindex $loads 0] getInst] findITerm X] getNet] getName]
  }
}
puts "cts: tree builder nets $builder_nets"

# Given its nets by name, the builder moves the buffer that drives each of them to the centre of
# its sinks, so the port buffers, root gates and gate buffers of these clocks are held in place.
set held {}
foreach name $builder_nets {
  set driver [[[$block findNet $name] getFirstOutput] getInst]
  foreach inst [list $driver {*}[lmap iterm [[[$driver findITerm A] getNet] getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? [$iterm getInst] : [continue]}}]] {
    if {[dict exists $held [$inst getName]]} continue
    dict set held [$inst getName] [$inst getLocation]
    $inst setPlacementStatus FIRM
  }
}
clock_tree_synthesis -clk_nets $builder_nets -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
  -balance_levels -apply_ndr root_only -repair_clock_nets
dict for {name location} $held {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne $location} { error "cts: the tree builder moved $name" }
  $inst setPlacementStatus PLACED
}

# core_clk's trunk and the nets of its G buffers take the builder's non-default rule (it makes
# one for each of its root nets, all alike)
set rules [$block getNonDefaultRules]
if {[llength $rules] == 0} { error "cts: no non-default rule after the tree builder" }
set ndr_nets [core_tree_root_nets]
foreach net $ndr_nets { $net setNonDefaultRule [lindex $rules 0] }
puts "cts: non-default rule [[lindex $rules 0] getName] on [llength $ndr_nets] core_clk nets"

# DELAY BUFFERS
# The builder's delay chains are timed before the leaf passes below and overshot by up to 1.1 ns
# on core_clk. They are taken out, and the branches are balanced once the tree is complete.
set chains 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr chains
}
puts "cts: $chains delay buffers removed"

# ROOT GATES ON THE PORT BUFFER
# The builder buffers the net from each port buffer to its root gates as a tree of its own, two
# stages for gates that sit beside the port buffer. Each gate goes back onto the port buffer's net
# and the stages that are left without loads are removed.
proc dummy_load {inst} {
  set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
  return [expr {[regexp {clkbuf|clkinv} [[$inst getMaster] getName]] && [[$inst findITerm $output] getNet] eq "NULL"}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}
proc tree_buffer {inst} {
  return [regexp {^(clkbuf|delaybuf)_} [$inst getName]]
}
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  while {[set driver [driver_of $net]] ne "" && [tree_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect $net
  }
}
set removed 0
while 1 {
  set idle {}
  foreach inst [$block getInsts] {
    if {![tree_buffer $inst]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? [$iterm getInst] : [continue]}}]
    if {[llength [lmap load $loads {expr {[dummy_load $load] ? [continue] : $load}}]]} continue
    lappend idle [list [$inst getName] [$net getName] [lmap load $loads {$load getName}]]
  }
  if {[llength $idle] == 0} break
  foreach entry $idle {
    lassign $entry name net_name dummies
    foreach dummy $dummies { odb::dbInst_destroy [$block findInst $dummy] }
    odb::dbNet_destroy [$block findNet $net_name]
    odb::dbInst_destroy [$block findInst $name]
    incr removed
  }
}
puts "cts: $removed tree buffers between port buffers and root gates removed"

# LEAF LEVELS
# Where sinks are sparse the builder hangs registers on an upper net of the H-tree, beside the
# buffers of the next level, so they see one or two stages fewer than the rest of their branch.
# Those registers get the missing stages, at the centre of their sinks, which takes about 0.4 ns
# out of the skew inside each gated branch.
proc tree_level {inst} {
  set depth 0
  while {[regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
    incr depth
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set inst $driver
  }
  return [list [$inst getName] $depth]
}
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [dummy_load [$iterm getInst]]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return {} }
    if {[regexp {clkbuf|sdlclkp} [$master getName]]} continue
    lappend sinks $iterm
  }
  return $sinks
}
proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
proc add_stage {net sinks name} {
  global block
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set stage [odb::dbInst_create $block $master $name]
  $stage setLocation {*}[centroid $sinks]
  $stage setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block clknet_$name]
  $leaf setSigType CLOCK
  [$stage findITerm A] connect $net
  [$stage findITerm X] connect $leaf
  foreach sink $sinks {
    $sink disconnect
    $sink connect $leaf
  }
  return $leaf
}

set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [register_sinks $net]] == 0} continue
  lassign [tree_level $inst] root depth
  lappend leaves [list $net $root $depth]
  if {![info exists deepest($root)] || $depth > $deepest($root)} { set deepest($root) $depth }
}
set added 0
foreach leaf $leaves {
  lassign $leaf net root depth
  for {} {$depth < $deepest($root)} {incr depth} {
    set net [add_stage $net [register_sinks $net] clkbuf_level_[incr added]]
  }
}
puts "cts: $added stages added under shallow registers"

# LEAF SPLITTING
# The builder lets a leaf buffer drive sinks spread over up to 700 um where they are sparse, and such
# leaves came out at 350 ps of slew at tt once extracted, against 150 ps. A leaf whose sinks and
# driver span more than leaf_span um of half perimeter is split in halves across its longer side
# until each part fits. Each part gets the leaf buffer or a copy of it on the same input net, at
# the centre of its sinks, so the depth of the tree is kept.
set leaf_span [ord::microns_to_dbu 100.0]
proc centre {iterm} {
  return [centroid [list $iterm]]
}
proc span {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}
proc halve {sinks anchor} {
  global leaf_span
  set points [concat [list $anchor] [lmap sink $sinks {centre $sink}]]
  lassign [span $points] width height
  if {$width + $height <= $leaf_span || [llength $sinks] < 2} { return [list $sinks] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [centre $a] $axis] - [lindex [centre $b] $axis]}
  }} $axis] $sinks]
  set middle [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$middle - 1}]]
  set high [lrange $sorted $middle end]
  set parts {}
  foreach half [list $low $high] {
    set points [lmap sink $half {centre $sink}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    lappend parts {*}[halve $half [list $x $y]]
  }
  return $parts
}

set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} continue
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [dummy_load [$iterm getInst]]} continue
    if {[string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} { set sinks {}; break }
    lappend sinks $iterm
  }
  if {[llength $sinks] < 2} continue
  set parts [halve $sinks [centre $output]]
  if {[llength $parts] < 2} continue
  set input [[$inst findITerm A] getNet]
  set index 0
  foreach part $parts {
    set points [lmap sink $part {centre $sink}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    if {$part eq [lindex $parts 0]} {
      $inst setLocation $x $y
      continue
    }
    set name [$inst getName]_split_[incr index]
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block clknet_$name]
    $leaf setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $leaf
    foreach sink $part {
      $sink disconnect
      $sink connect $leaf
    }
    incr split
  }
}
puts "cts: $split leaf buffers added by splitting"
detailed_placement

# BRANCH BALANCING
# Each fork of the trunks (the first net below a port buffer or a root gate that branches) has its
# branches aligned on the latest sink by a chain of clkbuf_16 at the branch's input, timed on the
# placement estimate. Aligning the latest sinks keeps the insertion delay of the slowest branch and
# leaves the widest branch's own spread as the skew. A stage is added only for 70% of its delay or
# more, so that no branch ends far behind the slowest.
proc late_rise {pin} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\s(\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  return $latest
}
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc sink_arrivals {} {
  with_output_to_variable worst { report_worst_slack -max }
  set pins [all_registers -clock_pins]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {clk0 clk1} { lappend pins [get_pins "[$inst getName]/$name"] }
  }
  set arrivals {}
  foreach pin $pins {
    set time [late_rise $pin]
    if {$time ne ""} { dict set arrivals [plain [get_full_name $pin]] $time }
  }
  return $arrivals
}
proc branch_latest {iterm arrivals} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {clkbuf|__buf_|sdlclkp|clkinv} [$master getName]]} {
    set key [plain "[$inst getName]/[[$iterm getMTerm] getName]"]
    return [expr {[dict exists $arrivals $key] ? [dict get $arrivals $key] : ""}]
  }
  if {[dummy_load $inst]} { return "" }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL"} { return "" }
  set latest ""
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} continue
    set time [branch_latest $load $arrivals]
    if {$time ne "" && ($latest eq "" || $time > $latest)} { set latest $time }
  }
  return $latest
}
proc balance_fork {net step arrivals} {
  global block
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [dummy_load [$iterm getInst]]} continue
    set latest [branch_latest $iterm $arrivals]
    if {$latest ne ""} { lappend branches [list $iterm $latest] }
  }
  if {[llength $branches] < 2} return
  set target [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 1}]]
  foreach branch $branches {
    lassign $branch iterm latest
    set stages [expr {int(($target - $latest) / $step + 0.3)}]
    puts [format "cts: fork %s branch %s/%s latest %.3f ns, %d stages" [$net getName] \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $latest $stages]
    if {$stages == 0} continue
    lassign [$iterm getAvgXY] found x y
    set driver $net
    for {set index 0} {$index < $stages} {incr index} {
      set name clkbuf_balance_[incr ::balance_stages]
      set stage [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      set output [odb::dbNet_create $block clknet_$name]
      $output setSigType CLOCK
      [$stage findITerm A] connect $driver
      [$stage findITerm X] connect $output
      set driver $output
    }
    $iterm disconnect
    $iterm connect $driver
  }
}

# A fork may lie below a repeater that repair put on the trunk
proc fork_below {net} {
  while 1 {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" && ![dummy_load [$iterm getInst]] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![regexp {__(clk)?buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} { return $net }
    set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  }
}

# Gate forks first, since the port forks see the gated branches through them
set gate_forks {}
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]] || [$inst getName] in $core_tree_gates} continue
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load getIoType] eq "INPUT"} { lappend gate_forks [fork_below [[[$load getInst] getFirstOutput] getNet]] }
  }
}
set port_forks {}
foreach clock $builder_clocks {
  set loads [lmap iterm [[[$block findBTerm $clock] getNet] getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  lappend port_forks [fork_below [[[[lindex $loads 0] getInst] getFirstOutput] getNet]]
}
set balance_stages 0
set balance_step 0.22
read_built_sdc func
foreach forks [list $gate_forks $port_forks] {
  estimate_parasitics -placement
  set arrivals [sink_arrivals]
  foreach net $forks { balance_fork $net $balance_step $arrivals }
}
puts "cts: $balance_stages balancing stages added"
detailed_placement

# CORE_CLK TRIM AND DEPTH
trim_core_tree 0.05
detailed_placement
check_core_tree_depth

# TIMING ON BUILT TREES
read_built_sdc func
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# REPAIR AT SS AND FF
# Setup is repaired to a margin, because global route reads the datapath about 1 ns slower than
# the placement estimate after the tree, and repair at global route runs too long to close it there
repair_design -slew_margin 15 -cap_margin 15
repair_setup 0.7
repair_hold 0.05
remove_dead_buffers
detailed_placement
optimize_mirroring
check_placement -verbose

report_worst_slack -max
report_worst_slack -min

# NAMES
# A net that shares its name with an instance cannot be written to Verilog or SPEF
set clashes [lmap net [$block getNets] {expr {[$block findInst [$net getName]] ne "NULL" ? [$net getName] : [continue]}}]
if {[llength $clashes]} { error "[llength $clashes] nets share a name with an instance: [lrange $clashes 0 4]" }

check_core_tree_depth
global_connect
write_db $build/cts.odb
