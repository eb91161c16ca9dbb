# Metal mend of the fclk trunk's root net
# Not run by the build. It puts back the M4 piece of clock_trunk_root_net
# between the via stack on the trunk root's output and the M5 riser, as the
# router draws the net's other M4 pieces, with its non-default rule. The
# script stops unless it finds exactly two M4 landings of the net that no M4
# piece reaches, on one horizontal track.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set net_name clock_trunk_root_net
set net [$block findNet $net_name]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  utl::error FLW 1321 "$net_name has no wire."
}
set layer [[[ord::get_db] getTech] findLayer M4]

# M4 pieces and landings
set pieces {}
set landings {}
set decoder [odb::dbWireDecoder]
$decoder begin [$net getWire]
set path_layer ""
set last ""
while {1} {
  set op [$decoder next]
  if {$op == $odb::dbWireDecoder_END_DECODE} {
    break
  }
  if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
    set path_layer [[$decoder getLayer] getName]
    set last ""
  } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
    set point [lrange [$decoder getPoint] 0 1]
    if {$path_layer eq "M4"} {
      lappend landings $point
      if {$last ne ""} {
        lappend pieces [list {*}$last {*}$point]
      }
    }
    set last $point
  } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
    set via [$decoder getTechVia]
    set point [lrange [$decoder getPoint] 0 1]
    if {[[$via getTopLayer] getName] eq "M4" || [[$via getBottomLayer] getName] eq "M4"} {
      lappend landings $point
    }
    set path_layer [[$decoder getLayer] getName]
    set last $point
  }
}

proc on_piece {point piece} {
  lassign $point x y
  lassign $piece x1 y1 x2 y2
  return [expr {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)}]
}

set loose {}
foreach point [lsort -unique $landings] {
  set reached 0
  foreach piece $pieces {
    if {[on_piece $point $piece]} {
      set reached 1
    }
  }
  if {!$reached} {
    lappend loose $point
  }
}
if {[llength $loose] != 2 || [lindex $loose 0 1] != [lindex $loose 1 1]} {
  utl::error FLW 1322 "$net_name has M4 landings $loose that no M4 piece reaches, two on one track expected."
}
lassign $loose from to

# The missing piece
set rule [[$net getNonDefaultRule] getLayerRule $layer]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED $rule
$encoder addPoint {*}$from 24
$encoder addPoint {*}$to 24
$encoder end
puts "mend: $net_name M4 piece added from [join $from ,] to [join $to ,]"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
