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
