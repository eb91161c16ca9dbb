# Wire end with an extension through detailed_route, with and without default_ends

source [file dirname [file normalize [info script]]]/../../flow/eco_wires.tcl

set case_dir /tmp/eco_wires_case
if {[info exists ::env(ECO_WIRES_CASE_DIR)]} {
  set case_dir $::env(ECO_WIRES_CASE_DIR)
}
file mkdir $case_dir

# Two buffers and one net
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] eco_wires_case]
$block setDefUnits 1000
$block setDieArea [odb::Rect "" 0 0 5400 5400]
set master [$db findMaster BUFx2_ASAP7_75t_R]
for {set i 0} {$i < 12} {incr i} {
  odb::dbRow_create $block row_$i [$master getSite] 1080 [expr {1080 + $i * 270}] \
    [expr {$i % 2 ? "MX" : "R0"}] HORIZONTAL 60 54
}
source $platform/openRoad/make_tracks.tcl

set net [odb::dbNet_create $block link]
foreach {name x y pin} {driver 1296 1620 Y load 3780 3240 A} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm $pin] connect $net
}

set_routing_layers -signal M2-M7
global_route
detailed_route -verbose 0

# Extended end on a straight segment
set paths [wire_paths [$net getWire]]
set index [lsearch -exact [lmap path $paths {llength [lindex $path 2]}] 2]
if {$index < 0} {
  error "eco-wires: the routed net has no straight segment to change."
}
set layer [lindex $paths $index 0]
set layer_name [$layer getName]
set points [lmap point [lindex $paths $index 2] {lrange $point 0 1}]
lassign $points first second
# The router takes the lower point as the begin, so the extension goes on the higher one.
set high [expr {[lindex $second 0] + [lindex $second 1] > [lindex $first 0] + [lindex $first 1]}]
set begin [lindex $points [expr {1 - $high}]]
set end [lindex $points $high]
lset paths $index 2 $high 2 [expr {[$layer getWidth] / 2}]
write_wire [$net getWire] $paths
write_db $case_dir/start.odb
write_def $case_dir/start.def

# Each route runs in its own openroad on a written database. Within one process
# the router keeps the nets that it routed before and reads none of their wires
# again, and clearing the database before read_db crashes this build.
proc route_copy {name} {
  set log $::case_dir/$name.log
  if {[catch {
    exec openroad -exit -no_init -no_splash -threads 4 /dev/stdin \
      << "read_db $::case_dir/$name.odb
          detailed_route -verbose 0
          write_db $::case_dir/${name}_routed.odb
          write_def $::case_dir/${name}_routed.def" \
      > $log 2>@1
  }]} {
    error "eco-wires: detailed_route of $name.odb failed, see $log"
  }
  set copy [odb::dbDatabase_create]
  odb::read_db $copy $::case_dir/${name}_routed.odb
  return [[$copy getChip] getBlock]
}

# Segments of the net on one layer
proc layer_segments {block layer_name} {
  set segments {}
  foreach path [wire_paths [[$block findNet link] getWire]] {
    lassign $path layer type points via rect
    if {[$layer getName] eq $layer_name && $via eq "" && $rect eq ""} {
      lappend segments [lmap point $points {lrange $point 0 1}]
    }
  }
  return $segments
}

# Route with the extended end
set routed [route_copy start]
if {[lsearch -exact [layer_segments $routed $layer_name] [list $begin]] < 0} {
  error "eco-wires: detailed_route kept the $layer_name segment from ($begin) to ($end)."
}
puts "eco-wires: detailed_route dropped the end point: link $layer_name $begin"

# Single points seen by the ECO check
set lone [lone_points $routed]
if {[lsearch -exact $lone [list link $layer_name {*}$begin]] < 0} {
  error "eco-wires: lone_points did not find the dropped end, it gave: $lone"
}
puts "eco-wires: lone_points gives [llength $lone] path of a single point, so FLW 1344 stops the ECO"

# Route after default_ends
lassign [default_ends $block] plain changed
if {$plain == 0 || $changed ne ""} {
  error "eco-wires: default_ends wrote $plain plain ends and changed metal at: $changed"
}
write_db $case_dir/default_ends.odb
set routed [route_copy default_ends]
set lone [lone_points $routed]
if {$lone ne ""} {
  error "eco-wires: detailed_route after default_ends left paths of a single point: $lone"
}
if {[lsearch -exact [layer_segments $routed $layer_name] [list $begin $end]] < 0} {
  error "eco-wires: detailed_route after default_ends lost the $layer_name segment from ($begin) to ($end)."
}
puts "eco-wires: with default_ends the $layer_name segment keeps ($begin) to ($end)"

puts "eco-wires: case passed"
