# Timing and slew repair on the routed database, with extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_input.odb 6_eco_input.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set stage_start [clock seconds]

# Parasitics
# The SPEF comes from a session of its own, because extraction reorders the
# wires that the router keeps. It uses sign-off's extraction rules, so the
# repair sees sign-off's delays. Nets that the repair adds have no extracted
# values and are timed without wire load until the final report.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_input.spef
}

source [file join [file dirname [info script]] eco_figures.tcl]
source [file join [file dirname [info script]] eco_wires.tcl]

set report [open $::env(REPORTS_DIR)/7_eco.rpt w]
proc eco_report {line} {
  puts $::report $line
  puts "eco: $line"
}

eco_report [eco_figures before]

# Cells and connections before the repair
proc cell_state {inst} {
  set box [$inst getBBox]
  return [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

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

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Repair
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

set changed {}
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set changed $name 1
    incr new_cells
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    dict set changed $name 1
  }
}
set removed_cells [expr {[dict size $cells_before] - [llength [$block getInsts]] + $new_cells}]

# Slack before the reroute, in the repair's own view
eco_report [eco_figures repair]
set setup_endpoint [eco_endpoint slow max]
set hold_endpoint [eco_endpoint slow min]
eco_report [eco_endpoint_line "repair worst setup endpoint" $setup_endpoint]
eco_report [eco_endpoint_line "repair worst hold endpoint" $hold_endpoint]

global_route -end_incremental

# Wires of the touched nets
# A net is touched when its pins changed or when a cell on it is new,
# resized or moved. Its wire is removed and it is routed again along the
# incremental global route.
set touched 0
set kept {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set is_touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$is_touched} {
      break
    }
    set is_touched [dict exists $changed [[$iterm getInst] getName]]
  }
  if {$is_touched} {
    incr touched
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  } elseif {[$net getWire] ne "NULL"} {
    lappend kept $net
  }
}

# Cut wires on pins
# The router cuts a wire where a worker's box ends and writes both pieces
# with a truncated end at the cut. Where the cut lies on a pin of the same
# net (the M2 straps of the SDFH flops), a later incremental route takes the
# cut end for the pin's connection in the worker that starts at the cut, finds
# none of the pin's access points in that worker and stops with DRT-1231.
# The two pieces of every such cut in a kept wire are joined again, which
# leaves the metal as it was.

# Extent of a straight segment along its direction, with its end extensions
proc segment_extent {path axis} {
  lassign $path layer type points via rect rule
  set width [expr {$rule eq "" ? [$layer getWidth] : [$rule getWidth]}]
  set half [expr {$width / 2}]
  set ends {}
  foreach point $points {
    set ext [lindex $point 2]
    lappend ends [lindex $point $axis] [expr {$ext < 0 ? $half : $ext}]
  }
  lassign $ends first first_ext second second_ext
  if {$first > $second} {
    lassign [list $second $second_ext $first $first_ext] first first_ext second second_ext
  }
  return [list [expr {$first - $first_ext}] [expr {$second + $second_ext}]]
}

proc on_own_pin {net layer x y} {
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry pin_layer box
      if {$pin_layer eq $layer && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# Joins one cut on a pin of the net, and returns the new paths or nothing
proc join_cut {net paths} {
  set ends {}
  set nodes {}
  set index 0
  foreach path $paths {
    lassign $path layer type points via rect
    if {[llength $points] == 2 && $via eq "" && $rect eq ""} {
      foreach point $points side {0 1} {
        dict lappend ends [list $layer {*}[lrange $point 0 1]] [list $index $side]
      }
    } else {
      set at [lrange [lindex $points 0] 0 1]
      dict set nodes [list $layer {*}$at] 1
      if {$via ne ""} {
        set object [lindex $via 1]
        dict set nodes [list [$object getBottomLayer] {*}$at] 1
        dict set nodes [list [$object getTopLayer] {*}$at] 1
      }
    }
    incr index
  }
  dict for {key pieces} $ends {
    if {[llength $pieces] != 2 || [dict exists $nodes $key]} {
      continue
    }
    lassign $key layer x y
    lassign $pieces first second
    lassign $first first_index first_side
    lassign $second second_index second_side
    set first_path [lindex $paths $first_index]
    set second_path [lindex $paths $second_index]
    set first_far [lindex $first_path 2 [expr {1 - $first_side}]]
    set second_far [lindex $second_path 2 [expr {1 - $second_side}]]
    if {[lindex $first_far 1] == $y && [lindex $second_far 1] == $y} {
      set axis 0
    } elseif {[lindex $first_far 0] == $x && [lindex $second_far 0] == $x} {
      set axis 1
    } else {
      continue
    }
    set at [lindex [list $x $y] $axis]
    if {([lindex $first_far $axis] - $at) * ([lindex $second_far $axis] - $at) >= 0
        || [lindex $first_path 1] ne [lindex $second_path 1] || [lindex $first_path 5] ne [lindex $second_path 5]
        || ![on_own_pin $net $layer $x $y]} {
      continue
    }
    set joined [lreplace $first_path 2 2 [list $first_far $second_far]]
    lassign [segment_extent $first_path $axis] first_low first_high
    lassign [segment_extent $second_path $axis] second_low second_high
    set union [list [expr {min($first_low, $second_low)}] [expr {max($first_high, $second_high)}]]
    if {[segment_extent $joined $axis] ne $union} {
      continue
    }
    set paths [lreplace $paths $first_index $first_index $joined]
    return [lreplace $paths $second_index $second_index]
  }
  return {}
}

# Kept wires that meet a pin away from its access points
# A via or a truncated end on a pin ties the pin to the net in every worker
# box that holds it, so each such box must also hold one of the pin's access
# points. The check uses the access points that the flow's router stored in
# the database. A kept net that fails it even after the joins is routed
# again.
set access_points {}
set access_exact {}
foreach point [$block getAccessPoints] {
  if {[$point getMPin] ne "NULL"} {
    set mterm [[$point getMPin] getMTerm]
    dict lappend access_points $mterm [$point getPoint]
    dict set access_exact [list $mterm {*}[$point getPoint]] 1
  }
}
set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]

# Maps a point between an instance and its master, both ways
proc master_point {inst x y} {
  lassign [$inst getLocation] left bottom
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x - $left}] [expr {$y - $bottom}]] }
    MX { return [list [expr {$x - $left}] [expr {$bottom + $height - $y}]] }
    MY { return [list [expr {$left + $width - $x}] [expr {$y - $bottom}]] }
    R180 { return [list [expr {$left + $width - $x}] [expr {$bottom + $height - $y}]] }
  }
  return {}
}

proc instance_point {inst x y} {
  lassign [$inst getLocation] left bottom
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr {$left + $x}] [expr {$bottom + $y}]] }
    MX { return [list [expr {$left + $x}] [expr {$bottom + $height - $y}]] }
    MY { return [list [expr {$left + $width - $x}] [expr {$bottom + $y}]] }
    R180 { return [list [expr {$left + $width - $x}] [expr {$bottom + $height - $y}]] }
  }
  return {}
}

# GCells that hold a coordinate, as {low high} pairs: two on a GCell line
proc gcell_ranges {lines value} {
  set index [lsearch -sorted -integer -bisect $lines $value]
  set low [lindex $lines $index]
  set high [lindex $lines $index+1]
  if {$high eq ""} {
    set high [expr {$low + 1000000}]
  }
  set ranges [list $low $high]
  if {$index > 0 && $low == $value} {
    lappend ranges [lindex $lines $index-1] $low
  }
  return $ranges
}

proc reaches_access_point {iterm x y} {
  set inst [$iterm getInst]
  set mterm [$iterm getMTerm]
  set point [master_point $inst $x $y]
  if {$point eq "" || [dict exists $::access_exact [list $mterm {*}$point]]} {
    return 1
  }
  set points [expr {[dict exists $::access_points $mterm] ? [dict get $::access_points $mterm] : {}}]
  foreach {x_low x_high} [gcell_ranges $::grid_x $x] {
    foreach {y_low y_high} [gcell_ranges $::grid_y $y] {
      set found 0
      foreach point $points {
        lassign [instance_point $inst {*}$point] point_x point_y
        if {$x_low <= $point_x && $point_x <= $x_high && $y_low <= $point_y && $point_y <= $y_high} {
          set found 1
          break
        }
      }
      if {!$found} {
        return 0
      }
    }
  }
  return 1
}

# Whether every via and truncated end of the wire on a pin of the net
# reaches an access point
proc pins_reached {net paths} {
  set points {}
  foreach path $paths {
    lassign $path layer type route_points via
    if {$via ne ""} {
      set object [lindex $via 1]
      lassign [lindex $route_points 0] x y
      lappend points [$object getBottomLayer] $x $y [$object getTopLayer] $x $y
    } elseif {[llength $route_points] == 2} {
      foreach point $route_points {
        lassign $point x y ext
        if {$ext == 0} {
          lappend points $layer $x $y
        }
      }
    }
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    set right [$box xMax]
    set top [$box yMax]
    set geometries {}
    foreach {layer x y} $points {
      if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
        continue
      }
      if {$geometries eq ""} {
        foreach geometry [$iterm getGeometries] {
          lassign $geometry pin_layer pin_box
          lappend geometries [list $pin_layer [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
        }
      }
      foreach geometry $geometries {
        lassign $geometry pin_layer pin_left pin_bottom pin_right pin_top
        if {$pin_layer eq $layer && $pin_left <= $x && $x <= $pin_right && $pin_bottom <= $y && $y <= $pin_top
            && ![reaches_access_point $iterm $x $y]} {
          return 0
        }
      }
    }
  }
  return 1
}

# Joins and checks of the kept wires
# Every net keeps the guides of the incremental global route, so that the
# router can also rip up a kept wire where a marker needs it.
set joined_cuts 0
set joined_nets 0
set unread_wires 0
set unreached_nets 0
foreach net $kept {
  set wire [$net getWire]
  set paths [wire_paths $wire]
  if {$paths eq ""} {
    incr unread_wires
    continue
  }
  set cuts 0
  while {[set joined [join_cut $net $paths]] ne ""} {
    set paths $joined
    incr cuts
  }
  if {$cuts > 0} {
    write_wire $wire $paths
    if {[wire_paths $wire] ne $paths} {
      utl::error FLW 988 "The wire of [$net getName] did not read back as written."
    }
    incr joined_cuts $cuts
    incr joined_nets
    puts "eco: joined $cuts cut(s) on pins of [$net getName]"
  }
  if {![pins_reached $net $paths]} {
    incr unreached_nets
    puts "eco: [$net getName] meets a pin away from its access points and is routed again"
    odb::dbWire_destroy $wire
    continue
  }
}

set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr rerouted
  }
}

eco_report "changed cells [dict size $changed] (new $new_cells, resized or moved [expr {[dict size $changed] - $new_cells}]), removed cells $removed_cells"
eco_report "nets touched $touched, nets rerouted $rerouted, cuts on pins joined $joined_cuts in $joined_nets kept wires, kept wires routed again for pins away from access points $unreached_nets, wires not read $unread_wires"
orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb

# Detailed route of the touched nets
# A kept wire can still tie a pin to a worker that holds none of the pin's
# access points, which stops the router with DRT-1231 on a net that the
# repair left alone. The wire of that net is then removed and the route runs
# again along its guides, at most three times a pass.
proc route_pass {pass iterations} {
  set drc_report $::env(REPORTS_DIR)/7_eco_drc_$pass.rpt
  for {set try 1} {1} {incr try} {
    lassign [default_ends $::block] plain changed
    eco_report "route pass $pass, try $try: ends with an extension written as default ends $plain, with changed metal [llength $changed]"
    foreach end $changed {
      eco_report "  end set to the default: $end"
    }
    set route_log $::env(LOG_DIR)/7_eco_route_${pass}_$try.log
    utl::teeFileBegin $route_log
    set failed [catch {
      detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
    } message]
    utl::teeFileEnd
    if {!$failed} {
      break
    }
    set log_file [open $route_log r]
    set log_text [read $log_file]
    close $log_file
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log_text -> pin_name]} {
      error "The ECO's detailed route stopped: $message"
    }
    if {$try >= 3} {
      utl::error FLW 992 "The ECO's detailed route stopped on DRT-1231 in $try tries, last at $pin_name."
    }
    set slash [string last / $pin_name]
    set inst [$::block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 991 "DRT-1231 names $pin_name, which is not in the database."
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 989 "DRT-1231 at $pin_name on [$net getName], which was already routed again."
    }
    odb::dbWire_destroy [$net getWire]
    incr ::rerouted
    eco_report "route pass $pass, try $try stopped with DRT-1231 at $pin_name: [$net getName] routed again"
  }
  set lone [lone_points $::block]
  if {$lone ne ""} {
    utl::error FLW 1344 "The ECO's detailed route wrote [llength $lone] paths of a single point, first [lindex $lone 0]: an end point was dropped and the net is open."
  }
  set drc_file [open $drc_report r]
  set text [read $drc_file]
  close $drc_file
  return $text
}

# Marker boxes in database units, widened by a margin
proc marker_boxes {text margin} {
  set dbu [$::block getDbUnitsPerMicron]
  set boxes {}
  foreach {match x_low y_low x_high y_high} [regexp -all -inline \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [expr {round($x_low * $dbu) - $margin}] [expr {round($y_low * $dbu) - $margin}] \
      [expr {round($x_high * $dbu) + $margin}] [expr {round($y_high * $dbu) + $margin}]]
  }
  return $boxes
}

proc near_markers {paths boxes} {
  foreach path $paths {
    set points [lindex $path 2]
    if {$points eq ""} {
      continue
    }
    set xs {}
    set ys {}
    foreach point $points {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    foreach box $boxes {
      lassign $box left bottom right top
      if {$x_low <= $right && $x_high >= $left && $y_low <= $top && $y_high >= $bottom} {
        return 1
      }
    }
  }
  return 0
}

# Markers left by a pass
# Should the router leave markers, the wires of every signal net named in a
# marker are removed, and so are those of every signal net with a wire
# within 1 um of a marker, and the next pass routes them again along their
# guides. In one try, removing only the named nets and routing them again
# gave the same markers back.
set route_start [clock seconds]
set pass_iterations {64 64 64}
for {set pass 1} {1} {incr pass} {
  set text [route_pass $pass [lindex $pass_iterations $pass-1]]
  set markers [regexp -all -line {^violation type:} $text]
  eco_report "route pass $pass: router markers $markers, [expr {[clock seconds] - $route_start}] s"
  if {$markers == 0} {
    break
  }
  if {$pass == [llength $pass_iterations]} {
    utl::error FLW 993 "The ECO's detailed route left $markers markers after $pass passes."
  }
  set named {}
  foreach name [regexp -all -inline {net:\S+} $text] {
    dict set named [string range $name 4 end] 1
  }
  set boxes [marker_boxes $text 1000]
  set removed_named 0
  set removed_near 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[dict exists $named [$net getName]]} {
      incr removed_named
    } elseif {[near_markers [wire_paths [$net getWire]] $boxes]} {
      incr removed_near
    } else {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  if {$removed_named + $removed_near == 0} {
    utl::error FLW 987 "The ECO's detailed route left $markers markers on no signal net with a wire."
  }
  eco_report "route pass $pass: wires removed of $removed_named nets in markers and $removed_near nets near them"
}
if {![design_is_routed]} {
  utl::error FLW 995 "The ECO left unrouted nets."
}
eco_report "nets rerouted in all $rerouted, detailed route [expr {[clock seconds] - $route_start}] s"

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
eco_report [eco_figures after]
eco_report [eco_endpoint_line "after, repair's worst setup endpoint" [eco_endpoint slow max [lindex $setup_endpoint 0]]]
eco_report [eco_endpoint_line "after, repair's worst hold endpoint" [eco_endpoint slow min [lindex $hold_endpoint 0]]]
eco_report [eco_endpoint_line "after, worst setup endpoint" [eco_endpoint slow max]]
eco_report [eco_endpoint_line "after, worst hold endpoint" [eco_endpoint slow min]]
eco_report "stage [expr {[clock seconds] - $stage_start}] s"
close $report
