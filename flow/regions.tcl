# Placement regions: lane capture bands and FIFOs under the north pins, and
# the tag table with the order engine above the ID and link macros

# The flow sources this file inside a procedure, so the data that the
# procedures below share is declared global.
global group_of sequential reached row_height

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# Named members
# Flops and clock gates keep their RTL path in flat synthesis, so they are
# found by name. The decoder's update tags sit with the tag table, because
# each of them drives a 256-way decode there, and a tag register in the west
# half put 230 ps of wire on that path. The line buffer's write enable
# registers take the end of the tag table's 256:1 status lookup, so they sit
# there too and the enables cross to the macros in a cycle of their own.
# Placed beside their macros they cost 100 ps of wire on the lookup path.
# Combinational cells are renamed, and join a group below when every register
# they read, or every register they feed, is in that group.
set named_groups {
  capture0 {u_lane0.capture_q*}
  capture1 {u_lane1.capture_q*}
  capture2 {u_lane2.capture_q*}
  capture3 {u_lane3.capture_q*}
  fifo0    {u_lane0.*}
  fifo1    {u_lane1.*}
  fifo2    {u_lane2.*}
  fifo3    {u_lane3.*}
  core     {u_tag_table.* u_order_engine.* u_decoder.update_data_valid* u_decoder.update_data_tag*
            u_decoder.update_ndr_valid* u_decoder.update_ndr0_tag* u_decoder.update_ndr1_tag*
            u_line_buffer.column_write* u_line_buffer.parity_write*}
}
set group_of {}
set sequential {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[$master isSequential] || [string match ICG* [$master getName]]} {
    dict set sequential $inst 1
  }
  foreach {group patterns} $named_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set group_of $inst $group
        break
      }
    }
    if {[dict exists $group_of $inst]} {
      break
    }
  }
}

# Groups that a cell's registers belong to, looking back or forward through
# combinational logic. Ports, macros and registers of no group count as other.
proc register_groups {inst direction} {
  global group_of sequential reached
  if {[dict exists $reached $direction $inst]} {
    return [dict get $reached $direction $inst]
  }
  dict set reached $direction $inst {}
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set io [$iterm getIoType]
    if {($direction eq "back" && $io ne "INPUT") || ($direction eq "forward" && $io ne "OUTPUT")} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend groups other
    }
    foreach other [$net getITerms] {
      set other_io [$other getIoType]
      if {($direction eq "back" && $other_io ne "OUTPUT") || ($direction eq "forward" && $other_io ne "INPUT")} {
        continue
      }
      set next [$other getInst]
      if {$next eq $inst} {
        continue
      }
      if {[dict exists $sequential $next] || [[$next getMaster] isBlock]} {
        lappend groups [expr {[dict exists $group_of $next] ? [dict get $group_of $next] : "other"}]
      } else {
        lappend groups {*}[register_groups $next $direction]
      }
    }
  }
  set groups [lsort -unique $groups]
  dict set reached $direction $inst $groups
  return $groups
}

set reached {back {} forward {}}
set joined 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [dict exists $sequential $inst]
      || [dict exists $group_of $inst]} {
    continue
  }
  foreach direction {back forward} {
    set groups [register_groups $inst $direction]
    if {[llength $groups] == 1 && $groups ne "other"} {
      dict set group_of $inst $groups
      incr joined
      break
    }
  }
}
puts "Regions: $joined combinational cells joined a group"

# Member area of each group
set area {}
foreach group [dict keys $named_groups] {
  dict set area $group 0.0
}
dict for {inst group} $group_of {
  set master [$inst getMaster]
  dict set area $group [expr {[dict get $area $group] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Height in whole rows that holds an area at the target utilisation
proc band_height {area width} {
  global row_height
  set rows [expr {int(ceil($area / ($::env(RRU_REGION_UTILIZATION) / 100.0) / $width / $row_height))}]
  return [expr {$rows * $row_height}]
}

# Lane bands
# A lane spans its own pins on the north edge, less a 1 um channel at either
# side for the lane clock tree. Four rows between the core edge and the
# capture band are left for the port buffers.
set boxes {}
set port_strip [expr {4 * $row_height}]
set lane_bottom $core_uy
foreach lane {0 1 2 3} {
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^(rx${lane}_data\\\[|rxclk${lane}\$)" [$bterm getName]]} {
      set pin_box [$bterm getBBox]
      lappend xs [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
    }
  }
  set lx [snap [expr {max($core_lx, [tcl::mathfunc::min {*}$xs]) + 1.0}] $site_width]
  set ux [snap [expr {min($core_ux, [tcl::mathfunc::max {*}$xs]) - 1.0}] $site_width]

  set top [expr {$core_uy - $port_strip}]
  set bottom [expr {$top - [band_height [dict get $area capture$lane] [expr {$ux - $lx}]]}]
  dict set boxes capture$lane [list $lx $bottom $ux $top]

  set top $bottom
  set bottom [expr {$top - [band_height [dict get $area fifo$lane] [expr {$ux - $lx}]]}]
  dict set boxes fifo$lane [list $lx $bottom $ux $top]
  set lane_bottom [expr {min($lane_bottom, $bottom)}]
  set lane_east $ux
}

# Tag table and order engine
# They share the east half right above the macro row, which ends with the ID
# and link pair, so the link read data reaches the ready flops in one cycle.
# The region starts east of lane 3's FIFO and stops short of the north edge,
# where the response register stands under its pins.
set macro_top $core_ly
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, double([[$inst getBBox] yMax]) / $dbu)}]
  }
}
set lx [snap [expr {max(($core_lx + $core_ux) / 2, $lane_east + 2.0)}] $site_width]
set ux [snap [expr {$core_ux - 1.0}] $site_width]
set bottom [expr {ceil(($macro_top + $::env(MACRO_ROWS_HALO_Y) - $core_ly) / $row_height) * $row_height + $core_ly}]
set top [expr {$bottom + [band_height [dict get $area core] [expr {$ux - $lx}]]}]
set response_band 5.0
if {$top > $core_uy - $response_band} {
  utl::error FLW 940 [format "The core region (top %.2f um) leaves less than %.1f um for the response register." \
    $top $response_band]
}
dict set boxes core [list $lx $bottom $ux $top]

# Fences
# Each box and each member is also kept as a property, because the fences
# are released before legalisation and the reports and the floorplan check
# still need them.
set report [open $::env(REPORTS_DIR)/regions.rpt w]
puts $report [format "%-9s %-31s %8s %10s %10s %6s" region "box (um)" members "cells um2" "box um2" util]
dict for {group box} $boxes {
  lassign $box lx ly ux uy
  set region [odb::dbRegion_create $block $group]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set db_group [odb::dbGroup_create $region $group]
  odb::dbStringProperty_create $block fence_$group [lmap value $box {expr {round($value * $dbu)}}]
  set members 0
  dict for {inst member_group} $group_of {
    if {$member_group eq $group} {
      $db_group addInst $inst
      odb::dbStringProperty_create $inst fence $group
      incr members
    }
  }
  set box_area [expr {($ux - $lx) * ($uy - $ly)}]
  puts $report [format "%-9s %7.2f %7.2f %7.2f %7.2f %8d %10.1f %10.1f %5.1f%%" $group $lx $ly $ux $uy \
    $members [dict get $area $group] $box_area [expr {100 * [dict get $area $group] / $box_area}]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/regions.rpt]
