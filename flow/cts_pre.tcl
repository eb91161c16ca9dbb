# Clock trunk, lane clock roots and clock gates, before the tree is built

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffer_master [[ord::get_db] findMaster $::env(RRU_CLOCK_BUFFER)]

# Clock wires
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 and above at about 19 ohm/um.
set_wire_rc -clock -layer M5

# Buffer on a clock net, driving the given loads
# The buffers are made with odb, because the tree builder skips a net that
# insert_buffer has driven (CTS-0105), taking it for a finished tree.
proc clock_buffer {name master x y input_net loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output_net
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $output_net
}

# Cell fixed on the nearest site of the row at y
# The tree builder moves the driver of each net that it builds to the middle
# of the net's sinks (the shift gate went 90 um, to the lane muxes), so every
# driver placed here on purpose is fixed.
proc place_on_row {inst x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      set site [[$row getSite] getWidth]
      set x [expr {[$box xMin] + (($x - [[$inst getMaster] getWidth] / 2 - [$box xMin]) / $site) * $site}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      return
    }
  }
  utl::error FLW 404 "No row at ($x, $y) for [$inst getName]."
}

proc clock_gate_loads {net} {
  lmap iterm [$net getITerms] {
    expr {![$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
  }
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Lane clock muxes
# Each mux is placed under its clock pin, at the top of the capture band, and
# sized up, because every picosecond from the pin to the capture flops is
# taken from hold at the pins.
set mux_master [[ord::get_db] findMaster $::env(RRU_LANE_MUX_CELL)]
set lane_nets {}
foreach lane {0 1 2 3} {
  set loads [[[$block findBTerm rxclk$lane] getNet] getITerms]
  if {[llength $loads] != 1} {
    utl::error FLW 401 "rxclk$lane drives [llength $loads] pins, one clock mux input expected."
  }
  set mux [[lindex $loads 0] getInst]
  lassign [pin_center [$block findBTerm rxclk$lane]] pin_x
  $mux swapMaster $mux_master
  $mux setLocation [expr {$pin_x - [$mux_master getWidth] / 2}] [expr {[$core yMax] - $row_height}]
  dict set lane_mux $lane $mux
  lappend lane_nets [[$mux getFirstOutput] getNet]
}

# Lane roots
# The capture flops and the eight entry clock gates of a lane hang on one
# buffer beside the mux, so that the mux drives a single input. The gates are
# held off the tree like the fclk gates below, and the tree builder moves
# each of them to the middle of its entry's flops, where its weak output
# drives the shortest wire.
foreach lane {0 1 2 3} {
  set mux_net [lindex $lane_nets $lane]
  set gates [clock_gate_loads $mux_net]
  if {[llength $gates] != 8} {
    utl::error FLW 403 "Lane $lane has [llength $gates] clock gates on its mux, 8 expected."
  }
  lassign [pin_center [$block findBTerm rxclk$lane]] pin_x
  set loads [lmap iterm [$mux_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set root_y [expr {[$core yMax] - 2 * $row_height}]
  set lane_net [clock_buffer lane${lane}_clock_root $buffer_master $pin_x $root_y $mux_net $loads]
  place_on_row [$block findInst lane${lane}_clock_root] $pin_x $root_y
  lset lane_nets $lane $lane_net
  dict set root_clock $lane_net rxclk$lane
}

# Macro clock drivers
# A macro clock pin loads its clock gate with 25 fF, which gave 310 ps of
# slew and 150 ps of delay through an ICGx1. Each gets a buffer at the pin.
set fclk_net [[$block findBTerm fclk] getNet]
set drivers 0
foreach iterm [clock_gate_loads $fclk_net] {
  set gated_net [[[$iterm getInst] getFirstOutput] getNet]
  foreach load [$gated_net getITerms] {
    if {![$load isOutputSignal] && [[[$load getInst] getMaster] isBlock]} {
      lassign [$load getAvgXY] found x y
      clock_buffer [[$load getInst] getName]_[[$load getMTerm] getName] $buffer_master $x $y $gated_net [list $load]
      incr drivers
    }
  }
}
puts "Clock gates: $drivers macro clock pins buffered"

# Clock gates off the tree
# The tree builder takes every clock gate for a macro sink, builds a tree of
# its own to them and then delays the register tree to match (47 delay
# buffers, 230 ps on fclk). So the clock pin of every gate, and of the gate
# that passes fclk to the lane muxes in shift, is disconnected here, and
# cts_gates.tcl connects it to the built tree. The net that it came from is
# kept as a property of the instance.
dict set root_clock $fclk_net fclk
set held {}
dict for {net clock} $root_clock {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      continue
    }
    odb::dbStringProperty_create $inst clock_root [$net getName]
    odb::dbStringProperty_create $inst clock_name $clock
    odb::dbStringProperty_create $inst clock_pin [[$iterm getMTerm] getName]
    $iterm disconnect
    lappend held $inst
  }
}
puts "Clock gates: [llength $held] gate clock pins held off the tree"

# fclk trunk
# One buffer stands at the pin, in the gap between the macro pairs of
# columns 4 and 5, and one in the first full row above the macro row. The
# tree is built from the second one.
lassign [pin_center [$block findBTerm fclk]] trunk_x
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set trunk_top ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $macro_top && [$box dx] > [$core dx] / 2 && ($trunk_top eq "" || [$box yMin] < $trunk_top)} {
    set trunk_top [$box yMin]
  }
}
if {$trunk_top eq ""} {
  utl::error FLW 402 "No full row above the macro row."
}
set loads [lmap iterm [$fclk_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
set trunk_net [clock_buffer clock_trunk_root $buffer_master $trunk_x [$core yMin] $fclk_net $loads]
set loads [lmap iterm [$trunk_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
set tap_net [clock_buffer clock_trunk_top $buffer_master $trunk_x $trunk_top $trunk_net $loads]
place_on_row [$block findInst clock_trunk_root] $trunk_x [$core yMin]
place_on_row [$block findInst clock_trunk_top] $trunk_x $trunk_top

# Shift clock gate
# The gate that passes fclk to the four lane muxes in shift stands beside
# the trunk's upper buffer and hangs on its net, so that fclk reaches the lane
# registers in shift as early as the tree allows. Placed among the lanes it
# clocked them 240 ps after the fabric registers.
foreach inst $held {
  if {[[odb::dbStringProperty_find $inst clock_name] getValue] eq "fclk" && ![string match ICG* [[$inst getMaster] getName]]} {
    place_on_row $inst $trunk_x [expr {$trunk_top + $row_height}]
  }
}

# Trunk rule
# Double width and spacing on the trunk, which runs 35 um between the macro
# pairs. The short pin net keeps the default rule, because a double-width
# wire on the 24 nm pin broke the M5 rectangle rule there.
create_ndr -name clock_trunk -width {M1:M7 *2} -spacing {M1:M7 *2}
assign_ndr -ndr clock_trunk -net [$trunk_net getName]

# Nets for the tree builder
# Without the list it would buffer the trunk again. A net behind a gate or
# a mux gets a tree only if it is listed. The flow's cts.tcl reads CTS_ARGS
# after this script, so the list is passed there.
set tree_nets [list [$tap_net getName]]
foreach net $lane_nets {
  lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $held $inst] >= 0} {
    set net [[$inst getFirstOutput] getNet]
    if {[llength [$net getITerms]] > 2} {
      lappend tree_nets [$net getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $tree_nets]]
puts [format "Clock trunk: from (%.2f, %.2f) to (%.2f, %.2f), %d nets for the tree" \
  [expr {double($trunk_x) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double($trunk_x) / $dbu}] [expr {double($trunk_top) / $dbu}] [llength $tree_nets]]
