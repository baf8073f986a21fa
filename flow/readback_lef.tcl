proc fail {text} {
  puts "readback: FAIL $text"
  exit 1
}

# Die edge or edges that a box touches
proc edges {box die} {
  set found {}
  if {[$box xMin] == [$die xMin]} { lappend found west }
  if {[$box xMax] == [$die xMax]} { lappend found east }
  if {[$box yMin] == [$die yMin]} { lappend found south }
  if {[$box yMax] == [$die yMax]} { lappend found north }
  return $found
}

if {[catch {
  source flow/settings.tcl
  set abstract $::env(LEF)
  set database $build/final.odb
  foreach file [list $tech_lef $abstract $database] {
    if {![file readable $file]} { fail "missing $file" }
  }

  # ABSTRACT ON THE TECHNOLOGY LEF
  read_lef $tech_lef
  read_lef $abstract
  set master [[ord::get_db] findMaster heuchera_dpd]
  if {$master eq "NULL"} { fail "no macro heuchera_dpd in $abstract" }
  if {[$master getType] ne "BLOCK"} { fail "heuchera_dpd is of class [$master getType]" }

  # FINAL DATABASE
  set final [odb::dbDatabase_create]
  odb::read_db $final $database
  set block [[$final getChip] getBlock]
  set die [$block getDieArea]
  set units [$block getDefUnits]

  # SIZE
  set width [expr {[$master getWidth] / double($units)}]
  set height [expr {[$master getHeight] / double($units)}]
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail [format "SIZE %.3f BY %.3f, final.odb die %.3f by %.3f um" $width $height \
      [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]
  }

  # PINS
  # Each signal pin has the shapes, layer and direction of its port in the database. The supply pins
  # carry every met5 strap of their net.
  set mismatches {}
  set sides {}
  set straps {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend mismatches "$name missing"
      continue
    }
    if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
      lappend mismatches "$name is [$mterm getSigType] [$mterm getIoType]"
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set expected {}
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach swire [[$bterm getNet] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne $supply_layer} continue
          lappend expected [list $supply_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
      dict set straps $name [llength $shapes]
    } else {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          foreach edge [edges $box $die] { dict set sides $edge $name 1 }
        }
      }
    }
    if {[lsort $shapes] ne [lsort $expected]} {
      lappend mismatches "$name has [llength $shapes] shapes, [llength $expected] in final.odb"
    }
  }
  set pins [llength [$master getMTerms]]
  set ports [llength [$block getBTerms]]
  if {$pins != $ports} { lappend mismatches "$pins pins, $ports ports in final.odb" }
  if {[llength $mismatches] > 0} {
    fail "[llength $mismatches] pins differ from final.odb: [lrange $mismatches 0 4]"
  }

  # OBSTRUCTION
  set obstructed {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $obstructed} { lappend obstructed $layer }
  }
  if {$supply_layer in $obstructed} { fail "$supply_layer is obstructed over the supply pins" }

  # ANTENNA AREAS
  # Every signal input must carry its gate area and every signal output its diffusion area. The
  # values are taken from the text, because the Tcl binding cannot return them, and the reader
  # must also hold a gate area model on each input.
  set antenna {}
  set file [open $abstract]
  set pin ""
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set pin [lindex $words 1] }
      ANTENNAGATEAREA - ANTENNADIFFAREA - ANTENNAPARTIALMETALAREA {
        if {$pin ne "" && [string is double -strict [lindex $words 1]] && [lindex $words 1] > 0} {
          dict set antenna $pin [lindex $words 0] 1
        }
      }
      END { if {[lindex $words 1] eq $pin} { set pin "" } }
    }
  }
  close $file
  set inputs 0
  set outputs 0
  set gated 0
  set diffused 0
  set partial 0
  set bare {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set areas [expr {[dict exists $antenna $name] ? [dict get $antenna $name] : {}}]
    if {[dict exists $areas ANTENNAPARTIALMETALAREA]} { incr partial }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
      if {[dict exists $areas ANTENNAGATEAREA] && [$mterm hasDefaultAntennaModel]} {
        incr gated
      } else {
        lappend bare $name
      }
    } else {
      incr outputs
      if {[dict exists $areas ANTENNADIFFAREA]} {
        incr diffused
      } else {
        lappend bare $name
      }
    }
  }
  if {[llength $bare] > 0} {
    fail "antenna areas missing: gate area on $gated of $inputs inputs, diffusion area on $diffused of $outputs outputs ([join [lrange $bare 0 4] ", "])"
  }

  set per_side [lmap edge {west east north south} {
    expr {[dict exists $sides $edge] ? "$edge [dict size [dict get $sides $edge]]" : "$edge 0"}
  }]
  puts [format "readback: PASS openroad with the technology LEF: macro %.2f x %.2f um and %d pins as final.odb (signal pins by edge: %s; VDD %d and VSS %d %s straps), obstruction on %s, gate area on %d of %d inputs, diffusion area on %d of %d outputs, partial metal area on %d signal pins" \
    $width $height $pins [join $per_side ", "] [dict get $straps VDD] [dict get $straps VSS] $supply_layer [join $obstructed " "] \
    $gated $inputs $diffused $outputs $partial]
} message]} {
  fail "error: $message"
}
