# Hand-off views read back for one mode at one corner

set views $::env(HANDOFF_DIR)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set sdc $views/rru_${mode}_$corner.sdc
if {[info exists ::env(READBACK_SDC)]} {
  set sdc $::env(READBACK_SDC)
}
set codes {slow SS typical TT fast FF}
if {![dict exists $codes $corner]} {
  utl::error FLW 800 "Corner $corner is not slow, typical or fast."
}
set code [dict get $codes $corner]
foreach path [list $views/rru.lef $views/rru.v $views/rru_$corner.lib $views/rru_$corner.spef $sdc] {
  if {![file exists $path]} {
    utl::error FLW 801 "$path is missing."
  }
}

# Sign-off's slack of the same mode and corner
# A read-back without it cannot hold the views' timing against sign-off, and
# fails before any view is read.
if {![info exists ::env(READBACK_SIGNOFF)] || $::env(READBACK_SIGNOFF) eq ""} {
  utl::error FLW 807 "READBACK_SIGNOFF names no sign-off report to compare the views' slack with."
}
set signoff_report $::env(READBACK_SIGNOFF)
if {![file exists $signoff_report]} {
  utl::error FLW 808 "Sign-off report $signoff_report is missing."
}
package require json
set source [open $signoff_report]
set report [json::json2dict [read $source]]
close $source
set signoff {}
foreach check {setup hold} {
  set key ${check}_slack_${mode}_${code}_ns
  if {![dict exists $report figures $key]
      || ![string is double -strict [dict get $report figures $key]]} {
    utl::error FLW 809 "$signoff_report has no figure $key."
  }
  dict set signoff $check [expr {[dict get $report figures $key] * 1000}]
}

set failures 0
proc fail {message} {
  puts "readback: FAIL $message"
  incr ::failures
}

# Warnings and errors of one command
# They are returned as failures, so that an SDC line that matches nothing
# cannot pass as a note in the log.
proc warnings_of {script} {
  utl::teeStringBegin
  set code [catch {uplevel 1 $script} result]
  set log [utl::teeStringEnd]
  set found [regexp -all -inline -line {^.*\[WARNING [A-Z]+-[0-9]+\].*$} $log]
  if {$code} {
    lappend found "stopped: $result"
  }
  return $found
}

# Abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $views/rru.lef

# Liberty
# Warnings on the kit's own files (STA-1212) are not the views' concern and
# stay out of the count. The sequential cells come from the hand-off's copies,
# in which a clock gate passes its clock whatever scan_en is.
suppress_message STA 1212
foreach vt {LVT SLVT} {
  set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${code}_nldm_2*.lib*]
  if {[llength $files] != 5} {
    utl::error FLW 803 "[llength $files] $vt Liberty files found for $corner, 5 expected."
  }
  foreach file $files {
    if {[string match *_SEQ_* $file]} {
      set file $::env(HANDOFF_LIBERTY)/[file tail $file]
    }
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
foreach warning [warnings_of {read_liberty $views/rru_$corner.lib}] {
  fail "rru_$corner.lib: $warning"
}

# Netlist
foreach warning [warnings_of {read_verilog $views/rru.v}] {
  fail "rru.v: $warning"
}
foreach warning [warnings_of {link_design rru}] {
  fail "link: $warning"
}

# Pins of the three views
set abstract {}
foreach mterm [[[ord::get_db] findMaster rru] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend abstract [$mterm getName]
  }
}
set netlist [lmap port [get_ports *] {get_full_name $port}]
set model {}
foreach port [get_lib_pins rru_$corner/rru/*] {
  if {![$port is_bus] && ![$port is_pwr_gnd]} {
    lappend model [get_name $port]
  }
}
foreach {name pins} [list netlist $netlist "rru_$corner.lib" $model] {
  set missing {}
  foreach pin $abstract {
    if {$pin ni $pins} {
      lappend missing $pin
    }
  }
  set extra {}
  foreach pin $pins {
    if {$pin ni $abstract} {
      lappend extra $pin
    }
  }
  if {[llength $missing] || [llength $extra]} {
    fail "$name lacks [llength $missing] LEF pins ([lrange $missing 0 4]) and has [llength $extra] others ([lrange $extra 0 4])"
  }
}
puts "readback: pins LEF [llength $abstract], netlist [llength $netlist], rru_$corner.lib [llength $model]"

# Parasitics
foreach warning [warnings_of {read_spef $views/rru_$corner.spef}] {
  fail "rru_$corner.spef: $warning"
}

# Drivers without parasitics are allowed only where nothing loads them: the
# unread AHB-Lite inputs, unused macro outputs and the clock tree's load cells.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> unannotated listed partial]} {
  utl::error FLW 805 "report_parasitic_annotation gave an unknown report: [string range $annotation 0 200]"
}
set loaded {}
foreach name [split [string trim $listed] \n] {
  set name [string trim $name]
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    utl::error FLW 806 "Unannotated driver $name is not in the netlist."
  }
  if {$net in {{} NULL}} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend loaded $name
  }
}
if {[llength $loaded] || $partial > 0} {
  fail "rru_$corner.spef leaves [llength $loaded] loaded drivers ([lrange $loaded 0 4]) and $partial partly without parasitics"
}
puts "readback: parasitics on every loaded driver, $unannotated drivers without a load left out"

# Constraints
# The SDC is read as an integrator would read it, with nothing of the
# project's own loaded.
set unmatched [warnings_of {read_sdc $sdc}]
foreach warning $unmatched {
  fail "[file tail $sdc]: $warning"
}
puts "readback: $mode $code [file tail $sdc] read with [llength $unmatched] warnings"

# Slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set setup_failing [sta::endpoint_violation_count max]
puts [format "readback: %s %s setup %.1f ps (TNS %.1f ps, %d endpoints) hold %.1f ps" \
  $mode $code $setup $setup_total $setup_failing $hold]

# Slack against sign-off
# Each mode and corner has its own SDC, with the reference pins that sign-off
# picks at that corner and the shift budgets counted from the fclk pin, so
# the views should give sign-off's slack. On release 1.2's database they did
# so within 0.1 ps.
set limit 3.0
foreach {check value} [list setup $setup hold $hold] {
  set reference [dict get $signoff $check]
  set difference [expr {$value - $reference}]
  set line [format "%s %s %s %.1f ps, sign-off %.1f ps, difference %.1f ps, limit %.1f ps" \
    $mode $code $check $value $reference $difference $limit]
  if {abs($difference) > $limit} {
    fail $line
  } else {
    puts "readback: $line"
  }
}

if {$failures} {
  utl::error FLW 804 "$failures read-back checks failed for $mode at $code."
}
puts "readback: PASS $mode $code"
