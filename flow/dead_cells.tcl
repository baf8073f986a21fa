# DEAD BUFFERS
# Setup repair at placement left about 40 buf_1 cells whose output net had lost every load. They
# are removed after each repair, until none is left. The tree's dummy loads have no output net and
# stay.
proc remove_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      if {![regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} continue
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} continue
      if {[llength [$net getBTerms]] > 0 || [$inst isDoNotTouch]} continue
      if {[llength [lmap iterm [$inst getITerms] {expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch] ? $iterm : [continue]}}]] > 0} continue
      if {[llength [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]] > 0} continue
      lappend dead [list [$inst getName] [$net getName]]
    }
    if {[llength $dead] == 0} break
    foreach entry $dead {
      lassign $entry name net
      odb::dbInst_destroy [$block findInst $name]
      odb::dbNet_destroy [$block findNet $net]
      incr removed
    }
  }
  puts "dead buffers removed: $removed"
}
