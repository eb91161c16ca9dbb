# Kit rules that the router's technology rules do not hold
# The design rule manual is stricter than the technology LEF in two places
# that the routed database breaks, and both are mended here without moving a
# cell or a signal wire.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Trunk width on M4 to M7
# A width across the routing direction that is an even multiple of the
# minimum is not allowed there (M4.W.3 to M7.W.3), and the trunk's rule gives
# double width. The trunk's wires keep their centre lines and take the
# minimum width, which only widens their gaps. M1 to M3 have no such rule and
# keep double width.
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  utl::error FLW 1331 "The database has no clock_trunk rule."
}

foreach name {M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    utl::error FLW 1332 "The clock_trunk rule has no $name width."
  }
  set width [$layer_rule getWidth]
  set minimum [$layer getWidth]
  if {$width % $minimum != 0 || ($width / $minimum) % 2 == 0} {
    puts "kit rules: trunk $name width [expr {$width / 1000.0}] um set to [expr {$minimum / 1000.0}] um"
    $layer_rule setWidth $minimum
  }
}

# The wires take the rule's widths when they are written. The GDS is checked
# by the project's metal rules check.
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $rule} {
    lappend trunk_nets [$net getName]
  }
}
if {[llength $trunk_nets] == 0} {
  utl::error FLW 1333 "No net is on the clock_trunk rule."
}
puts "kit rules: nets on the trunk rule: $trunk_nets"

# Supply via stacks from M2 to M5
# The M2 to M3 via of each stack has three cuts, so its M3 pad reaches 5 nm
# past the M3 to M4 via's pad. That end lies 21 nm from a wire on the next M3
# track, where a pad end of 36 nm or less needs 25 nm to a wire's side
# (M3.S.2). With two cuts the pad lies inside the upper via's pad, 26 nm from
# that wire. The power grid also drew an M3 fill over both pads to square
# them, which reaches as far, and it goes too.
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set wide {}
foreach via [$block getVias] {
  if {[$via getBottomLayer] ne $m2 || [$via getTopLayer] ne $m3 || ![$via hasParams]} {
    continue
  }
  set params [$via getViaParams]
  if {[$params getNumCutRows] == 1 && [$params getNumCutCols] == 3} {
    lappend wide $via
  }
}
if {[llength $wide] != 1} {
  utl::error FLW 1336 "[llength $wide] M2 to M3 supply vias of three cuts in a row, one expected."
}
set wide [lindex $wide 0]

set params [$wide getViaParams]
$params setNumCutCols 2
set narrow_name [regsub {_1_3_} [$wide getName] {_1_2_}]
if {$narrow_name eq [$wide getName] || [$block findVia $narrow_name] ne "NULL"} {
  utl::error FLW 1337 "No new name for the two-cut form of [$wide getName]."
}
set narrow [odb::dbVia_create $block $narrow_name]
$narrow setViaParams $params

set pad [lindex [lsort -integer -decreasing [lmap box [$wide getBoxes] {
  expr {[$box getTechLayer] eq $m3 ? [$box getDX] : 0}
}]] 0]
set replaced 0
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    set places {}
    set fills {}
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] eq $wide} {
        lassign [$box getViaXY] x y
        lappend places $x $y [$box getWireShapeType] $box
      } elseif {![$box isVia] && [$box getTechLayer] eq $m3 && [$box getWireShapeType] eq "DRCFILL" && [$box getDX] == $pad} {
        dict set fills "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]" $box
      }
    }
    foreach {x y shape box} $places {
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $narrow $x $y $shape
      incr replaced
      if {[dict exists $fills "$x $y"]} {
        odb::dbSBox_destroy [dict get $fills "$x $y"]
        dict unset fills "$x $y"
        incr removed
      }
    }
  }
}
if {$replaced == 0 || $removed != $replaced} {
  utl::error FLW 1338 "$replaced supply vias replaced and $removed M3 fills removed, as many expected."
}
puts "kit rules: $replaced supply vias [$wide getName] replaced by $narrow_name, and their M3 fills removed"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
