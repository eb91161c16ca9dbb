# Clock insertion and skew, and the lane capture slack, at one corner

source [file dirname [info script]]/timing_setup.tcl
set figures $::env(CHECK_FIGURES)

if {!$::clock_tree_built} {
  utl::error CHK 40 "clock-tree: FAIL [file tail $database] has no clock tree (no clkbuf_ cell)."
}
set_propagated_clock [all_clocks]

# Clock wires before routing
# Without extracted parasitics the clock nets are estimated on M5, as the
# flow built the tree, rather than at the platform's 51 ohm/um.
if {![info exists ::env(CHECK_SPEF)] || $::env(CHECK_SPEF) eq ""} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on M5"
}

# Worst slack from a set of ports, in ps
proc worst_slack {ports delay} {
  set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    utl::error CHK 41 "clock-tree: FAIL no $delay path from [get_full_name [lindex $ports 0]] and the rest."
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Latest rising arrival of a clock at a pin, in ps
proc clock_arrival {pin clock} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

# Count, earliest and latest arrival over a set of clock pins, each of which
# only the given clock may reach
proc insertion {pins clock} {
  set arrivals {}
  foreach pin $pins {
    set clocks [lmap found [get_property $pin clocks] {get_name $found}]
    if {$clocks ne [list $clock]} {
      utl::error CHK 42 "clock-tree: FAIL [get_full_name $pin] is reached by {$clocks}, not by $clock alone."
    }
    set arrival [clock_arrival $pin $clock]
    if {$arrival eq ""} {
      utl::error CHK 47 "clock-tree: FAIL no propagated $clock arrival at [get_full_name $pin]."
    }
    lappend arrivals $arrival
  }
  if {$arrivals eq ""} {
    utl::error CHK 43 "clock-tree: FAIL no $clock clock pin to measure."
  }
  return [list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Lane capture slack, with the SDC's derates
set lanes {0 1 2 3}
foreach lane $lanes {
  set ports [get_ports rx${lane}_data*]
  dict set setup $lane [worst_slack $ports max]
  dict set hold $lane [worst_slack $ports min]
}

# Insertion and skew of the tree itself, without derates
unset_timing_derate
sta::worst_slack_cmd max

# Register clock pins by the one clock that reaches each
# Clock gates are no end of the tree. Macro clock pins are listed apart, so
# that their spread shows beside the registers'.
set sinks {}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin clocks] ne ""} {
        lappend macro_pins $pin
      }
    }
  }
}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [$pin instance] ref_name]] || [lsearch -exact $macro_pins $pin] >= 0} {
    continue
  }
  set clocks [lmap found [get_property $pin clocks] {get_name $found}]
  if {[llength $clocks] != 1} {
    utl::error CHK 45 "clock-tree: FAIL [get_full_name $pin] is reached by {$clocks}, not by one clock."
  }
  dict lappend sinks [lindex $clocks 0] $pin
}

set lines [list "database [file tail $database]" "parasitics $parasitics"]
foreach clock {fclk rxclk0 rxclk1 rxclk2 rxclk3} {
  if {![dict exists $sinks $clock]} {
    utl::error CHK 46 "clock-tree: FAIL no register is clocked by $clock."
  }
  lassign [insertion [dict get $sinks $clock] $clock] count earliest latest
  lappend lines [format "clock %s %s %d %.1f %.1f" $clock $corner $count $earliest $latest]
}
lassign [insertion $macro_pins fclk] count earliest latest
lappend lines [format "macros fclk %s %d %.1f %.1f" $corner $count $earliest $latest]
foreach lane $lanes {
  lassign [insertion [get_pins u_lane$lane.capture_q*/CLK] rxclk$lane] count earliest latest
  if {$count != 160} {
    utl::error CHK 44 "clock-tree: FAIL lane $lane has $count capture flops, 160 expected."
  }
  lappend lines [format "lane %d %s %d %.1f %.1f %.1f %.1f" $lane $corner $count $earliest $latest \
                   [dict get $setup $lane] [dict get $hold $lane]]
}

set output [open $figures w]
puts $output [join $lines \n]
close $output
puts "clock-tree: [join $lines "\nclock-tree: "]"
