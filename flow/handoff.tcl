# Abstract, netlist and parasitics of the final database

set database $::env(HANDOFF_DATABASE)
set output $::env(HANDOFF_DIR)
if {![file exists $database]} {
  utl::error FLW 985 "Database $database is missing."
}
read_db $database

# Abstract
write_abstract_lef -bloat_occupied_layers $output/rru.lef

# Netlist
# Tap, fill and decap cells have no function and stay out of the netlist.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $output/rru.v

# Cells and macros that the netlist must hold, for its read-back
set cells 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cells
  }
}
file mkdir $output/work
set counts [open $output/work/database_cells.txt w]
puts $counts "cells $cells macros $macros"
close $counts

# Parasitics
# ASAP7 has a single extraction rule set, so every corner gets the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach corner {slow typical fast} {
  set spef $output/rru_$corner.spef
  file delete $spef
  write_spef $spef
  # write_spef only logs a note when there is nothing to write
  if {![file exists $spef] || [file size $spef] == 0} {
    utl::error FLW 984 "No parasitics were written to $spef."
  }
}
