# Timing and slew repair on the routed database, with extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_input.odb 6_eco_input.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics
# The SPEF comes from a session of its own, because extraction reorders the
# wires that the router keeps. It uses sign-off's extraction rules, so the
# repair sees sign-off's delays. Nets that the repair adds have no extracted
# values and are timed without wire load until the final report.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_input.spef
}

proc figures {label} {
  set line "$label:"
  foreach corner $::env(CORNERS) {
    append line [format " %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f);" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  append line [format " slew violations %d, capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return $line
}

set report [open $::env(REPORTS_DIR)/7_eco.rpt w]
puts $report [figures before]
puts [figures before]

# Cells and nets before the repair
# A net is touched when it gains or loses a pin, or when a cell on it moves
# or changes size.
proc cell_state {inst} {
  set box [$inst getBBox]
  return [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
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
# resized cells move and the routing of the rest stays valid.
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

# Nets to reroute
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    dict set changed_cells $name 1
  }
}
set touched_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr touched_nets
  }
}
set line "changed cells [dict size $changed_cells], nets touched $touched_nets"
puts $report $line
puts "eco: $line"

global_route -end_incremental

# Guides of untouched nets
# The database keeps the first global route's guides on every net, and the
# detailed router would lay tracks along all of them, on top of the wires
# it keeps. Only the touched nets keep their guides, so that the router
# takes every other wire as it is.
set kept 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
  }
}
puts "eco: guides cleared on $kept routed nets"
orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb

detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 995 "The ECO left unrouted nets."
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

# Figures after the reroute, once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_output.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_output.spef
}
puts $report [figures after]
puts [figures after]
close $report
