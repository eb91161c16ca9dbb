# Wire paths of a routed database, for the timing ECO and its checks

set decoder [odb::dbWireDecoder]
set encoder [odb::dbWireEncoder]

# Paths of a wire as {layer type points via rect rule}, or nothing when the
# wire holds more than the router's own paths
proc wire_paths {wire} {
  $::decoder begin $wire
  set paths {}
  while {[set op [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend paths [list [$::decoder getLayer] [$::decoder getWireType] {} {} {} {}]
      continue
    }
    if {$paths eq "" || [lindex $paths end 3] ne "" || [lindex $paths end 4] ne ""} {
      return {}
    }
    if {$op == $odb::dbWireDecoder_RULE && [lindex $paths end 2] eq ""} {
      lset paths end 5 [$::decoder getRule]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lset paths end 2 end+1 [concat [$::decoder getPoint] -1]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lset paths end 2 end+1 [$::decoder getPoint_ext]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lset paths end 3 [list tech [$::decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lset paths end 3 [list block [$::decoder getVia]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # The decoder gives the patch's offsets only through output arguments,
      # so they are read from the wire's data behind the opcode.
      set index [$::decoder getJunctionId]
      set offsets {}
      for {set i 0} {$i < 4} {incr i} {
        lappend offsets [$wire getData [expr {$index + $i}]]
      }
      lset paths end 4 $offsets
    } else {
      return {}
    }
  }
  return $paths
}

proc write_wire {wire paths} {
  $::encoder begin $wire
  foreach path $paths {
    lassign $path layer type points via rect rule
    if {$rule eq ""} {
      $::encoder newPath $layer $type
    } else {
      $::encoder newPath $layer $type $rule
    }
    foreach point $points {
      lassign $point x y ext
      if {$ext < 0} {
        $::encoder addPoint $x $y
      } else {
        $::encoder addPoint $x $y $ext
      }
    }
    if {$via ne ""} {
      lassign $via kind object
      if {$kind eq "tech"} {
        $::encoder addTechVia $object
      } else {
        $::encoder addVia $object
      }
    }
    if {$rect ne ""} {
      $::encoder addRect {*}$rect
    }
  }
  $::encoder end
}

# Ends with an extension before a detailed route
# The router reads an end with an extension as a variable end, and when one
# of its workers redraws the begin of such a segment, its writer tests the
# begin's style for the end (io::Writer::updateDbConn) and writes no end
# point. The segment is then lost and its net left open. Every extension of
# half the path's width, which is the default, is written as a plain point,
# so that the metal stays as it was. Any other extension is set to the
# default too and reported, since it changes the metal at that end.
proc default_ends {block} {
  set plain 0
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set paths [wire_paths $wire]
    if {$paths eq ""} {
      if {[wire_has_extensions $wire]} {
        utl::error FLW 1341 "[$net getName] has ends with an extension in a wire that is not read."
      }
      continue
    }
    set rewritten 0
    set index 0
    foreach path $paths {
      lassign $path layer type points via rect rule
      if {$rule ne ""} {
        set ndr [$net getNonDefaultRule]
        if {$ndr eq "NULL" || [$ndr getLayerRule $layer] ne $rule} {
          utl::error FLW 1342 "A path of [$net getName] on [$layer getName] has a rule that is not its net's."
        }
      }
      set half [expr {($rule eq "" ? [$layer getWidth] : [$rule getWidth]) / 2}]
      set point_index 0
      foreach point $points {
        set ext [lindex $point 2]
        if {$ext > 0} {
          if {$ext != $half} {
            lappend changed "[$net getName] [$layer getName] ([join [lrange $point 0 1] ,]) $ext to $half"
          }
          lset paths $index 2 $point_index 2 -1
          incr plain
          set rewritten 1
        }
        incr point_index
      }
      incr index
    }
    if {$rewritten} {
      write_wire $wire $paths
      if {[wire_paths $wire] ne $paths} {
        utl::error FLW 1343 "The wire of [$net getName] did not read back as written."
      }
    }
  }
  return [list $plain $changed]
}

proc wire_has_extensions {wire} {
  $::decoder begin $wire
  while {[set op [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT_EXT && [lindex [$::decoder getPoint_ext] 2] > 0} {
      return 1
    }
  }
  return 0
}

# Paths that hold a single point
# A path with one point and no via or patch is what the writer leaves of a
# segment whose end point it dropped. Returns {net layer x y} of each.
proc lone_points {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    $::decoder begin [$net getWire]
    set layer ""
    set points {}
    set other 0
    while {1} {
      set op [$::decoder next]
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
          || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_END_DECODE} {
        if {$layer ne "" && [llength $points] == 1 && !$other} {
          lappend found [list [$net getName] [$layer getName] {*}[lindex $points 0]]
        }
        if {$op == $odb::dbWireDecoder_END_DECODE} {
          break
        }
        set layer [$::decoder getLayer]
        set points {}
        set other 0
      } elseif {$op == $odb::dbWireDecoder_POINT} {
        lappend points [lrange [$::decoder getPoint] 0 1]
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        lappend points [lrange [$::decoder getPoint_ext] 0 1]
      } elseif {$op != $odb::dbWireDecoder_RULE} {
        set other 1
      }
    }
  }
  return $found
}
