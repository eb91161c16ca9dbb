# Jaslo-RRU

Jaslo-RRU is the CXL.mem read response reorder unit of a server processor's
root port. It captures responses from the port's CXL controller on four
source-synchronous lanes, rebuilds 64-byte lines in a 256-line SRAM
reassembly buffer, and hands them to the coherent mesh in allocation order
within each of its streams, at up to one line per fabric cycle. It is built in
ASAP7 at 1.0625 GHz (941 ps) with OpenROAD-flow-scripts and the project's own
Tcl hooks: about 50,000 cells and 20 two-port register-file macros on a
283.5 x 94.5 um die.

![Routed layout: lanes west, core region east, macro row south](runs/2026-12-21-final.png)

The block is **not signed off**. It has been taken through the clock trees,
routing and GDS, and the first full sign-off run gives SIGNOFF FAIL on setup
and hold slack, slew and three routing markers at the fclk pin, each listed
in `signoff/pending` (see Status).

## Targets and results

Testbench figures come from commit 18fa3bf, and sign-off figures from the run of runs/2026-12-21-signoff.rst on the routed database of commit 83b16ae's flow files. Other figures come from the run named in each row.

| Target | Limit | Result | Source |
|---|---|---|---|
| Head-of-stream latency, pins to `rsp_valid` | 16 fclk cycles | 11 | testbench run `latency` |
| Dispatch rate on a backlog | 1,000 lines per 1,000 cycles | 1,000 | testbench run `workload` |
| Receive FIFO peak occupancy | 6 of 8 (design margin) | 3 | testbench run `lanes` |
| Unordered wait | 256 x 9 = 2,304 responses | 451 | testbench run `unordered` |
| Synthesised cells | about 50,000 (ceiling 100,000) | 49,970 at 8 streams | runs/2026-12-21-release-fences.rst |
| fclk setup at SS | 941 ps, WNS 0 | -48.6 ps at sign-off (-36.6 ps after placement, -10.2 ps after the tree) | runs/2026-12-21-signoff.rst |
| Hold at SS and FF | WNS 0 | -3.2 ps at FF, +0.8 ps at SS | runs/2026-12-21-signoff.rst |
| Lane capture setup and hold | window of +-180 ps met | setup +221.3 ps, hold +29.9 ps at SS (routed) | runs/lane_table.rst |
| Region utilisation | at most 75% | 50.9% to 55.8% | runs/2026-12-21-release-fences.rst |
| SLVT share | 28% of cells | 3.46% routed | runs/2026-12-21-signoff.rst |
| fclk insertion, skew at SS | 350 ps, 80 ps | 308.5 ps, 50.2 ps routed | runs/lane_table.rst |
| Lane capture insertion, skew at SS | 350 ps, 80 ps (plan 150 ps) | 146.1 to 150.0 ps, at most 11.5 ps routed | runs/lane_table.rst |
| Static IR drop per rail | 3% | 1.77% (12.4 mV), 119.7 mW on the workload | runs/2026-12-21-signoff.rst |
| Routing, DRC, LVS | clean | 3 routing markers at the fclk pin; DRC and LVS pass | runs/2026-12-21-signoff.rst |
| Slew | 320 ps | 592 pins over at SS (worst 404.8 ps) | runs/2026-12-21-signoff.rst |

## Using the repository

Required tools: the `signoff` command, which is the project's sign-off and
must be installed on the machine, OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, OpenROAD, Verilator and Icarus Verilog. `make model` also needs
Debian's `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: testbench, coverage and mutants, flow through global placement, early sign-off, floorplan check |
| `make bench` | testbench on the RTL through `signoff` |
| `make mutants` | the same with the coverage and mutant checks |
| `make model` | both protocol models (outside CI) |
| `make synth`, `make floorplan`, `make place` | flow stages into `build/flow` |
| `make cts`, `make route`, `make final` | clock trees, routing, fill, final database and GDS |
| `make eco` | slew, setup and hold repair on the routed database with extracted parasitics, incremental reroute, final database and GDS in `build/flow/results/asap7/rru/eco` |
| `make check-clock-tree` | insertion, skew and lane slack per clock, writes `runs/lane_table.rst` |
| `make handoff` | LEF, Liberty per corner, netlist, SPEF, resolved SDC per mode and GDS in `build/handoff` |
| `make signoff` | every stage to the ECO's GDS, `signoff run signoff/rru.toml` and the project's own checks (hours) |

`build/` is ignored. Each flow stage is redone when the content of its
inputs changes.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and
  the derivation of the main sizes and margins
- `doc/interface.rst`: ports, fields, registers and reset behaviour
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and what covers each
- `doc/protocol_models.rst`: the Murphi models of the ordering rules
- `runs/`: the table of runs and a record of each run that decided something

## Status

Closed: the interface and the specification, the design review table, both
protocol models, the RTL of every unit at 8 streams, the reference model and
the twelve-run testbench (all pass on the RTL and on both netlists, with 100%
of lines and branches reached; mutants caught 29 of 30 and 20 of 20 in
control logic), the constraints of both modes, placement within 5% of the
period (-36.6 ps), the clock trees, routing, GDS and hand-off views, and a
first full sign-off run (25 checks pass, DRC and LVS among them, with 1.77%
static drop). The project's own checks (scan shift, four-state reset, SLVT
share, Gray pointer bound, clock trees and lane table) pass on the routed
database.

Open, each in `signoff/pending` with its figure:

- Setup at SS, -48.6 ps: the line buffer's column write enables and the link
  bypass to the ready flops (design review finding DR8), both one-cycle
  lookups over 256 tag states.
- Hold at FF, -3.2 ps on three endpoints; slew over 320 ps on 592 pins at SS.
- Three routing markers at the fclk pin from the trunk's double-width rule.
- The ECO stage, a `make signoff` from a clean checkout, and the RTL freeze
  are not done. The lane scan chains are to be stitched by clock gate, which
  should remove most of the 6,276 hold buffers.
- The surviving mutant is a data column's write mask, which is all ones
  whenever that macro is written.
