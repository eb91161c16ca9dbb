# Liberty timing model of the final database at one corner
# Every corner gets a session of its own, because with several corners loaded
# the fast model gets the slow corner's clock-to-output.

set database $::env(HANDOFF_DATABASE)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_DIR)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach path [list $database $::env(HANDOFF_SDC) $output/rru_$corner.spef] {
  if {![file exists $path]} {
    utl::error FLW 986 "$path is missing."
  }
}

# Liberty
set codes {slow SS typical TT fast FF}
if {![dict exists $codes $corner]} {
  utl::error FLW 987 "Corner $corner is not slow, typical or fast."
}
# The sequential cells come from the hand-off's copies, in which a clock
# gate passes its clock whatever scan_en is.
foreach vt {LVT SLVT} {
  set files [glob -nocomplain $library_dir/asap7sc7p5t_*_${vt}_[dict get $codes $corner]_nldm_2*.lib*]
  if {[llength $files] != 5} {
    utl::error FLW 988 "[llength $files] $vt Liberty files found for $corner, 5 expected."
  }
  foreach file $files {
    if {[string match *_SEQ_* $file]} {
      set file $::env(HANDOFF_LIBERTY)/[file tail $file]
    }
    read_liberty $file
  }
}
read_liberty $library_dir/fakeregfile_128x64.lib

read_db $database
read_spef $output/rru_$corner.spef

# Constraints
# The model is written from the functional SDC without set_driving_cell,
# because write_timing_model counts an input's driving cell into every arc and
# hold at the top would then look better than in flat timing.
unset -nocomplain ::env(RRU_FREE_TEST_PINS)
set ::clock_tree_built 1
set source [open $::env(HANDOFF_SDC)]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
foreach line $kept {
  if {[regexp {^[^#]*set_driving_cell} $line]} {
    utl::error FLW 989 "set_driving_cell is left in a line that cannot be dropped: $line"
  }
}
set model_sdc $output/work/rru_${corner}_model.sdc
file mkdir [file dirname $model_sdc]
set sink [open $model_sdc w]
puts $sink [join $kept \n]
close $sink
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# The SDC's set_load is timed wrongly until the parasitics are read again.
read_spef $output/rru_$corner.spef

write_timing_model -library_name rru_$corner -cell_name rru $output/rru_$corner.lib

# Supply pins
# write_timing_model gives VDD and VSS as plain inputs. They are rewritten as
# pg_pins, as in the kit's cell libraries, so that chip timing does not take
# them for two unconstrained inputs.
set liberty $output/rru_$corner.lib
set source [open $liberty]
set text [read $source]
close $source
if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  utl::error FLW 981 "$liberty has no nom_voltage."
}
foreach {pin type} {VDD primary_power VSS primary_ground} {
  set plain "pin\\(\"$pin\"\\) \\{\\s*direction : input;\\s*capacitance : 0\\.0+;\\s*\\}"
  set supply "pg_pin(\"$pin\") {\n      pg_type : $type;\n      voltage_name : \"$pin\";\n    }"
  if {[regsub $plain $text $supply text] != 1} {
    utl::error FLW 982 "$liberty has no plain input pin $pin to turn into a pg_pin."
  }
}
regsub {(\n\s*nom_voltage\s*:[^\n]*)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);" text
set sink [open $liberty w]
puts -nonewline $sink $text
close $sink
