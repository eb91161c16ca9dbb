# Counter write ECO: the patched cones in the released database
# The cones come from the patched synthesis as an edit list. The cells that
# only the old cones read are removed, the new cells are placed beside the
# cells that they connect and legalised with every other cell locked, the new
# registers join a scan chain, the new cones alone are repaired on placement
# estimates, and every net whose pins changed loses its wire for the flow's
# incremental ECO route.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_counters_base.odb 6_counters_base.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_EDIT_LIST)

set report [open $::env(REPORTS_DIR)/7_counters_edit.rpt w]
proc edit_report {line} {
  puts $::report $line
  puts "eco: $line"
}

# Pins of every net before the edit
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

remove_fillers

# Global routes of the changed nets
# The timing ECO routes a net only along a global route stored with it, and
# its own incremental global route covers only the nets that its repair
# changes. So the edit runs between the two ends of an incremental global
# route of its own, which stores a route for every net that it changes. It
# takes the flow's layer adjustments, which a loaded database does not keep.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
set cells_before [llength [$block getInsts]]

# Registers by name
# The database escapes the brackets of a register's name, and synthesis adds
# a suffix that names the flop's kind, which the patch can change.
proc register_key {name} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} $name] "" key
  return $key
}

proc database_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK"} {
    dict set registers [register_key [$inst getName]] $inst
  }
}

# New registers
# Every new flop is a scan flop, as the flow's scan swap makes them, and takes
# its clock and scan enable from the nearest changed register after placement.
# The new flops start the longest new paths, so they are a strong SLVT scan
# flop rather than the synthesised DFFHQNx1's twin. The flow keeps SDF* from
# repair, which could not size them later.
set new_flop_master SDFHx3_ASAP7_75t_SL
set new_registers {}
set changed_registers {}
foreach entry $eco_registers {
  lassign $entry key name state master d_net
  if {$state eq "existing"} {
    if {![dict exists $registers $key]} {
      utl::error FLW 1101 "Changed register $key is not in the database."
    }
    lappend changed_registers [dict get $registers $key]
    continue
  }
  if {[dict exists $registers $key]} {
    utl::error FLW 1102 "New register $key is already in the database."
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    utl::error FLW 1103 "New register $key is a $master, which has no scan twin here."
  }
  set scan_master [$db findMaster $new_flop_master]
  set inst [odb::dbInst_create $block $scan_master [database_name $name]]
  set output [odb::dbNet_create $block [database_name $name]_QN]
  [$inst findITerm QN] connect $output
  dict set registers $key $inst
  lappend new_registers $inst
}

# Leaves of the cones
# An input port that nothing read has no buffer yet, so it gets one as the
# flow's port buffering gives the others, placed on its pin.
set input_master [$db findMaster BUFx2_ASAP7_75t_L]
set input_buffers {}
proc leaf_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    register {
      if {![dict exists $::registers $name]} {
        utl::error FLW 1104 "Leaf register $name is not in the database."
      }
      set iterm [[dict get $::registers $name] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 1105 "Leaf register $name has no net on $pin."
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        utl::error FLW 1106 "Leaf port $name is not in the database."
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq $::input_master} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      if {[llength $loads] > 0} {
        return $net
      }
      set buffer [odb::dbInst_create $::block $::input_master "$::env(ECO_PREFIX)input_[llength $::input_buffers]"]
      set output [odb::dbNet_create $::block "$::env(ECO_PREFIX)input_[llength $::input_buffers]_net"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      lappend ::input_buffers $buffer
      return $output
    }
    default {
      utl::error FLW 1107 "Leaf $reference is neither a register nor a port."
    }
  }
}

# Old cones
# Each changed register lets go of its D net. A cell whose outputs then drive
# nothing is removed, and its inputs are looked at in turn.
proc dead_cell {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || ![$master isCore]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0} {
        return 0
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          return 0
        }
      }
    }
  }
  return 1
}

set pending {}
foreach inst $changed_registers {
  set iterm [$inst findITerm D]
  lappend pending [$iterm getNet]
  $iterm disconnect
}
set removed {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![dead_cell $inst]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    break
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# New cones
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1108 "No master $master_name for $name."
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 1111 "$master_name has no pin $pin for $name."
    }
    set net [leaf_net $reference]
    if {[catch {$iterm connect $net} message]} {
      utl::error FLW 1112 "$name/$pin to $reference ($net): $message"
    }
  }
  lappend new_cells $inst
}
foreach entry $eco_registers {
  lassign $entry key name state master d_net
  set net [leaf_net $d_net]
  if {[catch {[[dict get $registers $key] findITerm D] connect $net} message]} {
    utl::error FLW 1113 "$key/D to $d_net ($net): $message"
  }
}

# Placement of the new cells
# Each new cell starts at the mean of the drivers of its inputs and of the
# new cells and changed registers on its nets, leaving out the other loads of
# a register output that the cone shares. Cells that connect only to new
# cells follow their neighbours, and every cell settles over 20 more rounds.
# The legaliser then moves only the new cells.
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set movable [concat $new_cells $new_registers]
set changed {}
foreach inst $changed_registers {
  dict set changed [$inst getName] 1
}
set moving {}
foreach inst [concat $movable $input_buffers] {
  dict set moving [$inst getName] 1
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![dict exists $moving [$inst getName]]} {
    dict set placed [$inst getName] 1
  }
}
foreach inst $input_buffers {
  dict set placed [$inst getName] 1
}
set unplaced [llength $movable]
set settled 0
for {set round 0} {$round < 200 && ($unplaced > 0 || $round < $settled + 20)} {incr round} {
  set unplaced 0
  foreach inst $movable {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[$iterm isInputSignal] && [$other isInputSignal] && ![dict exists $moving [$neighbour getName]]
            && ![dict exists $changed [$neighbour getName]]} {
          continue
        }
        if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
          lassign [cell_centre $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    } else {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    set settled [expr {$round + 1}]
  }
}
if {$unplaced > 0} {
  utl::error FLW 1109 "$unplaced new cells connect to nothing placed."
}

# Spreading of the new cells
# The means put a whole counter's cone on a few spots, and the legaliser then
# filled every free site around the counters. Routing that took hours and did
# not converge, so each new cell moves to the nearest bin whose cells, old
# and new, stay within ECO_DENSITY of its row area.
set dbu [$block getDbUnitsPerMicron]
set bin_size [expr {round($::env(ECO_BIN_SIZE) * $dbu)}]
set density $::env(ECO_DENSITY)
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set columns [expr {int(ceil(([$core xMax] - $core_left) / double($bin_size)))}]
set bin_rows [expr {int(ceil(([$core yMax] - $core_bottom) / double($bin_size)))}]

proc bin_of {x y} {
  set column [expr {min($::columns - 1, max(0, ($x - $::core_left) / $::bin_size))}]
  set row [expr {min($::bin_rows - 1, max(0, ($y - $::core_bottom) / $::bin_size))}]
  return [list $column $row]
}

set capacity {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $bin_rows} {incr row} {
    dict set capacity [list $column $row] 0.0
  }
}
foreach row_object [$block getRows] {
  set box [$row_object getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x - $core_left) / $bin_size * $bin_size + $core_left + $bin_size}]} {
    set key [bin_of $x [$box yMin]]
    set right [expr {min([$box xMax], ([lindex $key 0] + 1) * $bin_size + $core_left)}]
    dict set capacity $key [expr {[dict get $capacity $key] + $density * ($right - $x) * double([$box dy])}]
  }
}
set old_area 0.0
foreach inst [$block getInsts] {
  if {[dict exists $moving [$inst getName]] || ![$inst isPlaced] || [[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set key [bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  dict set capacity $key [expr {[dict get $capacity $key] - $area}]
}

# Bins by distance from a bin, nearest first
set reach 12
set offsets {}
for {set dx -$reach} {$dx <= $reach} {incr dx} {
  for {set dy -$reach} {$dy <= $reach} {incr dy} {
    lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
  }
}
set offsets [lsort -integer -index 0 $offsets]

# Places inside a bin
# The legaliser packs cells that start on one point into a solid diamond
# around it, so the cells of a bin start on points of a Halton sequence
# spread over the whole bin.
proc halton {index base} {
  set value 0.0
  set fraction [expr {1.0 / $base}]
  while {$index > 0} {
    set value [expr {$value + $fraction * ($index % $base)}]
    set index [expr {$index / $base}]
    set fraction [expr {$fraction / $base}]
  }
  return $value
}

set spread 0
set spread_distance 0
set filled {}
foreach inst [concat $new_registers $new_cells] {
  lassign [cell_centre $inst] x y
  lassign [bin_of $x $y] column row
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set area [expr {double($width) * $height}]
  set target ""
  foreach offset $offsets {
    lassign $offset distance dx dy
    set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
    if {[dict exists $capacity $key] && [dict get $capacity $key] >= $area} {
      set target $key
      break
    }
  }
  if {$target eq ""} {
    utl::error FLW 1116 "No bin within $reach bins of [$inst getName] has room for it."
  }
  dict set capacity $target [expr {[dict get $capacity $target] - $area}]
  dict incr filled $target
  if {$target ne [list $column $row]} {
    incr spread
  }
  lassign $target column row
  set index [dict get $filled $target]
  set new_x [expr {round($core_left + $column * $bin_size + [halton $index 2] * ($bin_size - $width))}]
  set new_y [expr {round($core_bottom + $row * $bin_size + [halton $index 3] * ($bin_size - $height))}]
  incr spread_distance [expr {abs($new_x + $width / 2 - $x) + abs($new_y + $height / 2 - $y)}]
  $inst setLocation $new_x $new_y
}
edit_report [format "spread: %d new cells in %d bins below %.2f density, %d of them in another bin than their mean's, %.1f um from their means on average" \
  [llength $movable] [dict size $filled] $density $spread [expr {$spread_distance / double([llength $movable]) / $dbu}]]

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Clock, scan enable and chain of the new registers
# The new flops go into the chain of the nearest changed register, just
# ahead of it, in a nearest-neighbour order from the flop that feeds it.
proc nearest {inst candidates} {
  lassign [cell_centre $inst] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign [cell_centre $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

if {[llength $new_registers] > 0} {
  foreach inst $new_registers {
    set neighbour [nearest $inst $changed_registers]
    foreach pin {CLK SE} {
      [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
    }
  }
  set successor [nearest [lindex $new_registers 0] $changed_registers]
  set scan_input [$successor findITerm SI]
  set chain_net [$scan_input getNet]
  $scan_input disconnect
  set driver ""
  foreach iterm [$chain_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 1110 "The scan input of [$successor getName] has no driver."
  }
  set order {}
  set left $new_registers
  set current $driver
  while {[llength $left] > 0} {
    set next [nearest $current $left]
    set left [lsearch -all -inline -not -exact $left $next]
    lappend order $next
    set current $next
  }
  set previous $chain_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $scan_input connect $previous
  edit_report "scan: [llength $order] new flops ahead of [$successor getName], fed by [$driver getName]"
}

# Placed timing of the patch
# Placement estimates for every net, so that the paths into the changed
# registers' D pins can be read before routing.
estimate_parasitics -placement
set targets {}
foreach inst [concat $changed_registers $new_registers] {
  lappend targets {*}[get_pins -quiet [$inst getName]/D]
}
if {[llength $targets] != [llength $changed_registers] + [llength $new_registers]} {
  utl::error FLW 1114 "[llength $targets] D pins of the changed registers found."
}

proc placed_slack {label} {
  foreach corner $::env(CORNERS) {
    foreach {min_max kind} {max setup min hold} {
      set path_end [lindex [find_timing_paths -to $::targets -path_delay $min_max \
        -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      edit_report [format "%s, %s %s into the changed registers: %s ps at %s" $label $corner $kind \
        [sta::format_time [$path_end slack] 1] [get_full_name [$path_end pin]]]
    }
  }
}

placed_slack "placed"
report_checks -path_delay max -to $targets -format full_clock_expanded \
  -fields {slew cap input fanout} -digits 1 -scenes slow > $::env(REPORTS_DIR)/7_counters_placed_setup.rpt

# Repair of the new cones
# Only cells that the ECO adds may be resized or swapped, so the released
# cells and the changed registers keep their masters and places. A released
# cell that only loads a net which the cones also read stays free, because
# repair may put a buffer ahead of such a load, and it lies on no path that
# repair works on. The ECO's new nets have no extracted wire in the timing ECO
# that follows, which would time them short, so setup is repaired here on the
# placement estimate, to the flow's 25 ps margin for that estimate's error.
# Hold is left to the timing ECO, whose short new nets err on the safe side.
set_dont_use $::env(DONT_USE_CELLS)
set added {}
foreach inst [concat $movable $input_buffers] {
  dict set added [$inst getName] 1
}
set side_loads {}
foreach inst [concat $movable $input_buffers] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {[$other isInputSignal] && ![dict exists $added $name] && ![dict exists $changed $name]} {
        dict set side_loads $name 1
      }
    }
  }
}
set frozen_cells {}
set masters_before {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $added $name]} {
    dict set masters_before $name [[$inst getMaster] getName]
    if {![dict exists $side_loads $name]} {
      lappend frozen_cells $name
    }
  }
}
# Repair must leave the released paths alone, and the placement estimate
# shows misses on some of them that extraction does not. So every endpoint
# but the changed registers' D pins is taken out of timing for the repair,
# and the stage's SDC is the base's, copied below.
set target_names {}
foreach pin $targets {
  dict set target_names [get_full_name $pin] 1
}
set other_ends {}
foreach pin [all_registers -data_pins] {
  if {![dict exists $target_names [get_full_name $pin]]} {
    lappend other_ends $pin
  }
}
set_false_path -to $other_ends
set_false_path -to [all_outputs]
edit_report "repair: [llength $other_ends] other register data pins and every output left out"

# The resizer stops with RSZ-3006 when it would buffer ahead of a load that
# is not to be touched. That load is then freed and the repair goes on, at
# most 50 times a round.
set freed {}
proc hold_still {names value} {
  foreach name $names {
    [$::block findInst $name] setDoNotTouch $value
  }
}

proc repair_round {round} {
  for {set try 1} {1} {incr try} {
    set repair_log $::env(LOG_DIR)/7_counters_repair_${round}_$try.log
    utl::teeFileBegin $repair_log
    set failed [catch {
      repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_gate_cloning -max_passes 200
    } message]
    utl::teeFileEnd
    if {!$failed} {
      return
    }
    set log_file [open $repair_log r]
    set log_text [read $log_file]
    close $log_file
    if {![regexp {Load pin '([^']+)/[^/']+' is dont_touch} $log_text -> load_name] || $try >= 50} {
      error "The repair of the new cones stopped: $message"
    }
    set load_name [string map [list "\\\\" "\\"] $load_name]
    set load [$::block findInst $load_name]
    if {$load eq "NULL" || ![$load isDoNotTouch]} {
      error "The repair of the new cones stopped at $load_name, which is not held: $message"
    }
    $load setDoNotTouch 0
    lappend ::freed $load_name
    set ::frozen_cells [lsearch -all -inline -not -exact $::frozen_cells $load_name]
  }
}

# Legalisation of the repaired cells, every released cell locked
proc legalise {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::added [$inst getName]]
        && [dict exists $::placed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Legalising after a repair moves the cells that it enlarged, which costs
# some of its gain, so a second round repairs from the legal places.
hold_still $frozen_cells 1
foreach round {1 2} {
  repair_round $round
  legalise
  estimate_parasitics -placement
  placed_slack "repair round $round"
}
hold_still $frozen_cells 0
set resized_released {}
dict for {name master} $masters_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    lappend resized_released $name
  }
}
edit_report "repair: [dict size $side_loads] released side loads left free, [llength $freed] more freed for RSZ-3006, [llength $resized_released] released cells resized[expr {[llength $resized_released] ? ": [lrange $resized_released 0 9]" : ""}]"

placed_slack "repaired"
report_checks -path_delay max -to $targets -format full_clock_expanded \
  -fields {slew cap input fanout} -digits 1 -scenes slow > $::env(REPORTS_DIR)/7_counters_repaired_setup.rpt
report_checks -path_delay min -to $targets -format full_clock_expanded \
  -digits 1 -scenes fast > $::env(REPORTS_DIR)/7_counters_repaired_hold.rpt

# Released wires in the bins of the new cells
# With the released wires kept around them, the new nets found no room. The
# incremental route began with 6,086 markers on M2 to M5 and ripped up
# kept wires a few at a time (4,763 markers halfway through its second
# iteration). So every released signal wire with a segment in a bin that
# took new cells is removed and routed again with the new nets, which lets
# the router plan that area as a whole. Clock wires stay.
proc in_new_bins {left bottom right top} {
  lassign [bin_of $left $bottom] column_low row_low
  lassign [bin_of $right $top] column_high row_high
  for {set column $column_low} {$column <= $column_high} {incr column} {
    for {set row $row_low} {$row <= $row_high} {incr row} {
      if {[dict exists $::filled [list $column $row]]} {
        return 1
      }
    }
  }
  return 0
}

proc in_new_area {wire} {
  set decoder $::wire_decoder
  $decoder begin $wire
  set previous ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$previous eq ""} {
        set previous $point
      }
      lassign $previous x0 y0
      lassign $point x1 y1
      if {[in_new_bins [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]} {
        return 1
      }
      set previous $point
    }
  }
  return 0
}

set wire_decoder [odb::dbWireDecoder]
set area_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]
      && [in_new_area [$net getWire]]} {
    odb::dbWire_destroy [$net getWire]
    incr area_wires
  }
}
edit_report "released signal wires in the [dict size $filled] bins of the new cells removed: $area_wires"

# Wires of the nets whose pins changed
set unwired 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name]} {
    incr new_nets
  } elseif {[dict get $nets_before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr unwired
  }
}

global_route -end_incremental
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
if {$unguided > 0} {
  utl::error FLW 1115 "$unguided nets without a wire have no global route."
}

edit_report "cells before $cells_before, removed [llength $removed], new cone cells [llength $new_cells], new registers [llength $new_registers], new input buffers [llength $input_buffers], added by repair [expr {[llength [$block getInsts]] - $cells_before + [llength $removed] - [llength $new_cells] - [llength $new_registers] - [llength $input_buffers]}], cells after [llength [$block getInsts]]"
edit_report "changed registers [expr {[llength $changed_registers] + [llength $new_registers]}], new nets $new_nets, existing nets whose wire was removed $unwired"
set removed_file [open $::env(REPORTS_DIR)/7_counters_removed.txt w]
puts $removed_file [join [lsort $removed] \n]
close $removed_file

close $report

orfs_write_db $::env(RESULTS_DIR)/6_eco_input.odb
file copy -force $::env(RESULTS_DIR)/6_counters_base.sdc $::env(RESULTS_DIR)/6_eco_input.sdc
