# Macro clock ECO: every macro clock pin into the fclk skew window
# The register clock pins of fclk stay as they are. The window is the span
# of CLOCK_ECO_WINDOW_PS that holds every register at both corners and asks
# the least shift of any macro pin. A macro pin that is early gets delay
# buffers between its port's clock gate and its own buffer. One that is late
# has its clock gate hung on an earlier net of the tree, within reach.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_clocks_base.odb 6_clocks_base.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set window $::env(CLOCK_ECO_WINDOW_PS)
set guard $::env(CLOCK_ECO_GUARD_PS)
set reach [expr {$::env(CLOCK_ECO_REACH_UM) * $dbu}]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_ECO_DELAY_CELL)]
set corners {slow fast}

set report [open $::env(REPORTS_DIR)/7_clocks_edit.rpt w]
proc edit_report {line} {
  puts $::report $line
  puts "eco: $line"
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

# Global routes of the changed nets, as in the counter write ECO
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Slack that a macro port can share
# A port clocked d ps later gains d of setup into its inputs and loses d of
# setup out of its outputs and of hold into its inputs, as the tree's own
# gate placement counts it. These are read once, with the sign-off derates,
# on the extracted parasitics.
proc worst_slack {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {$ends eq ""} {
    return ""
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc slack_terms {pin gate} {
  set inputs {}
  set outputs {}
  foreach edge [get_timing_edges -from $pin] {
    set to [$edge to_pin]
    if {[get_property $to direction] eq "input"} {
      lappend inputs $to
    } else {
      lappend outputs $to
    }
  }
  set terms {}
  if {$inputs ne ""} {
    lappend terms [list [worst_slack max -to $inputs] 1] [list [worst_slack min -to $inputs] -1]
  }
  if {$outputs ne ""} {
    lappend terms [list [worst_slack max -through $outputs] -1]
  }

  # A gate hung elsewhere moves with its pin, and its enable's setup and hold
  # move with it. Delay buffers after the gate leave the gate where it is.
  set enable [get_pins [$gate getName]/ENA]
  lappend terms [list [worst_slack max -to $enable] 1 gate] [list [worst_slack min -to $enable] -1 gate]
  return [lmap term $terms {expr {[lindex $term 0] eq "" ? [continue] : $term}}]
}

# Arrivals
# Clock arrivals are read as the clock tree check reads them, without
# derates. The extracted arrival of a pin is read once, before any edit.
# After an edit it is predicted as that arrival plus the change that the
# placement estimate sees, because edited nets have no extracted wire.

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc arrival {pin corner} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ fclk \\^ \\(clock prop\\)" [$path tag]]} {
      set value [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $value > $latest} {
        set latest $value
      }
    }
  }
  $paths finish
  if {$latest eq ""} {
    utl::error FLW 1301 "No fclk arrival at [get_full_name $pin] at the $corner corner."
  }
  return $latest
}

# Sinks of fclk
# Clock gates are no end of the tree, and lane registers are on their own
# clocks in function.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [lmap clock [get_property [sta_pin $iterm] clocks] {get_name $clock}] eq "fclk"} {
      lappend macro_pins $iterm
    }
  }
}
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {[string match ICG* $master] || [string match fakeregfile* $master]} {
    continue
  }
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] eq "fclk"} {
    lappend register_pins $pin
  }
}
if {[llength $macro_pins] != 40 || [llength $register_pins] == 0} {
  utl::error FLW 1302 "[llength $macro_pins] macro clock pins and [llength $register_pins] register clock pins on fclk."
}

# Macro clock branch: the macro's own buffer and its port's clock gate
foreach iterm $macro_pins {
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  set gate [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 1303 "[[$iterm getInst] getName] [[$iterm getMTerm] getName] is not driven by a buffer behind a clock gate."
  }
  dict set branch_buffer $iterm $buffer
  dict set branch_gate $iterm $gate
}

proc read_arrivals {} {
  set values {}
  foreach corner $::corners {
    foreach iterm $::macro_pins {
      dict set values $corner macro $iterm [arrival [sta_pin $iterm] $corner]
    }
    set registers [lmap pin $::register_pins {arrival $pin $corner}]
    dict set values $corner registers [list [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
  }
  return $values
}

# Arrivals now, in the placement estimate, after estimating again
proc estimate_now {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set ::now [read_arrivals]
}

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_clocks_base.spef
}
sta::worst_slack_cmd max
set extracted [read_arrivals]
foreach iterm $macro_pins {
  dict set terms $iterm [slack_terms [sta_pin $iterm] [dict get $branch_gate $iterm]]
}
unset_timing_derate
sta::worst_slack_cmd max
set extracted [read_arrivals]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_now
set estimated_before $now

proc predicted {corner kind {iterm ""}} {
  if {$kind eq "registers"} {
    return [lmap base [dict get $::extracted $corner registers] before [dict get $::estimated_before $corner registers] \
              after [dict get $::now $corner registers] {expr {$base + $after - $before}}]
  }
  return [expr {[dict get $::extracted $corner macro $iterm] + [dict get $::now $corner macro $iterm]
                - [dict get $::estimated_before $corner macro $iterm]}]
}

# Window
# At each corner the window holds every register. At SS its start is the one
# that leaves the most slack to the macro port that is worst off once every
# pin is shifted into it, and at FF the one that asks the least shift.
proc shift_into {value start} {
  set low [expr {$start + $::guard}]
  set high [expr {$start + $::window - $::guard}]
  return [expr {$value < $low ? $low - $value : ($value > $high ? $high - $value : 0.0)}]
}

foreach corner $corners {
  lassign [dict get $extracted $corner registers] earliest latest
  if {$latest - $earliest > $window - 2 * $guard} {
    utl::error FLW 1304 [format "The registers alone spread %.1f ps at the %s corner, over the %.1f ps window." \
      [expr {$latest - $earliest}] $corner $window]
  }
  set best ""
  for {set start [expr {$latest - $window + $guard}]} {$start <= $earliest - $guard} {set start [expr {$start + 0.5}]} {
    set score ""
    set moved 0
    foreach iterm $macro_pins {
      set shift [shift_into [dict get $extracted $corner macro $iterm] $start]
      if {$shift != 0} {
        incr moved
      }
      if {$corner eq "slow"} {
        foreach term [dict get $terms $iterm] {
          lassign $term slack sign kind
          if {$kind eq "gate" && $shift >= 0} {
            continue
          }
          set left [expr {$slack + $sign * $shift}]
          set score [expr {$score eq "" ? $left : min($score, $left)}]
        }
      } else {
        set score [expr {$score eq "" ? -abs($shift) : min($score, -abs($shift))}]
      }
    }
    if {$best eq "" || $score > [lindex $best 1] || ($score == [lindex $best 1] && $moved < [lindex $best 2])} {
      set best [list $start $score $moved]
    }
  }
  if {$best eq ""} {
    utl::error FLW 1310 "No window start holds the registers at the $corner corner."
  }
  dict set window_start $corner [lindex $best 0]
  set macro_values [dict values [dict get $extracted $corner macro]]
  edit_report [format "%s: registers %.1f to %.1f ps, macro clock pins %.1f to %.1f ps, window %.1f to %.1f ps, %d pins outside, worst port slack after the shifts %.1f ps" \
    $corner $earliest $latest [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values] \
    [lindex $best 0] [expr {[lindex $best 0] + $window}] [lindex $best 2] [lindex $best 1]]
}

# Distance by which a pin misses the window at a corner, signed: positive
# when it is late, negative when early, 0 inside
proc miss {iterm corner value} {
  set start [expr {[dict get $::window_start $corner] + $::guard}]
  set end [expr {[dict get $::window_start $corner] + $::window - $::guard}]
  if {$value < $start} {
    return [expr {$value - $start}]
  }
  if {$value > $end} {
    return [expr {$value - $end}]
  }
  return 0.0
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Delay buffers
# Each goes between the port's clock gate and the macro's own buffer, beside
# that buffer, one at a time until the pin reaches the window.
set delay_count 0
proc add_delay {iterm} {
  set buffer [dict get $::branch_buffer $iterm]
  set input [$buffer findITerm A]
  set net [$input getNet]
  set name ${::prefix}delay_$::delay_count
  incr ::delay_count
  set inst [odb::dbInst_create $::block $::delay_master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $input disconnect
  $input connect $output
  lassign [$buffer getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend ::delays $iterm $inst
  return $inst
}

# Tree nets that can take a clock gate
# These are the nets that fclk reaches from its pin through buffers alone,
# without the trunk, as the tree's own gate placement takes them. A net
# behind a clock gate is gated by that gate's enable and takes no other gate.
set taps {}
set nets [list [[$block findBTerm fclk] getNet]]
for {set index 0} {$index < [llength $nets]} {incr index} {
  set net [lindex $nets $index]
  set rule [$net getNonDefaultRule]
  if {[$net getFirstOutput] ne "NULL" && ($rule eq "NULL" || [$rule getName] ne "clock_trunk")} {
    lappend taps $net
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && [$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
      lappend nets [[$inst getFirstOutput] getNet]
    }
  }
}
if {[llength $taps] < 100} {
  utl::error FLW 1311 "Only [llength $taps] nets of the fclk tree found below its pin."
}

proc gates_on {net} {
  set count 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]]
        && [dict exists $::gate_pins [[$load getInst] getName]]} {
      incr count
    }
  }
  return $count
}
foreach iterm $macro_pins {
  dict set gate_pins [[dict get $branch_gate $iterm] getName] $iterm
}

# Re-hangs a late pin's gate on a tap in reach. Taps are ranked by the
# estimate's arrival at their drivers, and the nearest few whose ranking puts
# the pin inside the window are tried, each straight and through a buffer of
# its own beside the gate. The nets of the tree lie about 40 ps apart, and a
# gate that moves with its pin takes its enable's setup along, so the buffer
# lets the pin move less. The latest way that is inside at both corners is
# kept.
proc inside {iterm} {
  foreach corner $::corners {
    if {[miss $iterm $corner [predicted $corner macro $iterm]] != 0} {
      return 0
    }
  }
  return 1
}

set tap_count 0
set kept_taps 0
proc tap_buffer {gate net} {
  set name ${::prefix}tap_$::tap_count
  incr ::tap_count
  set inst [odb::dbInst_create $::block $::delay_master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  lassign [$gate getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc drop_buffer {inst} {
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc rehang {iterm} {
  set gate [dict get $::branch_gate $iterm]
  set clock_input [$gate findITerm CLK]
  set original [$clock_input getNet]
  set original_arrival [arrival [sta_pin [$original getFirstOutput]] slow]
  set value [predicted slow macro $iterm]
  lassign [$gate getLocation] x y
  set candidates {}
  foreach net $::taps {
    lassign [[[$net getFirstOutput] getInst] getLocation] tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance > $::reach || $net eq $original || [gates_on $net] >= $::env(CLOCK_ECO_GATES_PER_TAP)} {
      continue
    }
    set ranked [expr {$value + [arrival [sta_pin [$net getFirstOutput]] slow] - $original_arrival}]
    if {[miss $iterm slow $ranked] <= 0} {
      lappend candidates [list $distance $net]
    }
  }
  set best ""
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$::env(CLOCK_ECO_TRIES) - 1}]] {
    set net [lindex $candidate 1]
    foreach way {straight buffered} {
      $clock_input disconnect
      if {$way eq "straight"} {
        $clock_input connect $net
      } else {
        set buffer [tap_buffer $gate $net]
        $clock_input connect [[$buffer findITerm Y] getNet]
      }
      estimate_now
      if {[inside $iterm] && ($best eq "" || [predicted slow macro $iterm] > [lindex $best 0])} {
        set best [list [predicted slow macro $iterm] $net $way]
      }
      if {$way eq "buffered"} {
        $clock_input disconnect
        drop_buffer $buffer
      }
    }
  }
  $clock_input disconnect
  if {$best eq ""} {
    $clock_input connect $original
    return ""
  }
  lassign $best value net way
  if {$way eq "straight"} {
    $clock_input connect $net
  } else {
    $clock_input connect [[[tap_buffer $gate $net] findITerm Y] getNet]
    incr ::kept_taps
  }
  dict set ::origins $iterm $original
  return [list $net $way]
}

# Back to the original net
# Gates hung later in a round load the same taps, so a pin that was inside
# can end late on its new tap. Its gate then goes back, without its own
# buffer, and is hung again as if for the first time.
proc unhang {iterm} {
  set clock_input [[dict get $::branch_gate $iterm] findITerm CLK]
  set driver [[$clock_input getNet] getFirstOutput]
  $clock_input disconnect
  if {$driver ne "NULL" && [string match ${::prefix}tap_* [[$driver getInst] getName]]} {
    drop_buffer [$driver getInst]
    incr ::kept_taps -1
  }
  $clock_input connect [dict get $::origins $iterm]
  estimate_now
}

# Moves
set rounds 0
set rehung {}
set origins {}
set delays {}
while {1} {
  estimate_now
  set early {}
  set late {}
  foreach iterm $macro_pins {
    set misses [lmap corner $corners {miss $iterm $corner [predicted $corner macro $iterm]}]
    set least [tcl::mathfunc::min {*}$misses]
    set most [tcl::mathfunc::max {*}$misses]
    if {$least < 0 && $most <= 0} {
      lappend early $iterm
    } elseif {$most > 0 && $least >= 0} {
      lappend late $iterm
    } elseif {$least < 0 && $most > 0} {
      utl::error FLW 1305 "[pin_name $iterm] is early at one corner and late at the other: $misses ps."
    }
  }
  if {$early eq "" && $late eq ""} {
    break
  }
  incr rounds
  if {$rounds > $::env(CLOCK_ECO_ROUNDS)} {
    utl::error FLW 1306 "[llength $early] early and [llength $late] late macro clock pins after $::env(CLOCK_ECO_ROUNDS) rounds."
  }
  foreach iterm $early {
    add_delay $iterm
  }
  foreach iterm $late {
    if {[dict exists $rehung $iterm]} {
      edit_report "[pin_name $iterm] is late again on [dict get $rehung $iterm], and is hung again"
      unhang $iterm
    }
    set hung [rehang $iterm]
    if {$hung eq ""} {
      utl::error FLW 1308 "No tap within reach brings [pin_name $iterm] into the window."
    }
    lassign $hung net way
    dict set rehung $iterm "[$net getName] ($way)"
  }
}

# Predicted arrivals
foreach iterm $macro_pins {
  set line [format "%-60s" [pin_name $iterm]]
  foreach corner $corners {
    append line [format " %s %6.1f -> %6.1f" $corner [dict get $extracted $corner macro $iterm] [predicted $corner macro $iterm]]
  }
  foreach term [dict get $terms $iterm] {
    lassign $term slack sign kind
    append line [format " %s%s %.1f" [expr {$kind eq "gate" ? "gate " : ""}] [expr {$sign > 0 ? "up" : "down"}] $slack]
  }
  if {[dict exists $delays $iterm]} {
    append line " delay buffers [llength [dict get $delays $iterm]]"
  }
  if {[dict exists $rehung $iterm]} {
    append line " gate on [dict get $rehung $iterm]"
  }
  edit_report $line
}
foreach corner $corners {
  lassign [predicted $corner registers] earliest latest
  set values [lmap iterm $macro_pins {predicted $corner macro $iterm}]
  set low [expr {min($earliest, [tcl::mathfunc::min {*}$values])}]
  set high [expr {max($latest, [tcl::mathfunc::max {*}$values])}]
  edit_report [format "predicted at %s: registers %.1f to %.1f ps, every sink %.1f to %.1f ps, skew %.1f ps" \
    $corner $earliest $latest $low $high [expr {$high - $low}]]
  if {$high - $low > $window} {
    utl::error FLW 1312 [format "Predicted skew over every sink at the %s corner is %.1f ps, over the %.1f ps window." \
      $corner [expr {$high - $low}] $window]
  }
}
edit_report "delay buffers $delay_count, gates hung on another tap [dict size $rehung], buffers between a tap and its gate $kept_taps, rounds $rounds"

# Placement of the new buffers
# Every other cell is locked while the legaliser runs.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match $prefix* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
  utl::error FLW 1309 "$unguided nets without a wire have no global route."
}
edit_report "new nets $new_nets, existing nets whose wire was removed $unwired"
close $report

orfs_write_db $::env(RESULTS_DIR)/6_eco_input.odb
file copy -force $::env(RESULTS_DIR)/6_clocks_base.sdc $::env(RESULTS_DIR)/6_eco_input.sdc
