# Layer and wire RC fitted to OpenRCX extraction of a routed layout, ss with the max rules and ff
# with the min rules. Met1 capacitance lies below the extracted figure per routed micron, because
# global route adds a met1 stub from each pin to its gcell centre. The wire values follow the layer
# mix of routed nets over 100 um. Every value is set by corner, so the database keeps the technology
# LEF's layer values.

# VALUES (kohm/um, pF/um, kohm per cut)
set layer_rc(ss) {
  met1 {1.666e-3 1.556e-4} met2 {1.667e-3 1.536e-4} met3 {2.316e-4 2.004e-4}
  met4 {2.312e-4 1.757e-4} met5 {2.416e-5 1.31e-4}
}
set via_rc(ss) {mcon 9.49e-3 via 4.81e-3 via2 3.64e-3 via3 3.31e-3 via4 3.8e-4}
set wire_rc(ss) {signal {1.132e-3 1.796e-4} clock {1.083e-3 1.804e-4}}

set layer_rc(ff) {
  met1 {9.375e-4 1.325e-4} met2 {9.380e-4 1.234e-4} met3 {1.266e-4 1.695e-4}
  met4 {1.264e-4 1.536e-4} met5 {1.436e-5 1.08e-4}
}
set via_rc(ff) {mcon 9.40e-3 via 4.68e-3 via2 3.54e-3 via3 3.35e-3 via4 3.8e-4}
set wire_rc(ff) {signal {6.354e-4 1.510e-4} clock {6.080e-4 1.527e-4}}

# CORNERS
# A session with one corner times ss, so it takes the ss values
if {[sta::find_scene ff] eq "NULL"} {
  set rc_corners {default ss}
} else {
  set rc_corners {ss ss ff ff}
}
foreach {corner values} $rc_corners {
  dict for {layer rc} $layer_rc($values) {
    set_layer_rc -corner $corner -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
  }
  dict for {via resistance} $via_rc($values) {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }
  dict for {kind rc} $wire_rc($values) {
    set_wire_rc -corner $corner -$kind -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
  }
}
