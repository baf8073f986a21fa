read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# The clock buffer that drives dac_a_valid goes to the far corner of the core, so its sinks arrive late
set register [$block findInst {dac_a_valid$_DFF_PN0_}]
if {$register eq "NULL"} { error "no dac_a_valid register" }
set driver ""
foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
if {$driver eq "" || ![string match *clkbuf* [[$driver getMaster] getName]]} { error "dac_a_valid is not fed by a clock buffer" }

set core [$block getCoreArea]
lassign [$driver getLocation] x y
set far_x [expr {$x - [$core xMin] > [$core xMax] - $x ? [$core xMin] : [$core xMax] - [[$driver getMaster] getWidth]}]
set far_y [expr {$y - [$core yMin] > [$core yMax] - $y ? [$core yMin] : [$core yMax] - [[$driver getMaster] getHeight]}]
$driver setLocation $far_x $far_y
puts "moved [$driver getName] from ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) to ([ord::dbu_to_microns $far_x], [ord::dbu_to_microns $far_y]) um"
write_db $::env(MOVED_DB)
