# Reads a placed database and writes two copies with plain flops added: one with the flops of the
# SCAN_LEFT_OUT list, and one with an unlisted flop as well.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dfrtp_1]

# Every added flop sits on the first scan flop, since the floorplan check reads no overlaps
set place ""
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    set place [$inst getLocation]
    break
  }
}
if {$place eq ""} {
  puts "no scan flop in $::env(SOURCE_DB)"
  exit 2
}

proc add_flop {name} {
  set inst [odb::dbInst_create $::block $::master [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    puts "cannot add $name"
    exit 2
  }
  $inst setLocation {*}$::place
  $inst setPlacementStatus PLACED
}

# LISTED FLOPS
set list_file [open $::env(SCAN_LEFT_OUT)]
set names 0
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  add_flop $line
  incr names
}
close $list_file
write_db $::env(WORK)/left_out.odb
puts "left_out.odb: $names listed flops added"

# UNLISTED FLOP
add_flop extra_flop
write_db $::env(WORK)/extra_flop.odb
puts "extra_flop.odb: extra_flop added"
