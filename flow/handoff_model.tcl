source flow/settings.tcl
set corner $::env(CORNER)
set handoff $build/handoff

# VIEWS AND PARASITICS
# One corner a session, since a second corner's libraries would give the fast model the slow
# corner's clock-to-output delays
set conditions [dict get {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} $corner]
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$conditions.lib
read_liberty $sram_lib
read_db $build/final.odb
read_spef $handoff/heuchera_dpd_$corner.spef

# MODEL CONSTRAINTS
# The func constraints without the port driver and load. Left in, the buf_2 delay and the 20 fF
# would be built into every input and output arc of the model.
set file [open $sdc(func)]
set text [read $file]
close $file
set removed [regsub -all -line {^set_(driving_cell|load) [^\n]*\n} $text {} text]
if {$removed != 2} { error "handoff: $removed port driver and load lines in $sdc(func), 2 expected" }
set model_sdc $handoff/model_func.sdc
set file [open $model_sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_sdc $model_sdc

# MODEL
set model $handoff/heuchera_dpd_$corner.lib
write_timing_model -library_name heuchera_dpd_$corner -cell_name heuchera_dpd $model.part

# SUPPLY PINS
# The model writer gives VDD and VSS as signal inputs of no capacitance. They are made the
# primary power and ground pins, with the corner's supply voltage.
set file [open $model.part]
set text [read $file]
close $file
set supply [dict get {ss 1.60 tt 1.80 ff 1.95} $corner]
set changed [regsub -all {\n(\s*)pin\("(VDD|VSS)"\) \{[^\}]*\}} $text "\n\\1pg_pin(\"\\2\") \{\n\\1  voltage_name : \\2;\n\\1  pg_type : PGTYPE_\\2;\n\\1\}" text]
set changed [expr {$changed + [regsub {\n(\s*)nom_voltage\s*:\s*[^;]*;} $text "&\n\\1voltage_map (VDD, $supply);\n\\1voltage_map (VSS, 0.00);" text]}]
if {$changed != 3} { error "handoff: supply pins of $model.part not found" }
set text [string map {PGTYPE_VDD primary_power PGTYPE_VSS primary_ground} $text]
set file [open $model w]
puts -nonewline $file $text
close $file
file delete $model.part
