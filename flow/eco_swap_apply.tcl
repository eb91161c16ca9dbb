# Threshold swaps applied to the rerouted ECO database
# The wires stay as they are. A swap drops the extracted parasitics of the
# cell's nets in this session, so the SPEF is read again after each round.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_routed.odb 6_eco_routed.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_routed.spef
  }
}
read_parasitics
source [file join [file dirname [info script]] eco_figures.tcl]

set report [open $::env(REPORTS_DIR)/7_eco_swap.rpt w]
puts $report [eco_figures before]
puts [eco_figures before]

# Worst hold slack over a cell's pins, in ps
proc hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swap list
set swaps {}
set list_file [open $::env(RESULTS_DIR)/7_eco_swap.list r]
while {[gets $list_file line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 994 "The swap list names $name or $master_name, which the database lacks."
  }
  dict set swaps $name [list $inst [$inst getMaster] $master [hold_slack $inst]]
}
close $list_file

foreach name [dict keys $swaps] {
  lassign [dict get $swaps $name] inst old_master new_master
  $inst swapMaster $new_master
}
read_parasitics

# Hold guard
# The choice was timed for setup alone, and an SLVT cell is faster at FF too.
# A swap that leaves a pin's hold slack below the margin, and below its slack
# before the swap, is undone. Undoing one can expose another, so this repeats.
set undone 0
for {set round 1} {$round <= 5} {incr round} {
  set undo {}
  foreach name [dict keys $swaps] {
    lassign [dict get $swaps $name] inst old_master new_master slack_before
    if {[$inst getMaster] ne $new_master} {
      continue
    }
    set slack [hold_slack $inst]
    if {$slack < $::env(RRU_SWAP_HOLD_MARGIN) && $slack < $slack_before} {
      lappend undo $inst $old_master
    }
  }
  if {[llength $undo] == 0} {
    break
  }
  foreach {inst old_master} $undo {
    $inst swapMaster $old_master
    incr undone
  }
  read_parasitics
  puts "eco: hold guard round $round undid [expr {[llength $undo] / 2}] swaps"
}

set kept [expr {[dict size $swaps] - $undone}]
set line "swaps listed [dict size $swaps], undone for hold $undone, kept $kept"
puts $report $line
puts "eco: $line"
puts $report [eco_figures after]
puts [eco_figures after]
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
