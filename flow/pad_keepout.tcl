# M3 keep-out beside the supply via pads while an ECO routes
# The manual asks 25 nm from the end of an M3 pad 36 nm or less tall to a
# wire's side (M3.S.2), and the router keeps the technology LEF's 18 nm. The
# base was routed while the supply stacks still had 90 nm fills, so its wires
# stay clear of the narrowed pads, but an ECO's route may put a wire on the
# next track, 20 nm from a pad end. Each pad end therefore gets an obstruction
# 7 nm wide for the ECO's route, and the obstructions go again after it.

source $::env(SCRIPTS_DIR)/load.tcl
set database $::env(RRU_KEEPOUT_DATABASE)
load_design $database.odb $database.sdc
set block [ord::get_db_block]
set m3 [[[ord::get_db] getTech] findLayer M3]
set reach 7
set short_edge 36

# M3 pads of the supply vias, one box a via place
set pads {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $m3} {
          continue
        }
        set corners [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        if {[dict exists $pads "$x $y"]} {
          lassign [dict get $pads "$x $y"] left bottom right top
          lassign $corners x0 y0 x1 y1
          set corners [list [expr {min($left, $x0)}] [expr {min($bottom, $y0)}] [expr {max($right, $x1)}] [expr {max($top, $y1)}]]
        }
        dict set pads "$x $y" $corners
      }
    }
  }
}

# Strips beyond each short end
set strips {}
dict for {place corners} $pads {
  lassign $corners left bottom right top
  if {$top - $bottom <= $short_edge && $right - $left > $top - $bottom} {
    dict set strips "[expr {$left - $reach}] $bottom $left $top" 1
    dict set strips "$right $bottom [expr {$right + $reach}] $top" 1
  } elseif {$right - $left <= $short_edge && $top - $bottom > $right - $left} {
    dict set strips "$left [expr {$bottom - $reach}] $right $bottom" 1
    dict set strips "$left $top $right [expr {$top + $reach}]" 1
  }
}
if {[dict size $strips] == 0} {
  utl::error FLW 1351 "No supply via pad on M3 has a short end."
}

# Obstructions that are already strips
set present {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set key "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$box getTechLayer] eq $m3 && [dict exists $strips $key]} {
    dict set present $key $obstruction
  }
}

if {$::env(RRU_KEEPOUT) eq "add"} {
  set added 0
  foreach key [dict keys $strips] {
    if {![dict exists $present $key]} {
      odb::dbObstruction_create $block $m3 {*}$key
      incr added
    }
  }
  puts "keepout: [dict size $pads] supply via places, [dict size $strips] M3 strips, $added added"
} elseif {$::env(RRU_KEEPOUT) eq "remove"} {
  if {[dict size $present] != [dict size $strips]} {
    utl::error FLW 1352 "[dict size $present] of [dict size $strips] M3 strips found to remove."
  }
  dict for {key obstruction} $present {
    odb::dbObstruction_destroy $obstruction
  }
  puts "keepout: [dict size $present] M3 strips removed"
} else {
  utl::error FLW 1353 "RRU_KEEPOUT is $::env(RRU_KEEPOUT), add or remove expected."
}

orfs_write_db $::env(RESULTS_DIR)/$database.odb
