# Shift port budgets against the tester's window at the fclk pin

source [file dirname [info script]]/timing_setup.tcl
set window_start [expr {$::env(SHIFT_INPUT_EARLIEST_NS) * 1000}]
set window_end [expr {$::env(SHIFT_INPUT_LATEST_NS) * 1000}]
set output_latest [expr {$::env(SHIFT_OUTPUT_LATEST_NS) * 1000}]

# Port delays as the timer holds them
# write_sdc gives every port delay on a line of its own, in the SDC's ps.
set written $::env(CHECK_WRITTEN_SDC)
write_sdc -no_timestamp $written
set source [open $written]
set lines [split [read $source] \n]
close $source

set delays {}
set read 0
foreach line $lines {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {[regexp {\-reference_pin} $line]} {
    utl::error CHK 63 "shift-window: FAIL a port delay counts from a register clock pin, not from the fclk pin: $line"
  }
  if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{fclk\}\] (-min|-max) -add_delay \[get_ports \{([^\}]+)\}\]$} \
          $line -> direction value bound port]} {
    utl::error CHK 60 "shift-window: FAIL unparsed port delay: $line"
  }
  dict set delays $direction $port $bound $value
  incr read
}
if {$read == 0} {
  utl::error CHK 61 "shift-window: FAIL no port delay in $written"
}

# Ports that the tester drives and samples
# Clocks, resets and the test pins that case analysis holds have no budget.
set unbudgeted {fclk rxclk0 rxclk1 rxclk2 rxclk3 rst_n rx_rst_n test_mode scan_en}
set misses {}
set block [ord::get_db_block]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[[$block findBTerm $name] getSigType] in {POWER GROUND} || ($direction eq "input" && $name in $unbudgeted)} {
    continue
  }
  if {![dict exists $delays $direction $name -min] || ![dict exists $delays $direction $name -max]} {
    lappend misses "$name has no -min and -max delay on fclk"
    continue
  }
  set low [dict get $delays $direction $name -min]
  set high [dict get $delays $direction $name -max]
  if {$direction eq "input" && ($low > $window_start || $high < $window_end)} {
    lappend misses "input $name at $low to $high ps, window $window_start to $window_end ps"
  } elseif {$direction eq "output" && ($low > 0 || $high < $output_latest)} {
    lappend misses "output $name at $low to $high ps, must be at most 0 and at least $output_latest ps"
  }
}

set inputs [dict size [dict get $delays input]]
set outputs [dict size [dict get $delays output]]
puts "shift-window: $inputs inputs and $outputs outputs with port delays on fclk, from the pin"
if {$misses ne ""} {
  foreach miss [lrange $misses 0 9] {
    puts "shift-window: $miss"
  }
  utl::error CHK 62 "shift-window: FAIL [llength $misses] ports miss the tester's window"
}
puts "shift-window: PASS every input from $window_start to $window_end ps after the fclk pin's edge, and every output due $output_latest ps before the next one"
