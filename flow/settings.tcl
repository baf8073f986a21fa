set build $::env(BUILD_DIR)
set lanes $::env(LANES)
set reports $build/reports
file mkdir $reports

# VIEWS
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $build/views/sky130_fd_sc_hd.lef   ;# no gate area on the diode
set slow_lib $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $build/views/$sram_master.lef   ;# with input antenna gate area
set sram_lib $build/views/$sram_master.lib   ;# pin slew limit 0.5 ns in place of 0.04 ns
set sdc(func) constraints/heuchera_dpd_func.sdc
set sdc(scan_shift) constraints/heuchera_dpd_scan_shift.sdc

# FLOORPLAN
set utilization 0.45         ;# cells after scan replacement and macros over the core
set aspect_ratio 1.2         ;# core width over height
set core_margin 10.0
set wide_channel 60.0        ;# port buses and address registers
set narrow_channel 30.0      ;# one macro's side pins facing the core edge
set halo 10.0
set corridor_width 10.0
set macro_grid 6.9           ;# macro top edges 0.8 um above a multiple of this routed clean
set macro_grid_offset 0.8

# EXTRACTION
# The PDK's OpenRCX rules: max at ss, min at ff, nominal at tt
set rcx_rules(ss) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rcx_rules(ff) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
set rcx_rules(tt) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

# CELLS
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set endcap_master sky130_fd_sc_hd__decap_3
set tap_distance 13
set tie_master sky130_fd_sc_hd__conb_1
# Kept a site apart from their neighbours at each legalisation after global placement. Beside some
# cells their nitride poly cut leaves a gap under npc.2's 0.27 um (and2_0 beside buf_1).
set padded_masters [list $tie_master sky130_fd_sc_hd__and2_0]
set dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_*
}

# Delay cells serve hold repair only. Taken as fanout buffers by repair_design, they put over
# 1 ns a stage on the select and enable trees of the first routed run.
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
}
lappend dont_use {*}$delay_cells

proc repair_hold {margin} {
  global delay_cells
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}

# ANTENNA REPAIR
# The reset trees are dont_touch nets, built by script. Their mark is lifted while diodes go in,
# so that repair cannot pass over a held net.
proc repair_antennas_all {args} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
  set result [repair_antennas {*}$args]
  foreach net $held { $net setDoNotTouch 1 }
  return $result
}

# GATE BUFFERS
# A diode adds diffusion but no gate area, and lifts a metal layer's limit by only about 170.
# A long wire into one small gate (an SRAM input, a flop's D) could take dozens, so such a gate
# gets a buf_8 beside it, and its 0.74 um2 input ends the wire instead. A gate is buffered when
# it is over its limit by more than eight diodes clear, or still over it with eight diodes on the
# net, since rerouting round the diodes can lengthen a wire that passed at first. Eight diodes
# clear 1,400 above the limit, or above 2,800 where the net has no diffusion yet, since the first
# diode lifts the limit to about that.
proc buffer_antenna_gates {report} {
  set block [ord::get_db_block]
  set violations [check_antennas -report_file $report]
  set excess {}
  set parsed 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s+Pin:\s+(\S+) \(} $line -> pin]} continue
    if {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} continue
    if {![string match *VIOLATED* $line]} continue
    incr parsed
    if {[regexp {Required ratio:\s+([0-9.]+) \(Side area\)} $line -> limit]} {
      dict lappend excess $pin [expr {$ratio - max($limit, 2800.0)}]
    }
  }
  close $file
  if {$violations > 0 && $parsed == 0} { error "no violation read from $report" }

  set count 0
  set held 0
  dict for {pin values} $excess {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "no instance for $pin in $report" }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    set net [$iterm getNet]
    set diodes 0
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} { incr diodes }
    }
    if {[tcl::mathfunc::max {*}$values] <= 1400.0 && $diodes < 8} continue
    if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      incr held
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [sta::find_pin $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name antenna_buffer
    incr count
  }
  puts "antenna gate buffers: $count, $held gates left on held or clock nets"
  return $count
}

# ROUTING
set signal_layers met1-met4
set clock_layers met3-met4
set supply_layer met5

# PLACEMENT
set place_density 0.5
set max_fanout 16            ;# repair builds trees for resets and enables, not buffer strings
set wide_net_pins 64         ;# held through timing-driven placement

# Views and constraints for a stage that starts from a database
proc load_design {odb mode} {
  global slow_lib sram_lib sdc dont_use max_fanout
  read_liberty $slow_lib
  read_liberty $sram_lib
  read_db $odb
  read_sdc $sdc($mode)
  set_dont_use $dont_use
  set_max_fanout $max_fanout [current_design]

  source flow/rc.tcl
}
