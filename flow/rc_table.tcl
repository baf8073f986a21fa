source flow/settings.tcl
load_design $::env(GLOBAL_ROUTE_ODB) func
if {[info exists ::env(RC)]} { source $::env(RC) }
set count [expr {[info exists ::env(NETS)] ? $::env(NETS) : 20}]

# Total C of each net and the sum of its resistors, in the SPEF's own units
proc spef_totals {path} {
  set names {}
  set totals {}
  set section ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    switch -glob -- $line {
      {\*R_UNIT*} { set r_unit [expr {[lindex $line 1] * ([lindex $line 2] eq "KOHM" ? 1000.0 : 1.0)}] }
      {\*C_UNIT*} { set c_unit [expr {[lindex $line 1] * ([lindex $line 2] eq "FF" ? 1e-3 : 1.0)}] }
      {\*NAME_MAP} { set section map }
      {\*D_NET *} {
        set net [lindex $line 1]
        if {[dict exists $names $net]} { set net [dict get $names $net] }
        set net [string map {\\ {}} $net]
        dict set totals $net [list [expr {[lindex $line 2] * $c_unit}] 0.0]
        set section ""
      }
      {\*RES} { set section res }
      {\*END} { set section "" }
      default {
        if {$section eq "map" && [string match "\\**" $line]} {
          dict set names [lindex $line 0] [lindex $line 1]
        } elseif {$section eq "res" && [llength $line] == 4} {
          dict update totals $net entry { lset entry 1 [expr {[lindex $entry 1] + [lindex $line 3] * $r_unit}] }
        }
      }
    }
  }
  close $file
  return $totals
}

# EXTRACTED
set extracted [spef_totals $::env(SPEF)]
set ranked [lsort -real -decreasing -index 1 [lmap {net values} $extracted { list $net [lindex $values 0] }]]
set worst [lmap entry [lrange $ranked 0 [expr {$count - 1}]] { lindex $entry 0 }]

# ROUTED LENGTH BY LAYER
# The routed database is read beside the global route one, for its wires only
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(ROUTED_ODB)
set routed_block [[$routed_db getChip] getBlock]
foreach db_net [$routed_block getNets] {
  dict set routed_nets [string map {\\ {}} [$db_net getName]] $db_net
}
foreach net $worst {
  set lengths [dict create]
  set wire [[dict get $routed_nets $net] getWire]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set from [odb::dbWirePath_point_get $path]
    while {[$paths getNextShape $shape]} {
      set to [odb::dbWirePathShape_point_get $shape]
      if {![[odb::dbWirePathShape_shape_get $shape] isVia]} {
        set layer [[odb::dbWirePathShape_layer_get $shape] getName]
        set step [expr {abs([$to getX] - [$from getX]) + abs([$to getY] - [$from getY])}]
        dict incr lengths $layer $step
      }
      set from $to
    }
  }
  set scale [$routed_block getDbUnitsPerMicron]
  dict set routed $net [dict map {layer step} $lengths { expr {$step / double($scale)} }]
}

# ESTIMATES
estimate_parasitics -placement -spef_file $build/rc_table_placement.spef
estimate_parasitics -global_routing -spef_file $build/rc_table_global_route.spef
set placement [spef_totals $build/rc_table_placement.spef]
set global_route [spef_totals $build/rc_table_global_route.spef]

# TABLE
set format "%-44s %7s %-36s %8s %8s %8s %8s %8s %8s"
puts [format $format net um layers "C place" "C groute" "C ext" "R place" "R groute" "R ext"]
puts [format $format "" "" "" fF fF fF ohm ohm ohm]
foreach net $worst {
  set layers [lsort [dict keys [dict get $routed $net]]]
  set length [tcl::mathop::+ {*}[dict values [dict get $routed $net]]]
  set row [list $net [format %.0f $length] [join [lmap layer $layers { format "%s:%.0f" $layer [dict get $routed $net $layer] }] " "]]
  foreach index {0 1} unit {1e3 1.0} {
    foreach source [list $placement $global_route $extracted] {
      lappend row [expr {[dict exists $source $net] ? [format %.1f [expr {[lindex [dict get $source $net] $index] * $unit}]] : "-"}]
    }
  }
  puts [format $format {*}$row]
}
