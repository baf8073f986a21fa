# Reads a tree stage database, checks that core_clk's tree passes the depth check as built, then
# puts one more buffer in front of one register and checks that the depth check stops.
source flow/settings.tcl
source flow/core_clock_tree.tcl
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

if {[catch {check_core_tree_depth} message]} {
  puts "as built: FAIL $message"
  exit 2
}
puts "as built: pass"

# EXTRA STAGE
# The first leaf buffer's first register gets a buffer of its own
set leaf [$block findInst ctree_band_a_leaf_1]
if {$leaf eq "NULL"} {
  puts "no leaf buffer ctree_band_a_leaf_1"
  exit 2
}
set net [[$leaf findITerm X] getNet]
set sink ""
foreach iterm [$net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    set sink $iterm
    break
  }
}
set extra [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] extra_stage]
$extra setLocation {*}[$leaf getLocation]
$extra setPlacementStatus PLACED
set output [odb::dbNet_create $block extra_stage_clk]
[$extra findITerm A] connect $net
[$extra findITerm X] connect $output
$sink disconnect
$sink connect $output
puts "extra stage before [[$sink getInst] getName]"

if {[catch {check_core_tree_depth} message]} {
  puts "with the extra stage: FAIL $message"
} else {
  puts "with the extra stage: pass"
}
