# Threshold swaps chosen on the rerouted ECO database
# An LVT cell and its SLVT twin differ only in their implant layers, so a swap
# keeps every pin and wire, and the SPEF of the rerouted database still holds.
# The repair below needs the incremental global router, whose end drops the
# detailed wires of every net that a swap marks. This session therefore only
# writes the list of swaps, and eco_swap_apply.tcl applies it to the
# untouched database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_routed.odb 6_eco_routed.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_routed.spef
}

# Masters and pin connections before the swaps
proc connections {inst} {
  set pairs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pairs [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pairs
}

set masters_before {}
set connections_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [$inst getMaster]
  dict set connections_before [$inst getName] [connections $inst]
}

# Repair by threshold swaps alone
# The move sequence alone still lets the last phase size cells up and swap
# pins, so those are switched off as well.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(RRU_SWAP_SETUP_MARGIN) -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose

# Every change must be a swap between twins of one outline
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    utl::error FLW 996 "The swap added $name."
  }
  if {[connections $inst] ne [dict get $connections_before $name]} {
    utl::error FLW 999 "The swap changed the pin connections of $name."
  }
  set before [dict get $masters_before $name]
  set after [$inst getMaster]
  if {$before eq $after} {
    continue
  }
  set base_before [regsub {_ASAP7_75t_S?L$} [$before getName] {}]
  set base_after [regsub {_ASAP7_75t_S?L$} [$after getName] {}]
  if {$base_before ne $base_after || [$before getWidth] != [$after getWidth] || [$before getHeight] != [$after getHeight]} {
    utl::error FLW 997 "$name changed from [$before getName] to [$after getName], which is not a threshold twin."
  }
  lappend swaps [list $name [$after getName]]
}
if {[llength [$block getInsts]] != [dict size $masters_before]} {
  utl::error FLW 998 "The swap removed cells."
}

set list_file [open $::env(RESULTS_DIR)/7_eco_swap.list w]
foreach swap $swaps {
  puts $list_file $swap
}
close $list_file
puts "eco: swaps chosen [llength $swaps]"
