proc fail {text} {
  puts "readback: FAIL $text"
  exit 1
}

proc require {args} {
  foreach file $args {
    if {![file readable $file] || [file size $file] == 0} { fail "missing $file" }
  }
}

# Port bits of the netlist's top module, from its declarations ahead of the first wire
proc netlist_ports {netlist} {
  set ports {}
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(wire|sky130_)} $line]} break
    if {![regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} continue
    if {$high eq ""} {
      lappend ports $name
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} { lappend ports "$name\[$bit\]" }
    }
  }
  close $file
  return $ports
}

# Cell and SRAM Liberty of one corner, then the netlist linked on them
proc read_netlist {netlist corner} {
  global pdk sram_lib
  set conditions [dict get {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} $corner]
  require $netlist $sram_lib
  read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$conditions.lib
  read_liberty $sram_lib
  read_verilog $netlist
  if {![link_design heuchera_dpd]} { fail "$netlist does not link" }

  # Fill and tap cells have no timing view and are linked as black boxes. Any other master must
  # have one.
  set masters {}
  foreach cell [get_cells *] { dict set masters [get_property $cell ref_name] 1 }
  foreach master [dict keys $masters] {
    if {[llength [get_lib_cells -quiet */$master]] > 0} continue
    if {[string match sky130_fd_sc_hd__fill_* $master] || $master eq "sky130_fd_sc_hd__tapvpwrvgnd_1"} continue
    fail "$master in $netlist has no Liberty view"
  }
  return $conditions
}

proc slack {side} {
  return [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}

if {[catch {
  source flow/settings.tcl
  set check $::env(READBACK)
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]

  switch $check {
    liberty {
      # TIMING MODEL
      # Its pins are the netlist's ports, VDD and VSS are supply pins, and every clock has its tree
      set liberty $::env(LIBERTY)
      require $liberty $::env(NETLIST)
      set ports [netlist_ports $::env(NETLIST)]
      read_liberty $liberty
      set library heuchera_dpd_$corner
      set cell [get_lib_cells -quiet $library/heuchera_dpd]
      if {[llength $cell] != 1} { fail "no cell heuchera_dpd in library $library" }
      set missing {}
      foreach port $ports {
        if {[llength [get_lib_pins -quiet $library/heuchera_dpd/$port]] != 1} { lappend missing $port }
      }
      if {[llength $missing] > 0} { fail "[llength $missing] ports missing: [lrange $missing 0 4]" }
      foreach supply {VDD VSS} {
        if {[llength [get_lib_pins -quiet $library/heuchera_dpd/$supply]] > 0} { fail "$supply is a signal pin" }
      }
      set roles {}
      foreach arcs [$cell timing_arc_sets] { dict incr roles [$arcs role] }
      foreach role {setup hold {Reg Clk to Q} {min clock tree path} {max clock tree path}} {
        if {![dict exists $roles $role]} { fail "no $role arcs" }
      }
      foreach role {{min clock tree path} {max clock tree path}} {
        if {[dict get $roles $role] != 5} { fail "[dict get $roles $role] $role arcs for 5 clocks" }
      }
      puts "readback: PASS sta: library $library, cell heuchera_dpd, [llength $ports] signal pins as the netlist, VDD and VSS supply pins, arcs: [dict get $roles setup] setup, [dict get $roles hold] hold, [dict get $roles {Reg Clk to Q}] clock to output, insertion on 5 clocks"
    }
    netlist {
      # NETLIST
      set netlist $::env(NETLIST)
      set conditions [read_netlist $netlist $corner]
      set cells [llength [get_cells *]]
      set ports [llength [get_ports *]]
      set macros [llength [get_cells -quiet -filter "ref_name == $sram_master" *]]
      puts "readback: PASS sta: links on the $conditions cells and the SRAM view, $cells instances ($macros SRAM macros, fill and tap cells without timing), $ports ports"
    }
    constraints {
      # MODE CONSTRAINTS
      # Every clock defined, and no endpoint left unconstrained
      set sdc_file $::env(SDC)
      require $sdc_file
      set conditions [read_netlist $::env(NETLIST) $corner]
      read_sdc $sdc_file
      set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
      if {$clocks ne [lsort {core_clk daca_clk dacb_clk obs_clk ring_clk}]} { fail "clocks $clocks" }

      # check_setup also lists endpoints that only a set_max_delay from an unclocked port bounds, such
      # as the ring's status synchronisers fed from por_n in scan shift. Those have a setup slack.
      with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
      set unconstrained {}
      set bounded 0
      foreach line [split $report \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set endpoint [get_pins -quiet $name]
        if {[llength $endpoint] == 0} { set endpoint [get_ports $name] }
        set slack [get_property $endpoint slack_max]
        if {[string is double -strict $slack]} {
          incr bounded
        } else {
          lappend unconstrained $name
        }
      }
      if {[llength $unconstrained] > 0} {
        fail "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 4]"
      }
      puts "readback: PASS sta: on the netlist at $conditions without parasitics, 5 clocks, no unconstrained endpoint ($bounded bounded by set_max_delay alone)"
    }
    parasitics {
      # PARASITICS
      # A driver without parasitics fails when its net has a load. Drivers of no load, such as the
      # clock trees' dummy loads and spare tie cell outputs, need none.
      set spef $::env(SPEF)
      require $spef $::env(SDC)
      set conditions [read_netlist $::env(NETLIST) $corner]
      read_sdc $::env(SDC)
      read_spef $spef
      with_output_to_variable report { report_parasitic_annotation -report_unannotated }
      if {![regexp {Found (\d+) unannotated drivers} $report -> drivers]} { fail "unparsed annotation report" }
      if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} { fail "unparsed annotation report" }
      set unannotated {}
      foreach line [split $report \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        if {[llength [get_pins -quiet $name]] == 1} {
          set net [get_nets -quiet -of_objects [get_pins $name]]
        } elseif {[llength [get_ports -quiet $name]] == 1} {
          set net [get_nets -quiet $name]
        } else {
          fail "unannotated driver $name is neither a pin nor a port"
        }
        if {[llength $net] == 0 || $net eq "NULL"} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] + [llength $outputs] > 0} { lappend unannotated $name }
      }
      set nets [llength [get_nets *]]
      if {[llength $unannotated] > 0 || $partial > 0} {
        fail "unannotated nets with loads [llength $unannotated] ([lrange $unannotated 0 4]), partially annotated $partial, of $nets nets"
      }
      puts "readback: PASS sta: on heuchera_dpd.v at $conditions with [file tail $::env(SDC)], $nets nets, unannotated nets with loads 0 (the $drivers drivers without parasitics have no load), setup WNS [slack max] ns, hold WNS [slack min] ns"
    }
    default {
      fail "READBACK $check is not liberty, netlist, constraints or parasitics"
    }
  }
} message]} {
  fail "error: $message"
}
