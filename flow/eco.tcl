# Timing and slew repair on the routed database, with extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_input.odb 6_eco_input.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics
# The SPEF comes from a session of its own, because extraction reorders the
# wires that the router keeps. It uses sign-off's extraction rules, so the
# repair sees sign-off's delays. Nets that the repair adds have no extracted
# values and are timed without wire load until the final report.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_input.spef
}

source [file join [file dirname [info script]] eco_figures.tcl]

set report [open $::env(REPORTS_DIR)/7_eco.rpt w]
puts $report [eco_figures before]
puts [eco_figures before]

# Cells before the repair
proc cell_state {inst} {
  set box [$inst getBBox]
  return [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# Repair
remove_fillers
global_route -start_incremental

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
# No gate cloning, because a clone's input net has no extracted load here.
# In the first ECO one clone came out 130 ps slower once it was routed.
repair_timing -setup -setup_margin $::env(RRU_ECO_SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(RRU_ECO_HOLD_MARGIN) -verbose

# Placement of new and resized cells
# Every other cell is locked while the legaliser runs, so that only new and
# resized cells move and the rest keep the places that were timed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    incr changed_cells
  }
}

global_route -end_incremental

# Full detailed reroute along the guides
# Every signal wire is removed and routed again along its global route. An
# incremental detailed route that kept the untouched wires stopped on
# DRT-1231 at untouched pins in every try.
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
set line "changed cells $changed_cells, wires removed $removed"
puts $report $line
puts "eco: $line"
orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb

detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 995 "The ECO left unrouted nets."
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_routed.sdc

# Parasitics for the threshold swaps, once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_routed.spef
}
puts $report [eco_figures after]
puts [eco_figures after]
close $report
