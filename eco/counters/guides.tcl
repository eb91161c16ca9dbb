# Global routes of the routed ECO, for the second timing round
# The resizer rebuilds a net's tree from its stored global route, and the
# first round left one that reached 1 of 3 pins (RSZ-0074 on _03915_, the
# output of counter[97]), so every net gets a fresh global route. Wires are
# kept. A fresh route gave the same stop, and with that net held the next
# counter output stopped it, so the repair leaves every counter output alone.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_input.odb 6_eco_input.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/7_eco_guides_congestion.rpt
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_ahb_regs.counter*} [$inst getName]]} {
    [[$inst findITerm QN] getNet] setDoNotTouch 1
  }
}
orfs_write_db $::env(RESULTS_DIR)/6_eco_input.odb
