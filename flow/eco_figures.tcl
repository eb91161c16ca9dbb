# Worst and total slack at each corner, with the electrical violations

proc eco_figures {label} {
  set line "$label:"
  foreach corner $::env(CORNERS) {
    append line [format " %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f);" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  append line [format " slew violations %d, capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return $line
}

# Worst endpoint at one corner, or the slack at a given endpoint pin
proc eco_endpoint {corner min_max {pin ""}} {
  set to {}
  if {$pin ne ""} {
    set to [list -to $pin]
  }
  set path_end [lindex [find_timing_paths {*}$to -path_delay $min_max -scenes $corner \
    -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    utl::error FLW 990 "No $min_max path at the $corner corner[expr {$pin eq "" ? "" : " to [get_full_name $pin]"}]."
  }
  return [list [$path_end pin] [sta::format_time [$path_end slack] 1]]
}

proc eco_endpoint_line {label endpoint} {
  lassign $endpoint pin slack
  return "$label [get_full_name $pin] $slack ps"
}
