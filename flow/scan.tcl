source flow/settings.tcl
read_db $build/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net in the netlist" }

# SCAN FLOPS
# Each flop is replaced by its scan twin of the same drive, under the same name and nets, with
# SCE on scan_en. Until the chains are stitched, SCD takes the flop's own Q.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^sky130_fd_sc_hd__df} [$master getName] sky130_fd_sc_hd__sdf twin]} continue
  set scan_master [$db findMaster $twin]
  if {$scan_master eq "NULL"} { error "no scan twin $twin for [$inst getName]" }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  if {![dict exists $nets Q]} {
    dict set nets Q [odb::dbNet_create $block "${name}_q"]
    [$scan findITerm Q] connect [dict get $nets Q]
  }
  [$scan findITerm SCD] connect [dict get $nets Q]
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
if {$swapped == 0} { error "no flops found to replace" }
puts "scan: $swapped flops replaced by scan flops"

write_db $build/scan.odb
