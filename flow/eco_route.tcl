source flow/settings.tcl
set eco $::env(ECO_DIR)

read_liberty $slow_lib
read_liberty $sram_lib
read_db $eco/placed.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# PIN ACCESS
# Cells named in this file had a pin that the router could not reach (DRT-1231) in an earlier
# attempt. Their nets are routed again with the changed ones.
set extra 0
if {[file exists $eco/access_cells.txt]} {
  set file [open $eco/access_cells.txt]
  foreach name [split [string trim [read $file]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: [$net getName] torn up beside $name"
        incr extra
      }
    }
  }
  close $file
}
puts "eco: wires of $extra more nets torn up"

# ROUTE
detailed_route -output_drc $eco/route_drc.rpt -verbose 1

set round 0
while {[check_antennas -report_file $eco/antenna_$round.rpt] > 0 && $round < 3} {
  repair_antennas_all -ratio_margin 10
  detailed_route -output_drc $eco/route_drc_antenna_$round.rpt -verbose 1
  incr round
}
if {[check_antennas -report_file $eco/antenna_final.rpt] > 0} { error "eco: antenna violations left" }

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

write_db $eco/final.odb
write_def $eco/final.def
write_verilog $eco/final.v
