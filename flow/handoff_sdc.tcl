# Constraints of one mode at one corner, written out with the port budgets
# resolved
# The project's SDC sources the sign-off tool's port budget procedures, which
# an integrator may not have. Written from the final database, the budgets
# stand as plain delays against each port's reference pin.

set database $::env(HANDOFF_DATABASE)
set mode $::env(HANDOFF_MODE)
set output $::env(HANDOFF_DIR)
set sdc $::env(FLOW_PROJECT)/constraints/$mode.sdc
set corner $::env(HANDOFF_CORNER)
set codes {slow SS typical TT fast FF}
if {![dict exists $codes $corner]} {
  utl::error FLW 973 "Corner $corner is not slow, typical or fast."
}
set code [dict get $codes $corner]
set spef $output/rru_$corner.spef
foreach path [list $database $sdc $spef] {
  if {![file exists $path]} {
    utl::error FLW 974 "$path is missing."
  }
}
read_db $database

# One file a mode and corner
# Each port budget counts from the register clock pin nearest the mean clock
# arrival, and sign-off picks that pin at each corner in a session of its
# own. One file for all corners, with the pin nearest the mean at SS, read
# the views' TT setup slack 3.3 ps off sign-off's on the counter write ECO's
# database. With all three corners loaded, the pin nearest the mean at every
# corner at once read shift setup at FF 8.0 ps off, because the lane trees,
# which join fclk in shift, scale from SS to FF otherwise than the core's.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The sequential cells come from the hand-off's copies, in which a clock
# gate passes its clock whatever scan_en is.
foreach vt {LVT SLVT} {
  set files [glob -nocomplain $library_dir/asap7sc7p5t_*_${vt}_${code}_nldm_2*.lib*]
  if {[llength $files] != 5} {
    utl::error FLW 975 "[llength $files] $vt Liberty files found for $corner, 5 expected."
  }
  foreach file $files {
    if {[string match *_SEQ_* $file]} {
      set file $::env(HANDOFF_LIBERTY)/[file tail $file]
    }
    read_liberty $file
  }
}
read_liberty $library_dir/fakeregfile_128x64.lib
read_spef $spef

unset -nocomplain ::env(RRU_FREE_TEST_PINS)
set ::clock_tree_built 1
read_sdc $sdc

# The shift SDC counts its port delays from the fclk pin and calls no budget
# procedure, and only those mark the clocks propagated, so the written file
# would time the routed block with ideal clocks.
set_propagated_clock [all_clocks]

set written $output/rru_${mode}_$corner.sdc
write_sdc -no_timestamp $written
set source [open $written]
set text [read $source]
close $source
if {[string first /opt/signoff $text] >= 0 || [regexp {\mat_mean_arrival\M|clock_arrival::} $text]} {
  utl::error FLW 976 "$written still refers to the port budget procedures."
}
if {![regexp {set_input_delay} $text] || ![regexp {set_output_delay} $text]} {
  utl::error FLW 977 "$written has no port delays."
}
puts "handoff: $mode constraints at $corner in $written"
