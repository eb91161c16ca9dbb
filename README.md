# Jaslo-RRU

Jaslo-RRU is the CXL.mem read response reorder unit of a server processor's
root port. It captures responses from the port's CXL controller on four
source-synchronous lanes, rebuilds 64-byte lines in a 256-line SRAM
reassembly buffer, and hands them to the coherent mesh in allocation order
within each of its streams, at up to one line per fabric cycle. It is built in
ASAP7 at 1.0625 GHz (941 ps) with OpenROAD-flow-scripts and the project's own
Tcl hooks: about 50,000 cells and 20 two-port register-file macros on a
283.5 x 94.5 um die.

![Routed layout: lanes west, core region east, macro row south](runs/2026-12-23-release-build.png)

Colours: lanes 0 and 2 orange, lanes 1 and 3 light orange, decoder light green, AHB-Lite registers grey-green, tag table blue (most of the core region), order engine purple, ID and link store pink, line buffer teal, response register dark green, other cells light grey, the 20 macros dark grey, pins red.

The current release is 1.2: release 1.1, whose error counters subtract a
written value instead of clearing, with the macro clock ECO, which brings
the fclk tree's skew over every sink within its 80 ps limit. Release 1.2's
database, built from the inputs of commit d344131, gave SIGNOFF PASS in both
modes at every corner, with the release bars and the record passing, setup
+5.8 ps at SS and hold +2.6 ps at FF (run record "Release 1.2 signed off in
the shift window from the fclk pin"). That database was built on the base
before the mends for the kit's rules described below. It is expected to break
M4.W.3, M5.W.3 and M3.S.2 as that base did, the metal rules check has never
run on it, and no copy of it is on the build machine. Release 1.2 is
therefore not signed off, and `signoff/pending` says so.

Sign-off's drc check reads 58 of the die's 290 windows, and the flow's deck
that it runs misses M1 to M3 gaps at short edges and even widths on long M4
and M5 pieces. The project's metal rules check reads the whole GDS. On the
base database it found the trunk's double width on M4 and M5 (M4.W.3,
M5.W.3) and 3,072 gaps of 21 nm at the supply via stacks' M3 pads (M3.S.2).
The swap stage now mends both, and the mended base passes the check and
sign-off (run record "Trunk width and supply via pads against the kit's
rules").

`make release` builds the base, the counter write ECO and the macro clock
ECO, and signs off the last with the release bars. On the mended base the
ECOs' routes met two faults, and the tree now mends both (run record "ECO
routes on the mended base: the trunk's root net and the M3 pad ends"). The
router's writer dropped an M4 piece of the trunk's root net, so the ECO
writes extended wire ends as plain ends before each route and stops on a
path of a single point after it. The counter write ECO, rebuilt with that
fix in a `make release` from a clean checkout of commit 6507a9a, gave SIGNOFF
PASS, but its routes had put wires 20 nm from the ends of the narrowed supply
via pads (374 markers of M3.S.2), so each ECO route now keeps 25 nm from them
(commit 1bf76bb). With it, the counter write ECO on the mended base gave
SIGNOFF PASS (setup +8.2 ps at SS, hold +0.9 ps at FF) and passed the metal
rules check with no marker. Release 1.2 has not been rebuilt on the mended
base. CI passed all 10 of its targets on commit 1bf76bb (fresh
clone, empty HOME).

## Releases

| Release | Commit | Sign-off record | What changed |
|---|---|---|---|
| 1.0 | b64d317 (RTL, constraints and flow of 3bc3973) | "Release 1.0: sign-off and hand-off views of the release commit" | first release |
| 1.1 | a857406 (database inputs as in ac7fa98; a857406 adds the per-corner hand-off SDC and the release documents) | "Release 1.1: the counter write ECO signed off" | a write to an error counter subtracts the written value instead of clearing it, as an ECO on the base database of its own checkout (release 1.0's RTL, constraints and flow, with the timing ECO stage of d5e49b2 that routes only the nets it touches) |
| 1.2 | database inputs as in d344131, hand-off SDC script as in c42f507, sign-off limits as in bde6375 | "Release 1.2 signed off in the shift window from the fclk pin" (database: "Macro clock ECO on release 1.1") | the macro clock pins of the fclk tree are moved into its 80 ps skew window by an ECO on release 1.1's database, and the shift mode is timed against the tester's window counted from the fclk pin |

Release 1.0 is named by its commit here; its tag is not part of the
repository.

## Release 1.2

The fclk tree also clocks both ports of every macro, 40 clock pins. The base
flow hangs each macro port's clock gate up to 40 ps off the register mean,
chosen for the port's own slack, so in release 1.1 the macro clock pins lay
at 216.2 to 328.7 ps at SS against registers at 257.9 to 308.1 ps. The
macro clock ECO (`eco/clocks`) gives the early pins delay buffers after
their gates and hangs the late pins' gates on other nets of the tree, then
repairs setup and hold and routes the changed nets in two timing rounds.
Release 1.2's database was built with a final stage that put back one M4
piece of the trunk's root net, which the second round's route had left out
(`eco/clocks/mend.tcl`, run by the build at commit acb7ab1 and before). The
tree no longer runs it, since the ECO's routes now keep that net whole
(Jaslo-RRU specification, Repair and ECO). The RTL, the testbench, the
functional constraints and the frozen flow are unchanged, and the ECO has
its own sign-off configuration, `signoff/rru-clocks.toml`, with the locked
limits, a `[frozen]` table against release 1.1's database and its own
targets.

Over every sink the skew is now 74.3 ps at SS and 51.1 ps at FF. The ECO added
145 cells, removed none, moved one (listed under `[frozen]`) and rerouted
514 nets, new ones included, and 59,220 of release 1.1's 59,576 wired nets
keep their metal. Its views read back with its sign-off's worst slack, within 0.1 ps, in both modes at
every corner, the shift SDC now counting from the fclk pin.

## Release 1.1

In release 1.0 a write cleared an error counter whatever the data, so every
event between software's read and its clearing write was lost. In release 1.1
a write subtracts the written value, stopping at 0, and the events of the
write's cycle still count, so software that writes back what it read loses
no event while the count stays below 0xFFFF (Jaslo-RRU interface, Register
map; integration notes, Error counters). The
change is an ECO on the database that `make signoff` builds. The frozen RTL,
testbench and flow are unchanged, the RTL and testbench changes are patches
in `eco/counters`, and the ECO has its own sign-off configuration,
`signoff/rru-counters.toml`, with the locked limits, a `[frozen]` table
against the base database and its own targets (Jaslo-RRU specification,
Counter write ECO).

The patched testbench fails on the frozen RTL and passes on the patched RTL,
and the mutants drawn in the patched logic are caught. `make release` of
commits ac7fa98 and a857406 built the base and the ECO, and each gave SIGNOFF PASS for the base (setup +15.3 ps at SS, hold +8.0 ps at FF)
and for the ECO (setup +5.6 ps at SS, hold +1.2 ps at FF) in both modes at
every corner, with `[frozen]`, the ECO's targets, the lock and the record
passing, and the project's checks of that day passing on both databases
(run record "Release 1.1: the counter write ECO signed off"). The clock tree
check of that day judged only the insertion of the macro clock pins. The ECO added 2,759 cells,
removed 489, moved none and rerouted 5,274 nets, and 54,851 of the released
database's 57,291 wired nets keep their metal. Pins, pin order and outline
are those of the base, which has release 1.0's, and the latest `fclk`
arrival at SS is the base's, 308.1 ps (integration notes, Release 1.1).

That run started from a build folder whose stages had been built from empty
in the two runs before it ("Counter write ECO: spread cones and a regional
route" and the record above) on the same committed inputs, so it found every
stage up to date and reran the sign-offs, checks, reports and views.
`make eco-signoff` still signs off release 1.1's database, and the clock
tree check now fails on it.

## Release 1.0

Release 1.0 is commit b64d317 (tag `v1.0`, which the repository does not
hold). Its RTL, constraints and flow are those of commit 3bc3973, and its
sign-off record is the release build above, a `make signoff` in a fresh
clone of commit 2072bc7 that started from an empty build folder.

The release contains the RTL of every unit at 8 streams, the testbench and
the protocol models, the constraints of the `func` and `shift` modes, the
flow scripts and sign-off configuration, and the documents. The routed
database, the GDS and the hand-off views are built, not committed: `make
signoff` writes the database and GDS to `build/flow/results/asap7/rru/eco`
(`6_final.odb`, `6_final.gds`), and `make handoff` then writes LEF, Liberty
and SPEF at SS, TT and FF, the netlist, each mode's SDC with the port
budgets resolved (since release 1.1, one file a mode and corner), the GDS and the pin order to `build/handoff`, and reads
them back against sign-off.

Sign-off of the release build: SIGNOFF PASS, 29 checks passed and 5 not
applicable (frozen, antenna, rebuilt, levels, faults), with the release
bars passing and `signoff/pending` empty. `make signoff` and `make handoff`
of the release notes' own commit, on the release build's stages, gave the
same verdict and figures, with and without the release bars, and its views
read back with every constraint matched and slack within 3 ps of sign-off's
in both modes at SS, TT and FF (run record "Release 1.0: sign-off and
hand-off views of the release commit").

An integrator should first:

1. Run `make release` (about nine hours on eight threads) and take release
   1.2's views from `build/handoff`. Time each corner with its own SDC
   file, whose functional port budgets count from that corner's reference
   pin.
2. Balance the chip's `fclk` tree against the block's mean register clock
   arrival given in the integration notes, section "Clock insertion",
   because every functional port budget is counted from it.
3. Check that the chip's bumps over the block are at least as dense as the
   pattern in the integration notes, section "Power and IR drop", on which
   the IR drop figure rests.
4. Time shift mode through the flat netlist with the sequential Liberty
   copies described in the integration notes, section "Hand-off views".

Software must follow the reset and enable sequence, and the mesh stop the
credit rule, of the integration notes.

## Targets and results

Unless a row says otherwise, the figures come from release 1.2, the macro
clock ECO's database, built from the inputs of commit d344131 (run record "Macro clock ECO
on release 1.1"). Testbench figures come from the bench check of its
sign-off, on the patched RTL of release 1.1.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Head-of-stream latency, pins to `rsp_valid` | 16 fclk cycles | 11 | release 1.2, testbench run `latency` |
| Dispatch rate on a backlog | 1,000 lines per 1,000 cycles | 1,000 | release 1.2, testbench run `workload` |
| Receive FIFO peak occupancy | 6 of 8 (design margin) | 3 | release 1.2, testbench run `lanes` |
| Unordered wait | 256 x 9 = 2,304 responses | 451 | release 1.2, testbench run `unordered` |
| Synthesised cells | about 50,000 (ceiling 100,000) | 49,634 with the counter write patch (48,466 without), with the 20 macros | release 1.2 |
| Die area | 26,791 um2 (frozen outline) | 283.5 x 94.5 um, 26,791 um2 | release 1.2 |
| fclk setup at SS | 941 ps, WNS 0 | +5.8 ps | release 1.2 |
| Hold at SS, TT and FF | WNS 0 | +20.8 ps, +9.9 ps, +2.6 ps | release 1.2 |
| Scan shift, tester window from the fclk pin | inputs 1 to 4 ns after the edge, outputs sampled 1 ns after it | setup +278.3 ps at SS (at `scan_out[19]`), hold +2.6 ps at FF; sign-off's shift budget items pass | release 1.2 |
| Lane capture setup and hold at SS | window of +-180 ps met | setup +221.3 ps, hold +26.1 ps | lane table, release 1.2 |
| Region utilisation | at most 75% | 61.4% to 68.9% | macro clock ECO's final layout report |
| SLVT share | 28% of cells | 4.07% | release 1.2 |
| fclk insertion, skew over every sink (registers and macro clock pins) at SS and FF | 350 ps, 80 ps | insertion 324.2 ps at SS (a macro clock pin); skew 74.3 ps at SS and 51.1 ps at FF (50.2 ps and 39.5 ps over the registers alone) | lane table, release 1.2 |
| Lane capture insertion, skew at SS | 350 ps, 80 ps (plan 150 ps) | 146.3 to 154.1 ps, at most 12.9 ps | lane table, release 1.2 |
| Static IR drop per rail | 3% | VDD 1.24%, VSS 1.75% (12.2 mV), 120.0 mW on the workload (estimates) | release 1.2 |
| Routing, DRC, LVS | clean | sign-off passes (drc on 58 of 290 windows) | release 1.2 |
| Metal rules of the kit's manual on the whole die (M2 and M3 spacing by edge length, M4 to M7 widths) | no marker | 0 on the mended base (3,078 before the mends); 374 (M3.S.2) on the counter write ECO rebuilt on it at commit 6507a9a, and 0 with the keep-out of commit 1bf76bb; not run on release 1.2 | base of commit 646fabe, counter write ECO as given |
| Slew | 320 ps | 0 pins over (worst 297.8 ps at SS) | release 1.2 |

The lane table is runs/lane_table.rst, written by the clock tree check of
the macro clock ECO's database. Release 1.1's figures are in its run record
("Release 1.1: the counter write ECO signed off") and release 1.0's in its
own ("Release 1.0: sign-off and hand-off views of the release commit") and
in the specification's measured figures. The counter write ECO's new cells
raised the placed share of the lane 1 and lane 2 FIFO regions from 65.7% to
68.9% and 68.6%, and the worst clock pin slew at TT from 24.8 to 42.5 ps
(limit 60 ps), at a new flop (`subtrahend[126]`), because the 144 new flops
hang on leaf nets of the released clock tree.

## Using the repository

Required tools: the `signoff` command, which is the project's sign-off and
must be installed on the machine, OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout, whose Python module
(in `$PYTHON_EXE`) writes the metal rules check's case layout. `make model` also needs
Debian's `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: testbench, coverage, mutants and assertions on the RTL and on the counter write ECO's patched copy, beside the flow through global placement, early sign-off, floorplan check and the wire end case of the ECO route (about 18 minutes on 12 cores) |
| `make bench` | testbench on the RTL through `signoff` |
| `make mutants` | the same with the coverage and mutant checks |
| `make assertions` | the testbench built with Verilator's `--assert`, all twelve runs, so the RTL's own invariants are evaluated |
| `make model` | both protocol models (outside CI) |
| `make synth`, `make floorplan`, `make place` | flow stages into `build/flow` |
| `make cts`, `make route`, `make final` | clock trees, routing, fill, final database and GDS |
| `make eco` | slew, setup and hold repair on the routed database with extracted parasitics, then a detailed route of the touched nets, keeping every other wire, in `build/flow/results/asap7/rru/eco` |
| `make eco-wires-case` | a two-buffer block through the router: a segment with a plain begin and an extended end comes back as one point, the ECO's single-point check finds it, and with the ends set to the default first the segment stays whole (about 3 seconds, in CI) |
| `make swap` | LVT to SLVT swaps on the remaining setup paths of the rerouted database, the mends for the kit's rules (`flow/kit_rules.tcl`), its final report and GDS (the database that is signed off) |
| `make check-metal-rules` | the kit's M1 to M3 spacing rules by edge length and M4 to M7 width rules on the whole GDS (`scripts/metal_rules.drc`), part of the project's checks after every sign-off |
| `make check-clock-tree` | insertion, skew and lane slack per clock, writes `runs/lane_table.rst` |
| `make handoff` | LEF, Liberty and SPEF at SS, TT and FF, netlist, resolved SDC per mode and corner, GDS and pin order in `build/handoff`, each read back in a fresh session against sign-off |
| `make integration-figures` | prints every measured figure of the integration notes from a build folder |
| `make signoff` | every stage to the final GDS, `signoff run signoff/rru.toml` and the project's own checks (hours) |
| `make eco-bench`, `make eco-mutants`, `make eco-assertions` | the counter write ECO's patched testbench on its patched RTL (copies in `build/eco/counters/src`), through `signoff` or with the RTL's assertions on |
| `make eco-final` | the counter write ECO on the database of `make swap`: patched synthesis, cones, edit and repair of the new cones, the timing ECO's incremental route (with an M3 keep-out at the supply via pads, `flow/pad_keepout.tcl`), a second timing ECO round with every net extracted, threshold swaps on its routed database (`make eco-swap`), final report and GDS in `build/eco/counters/flow/results/asap7/rru/counters` |
| `make eco-paths`, `make eco-wires`, `make eco-picture` | the changed registers' worst setup and hold paths at SS and FF, the released wires that the ECO kept, and a layout picture with the ECO's cells in red |
| `make eco-figures` | the integration notes' figures from the ECO's sign-off, checks and views |
| `make eco-signoff` | `signoff run signoff/rru-counters.toml` on the ECO database and the project's checks on it |
| `make eco-handoff` | the hand-off views of the ECO database, read back against its sign-off |
| `make clocks-final`, `make clocks-signoff`, `make clocks-handoff` | the macro clock ECO on release 1.1's database (`eco/clocks`): the macro clock pins moved into the fclk skew window, repair and incremental route, a second timing round on the routed ECO (`make clocks-timing`), threshold swaps, final report and GDS in `build/eco/clocks/flow/results/asap7/rru/clocks`, then its sign-off with the release bars and the project's checks (`make clocks-checks`) and its hand-off views |
| `make clocks-wires`, `make clocks-picture`, `make clocks-figures` | release 1.1's wires that the macro clock ECO kept, a layout picture with its cells in red, and the integration notes' figures from its sign-off, checks and views |
| `make release` | every stage of the base, the counter write ECO and the macro clock ECO, then `make clocks-signoff`, the wires of release 1.1 that the macro clock ECO kept (`make clocks-wires`) and `make clocks-handoff` |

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

Closed: the interface and the specification, the design review table with
the result of each finding's test or run, both protocol models, the RTL of
every unit at 8 streams (frozen at commit 18fa3bf, with the three changes for
setup at SS in commits 5e4bc99 and bb969cd), the reference model and the
twelve-run testbench (all pass on the RTL and on both netlists, with 100% of
lines and branches; mutants caught 29 of 30 and 20 of 20 in control logic;
coverage and the RTL's assertions run in CI), the functional constraints,
the fitted parasitic estimate and its setup margin, the lane clock trees,
routing, GDS, sign-off of the release build from a clean checkout, and the
hand-off views with their read-back.

Of release 1.1, the counter write ECO's patches, its database, its sign-off
(SIGNOFF PASS, with and without the release bars) and its hand-off views are
done (section "Release 1.1"). Of release 1.2, built before the mends for the
kit's rules, the macro clock ECO's database, its sign-off, the project's
checks of that day on it and its hand-off views were done (section "Release
1.2"), and the metal rules check was not yet among those checks. CI runs the testbench, coverage, mutants and
assertions on the patched RTL and testbench as well as on the frozen ones,
so a change that breaks a patch or the patched counters fails CI.

Not done: a single uninterrupted run of `make release` from a clean
checkout and an empty build folder, which takes longer than a working
session. Release 1.2's stages were built in two sessions on one build
folder, each stage redone when the content of its inputs changed (run record
"Macro clock ECO on release 1.1"), and its sign-off was run again on that
database once the limits judged the shift window from the fclk pin (run
record "Release 1.2 signed off in the shift window from the fclk pin"). A
`make release` from a clean checkout of commit 6507a9a on the build folder
of the mended base rebuilt the counter write ECO and was stopped in the
macro clock ECO's first route (run record "ECO routes on the mended base:
the trunk's root net and the M3 pad ends").

Not done either: release 1.2 rebuilt on the mended base, signed off with
the release bars and the record, with the project's checks on its database
and its hand-off views written again. Until then release 1.2 is not signed
off. The counter write ECO was rebuilt on the mended base with both fixes
of the ECO routes, signed off and checked (run record "ECO routes on the
mended base: the trunk's root net and the M3 pad ends"), from the working
tree of commit 1bf76bb on the build folder of a clean-checkout run, not by
one `make release` from a clean checkout.

Listed weaknesses:

- The metal rules check counts M1 gaps and does not judge them. The 20,648
  M1 markers on the base lie at the router's M1 pads on cell pins or between
  shapes of one cell or of abutting cells, and M1 holds nothing else here.
- Rules of the flow's deck other than those of the metal rules check are
  judged only in sign-off's 58 sampled windows. A full-die run of that deck
  stopped without a report in its front-end latch-up rule.
- The fabric_reset run's check that no allocation is refused after a reset
  taken in mid-allocation does not fire on a tag table that keeps its
  request valid through the reset, because the block marks that phantom tag
  lost and frees it before `ENABLE` is set. The run's response checks catch
  that fault instead.
- The testbench lowers `rst_n` at one phase of `fclk`, so only one of the
  two edges at which the fabric logic can enter reset is simulated.
- In an ECO's second route pass, or a second try after DRT-1231, the router
  works from its memory of the first, so the plain ends written before it do
  not reach the router. The first pass reads them, and the router makes no
  variable end of its own, so the fault is not expected there, and the
  single-point check after each pass would stop the ECO if it came.
- The base's trunk root net keeps 24 nm ends on its M4 and M5 pieces, 1 to
  4 nm past their via pads, from the rule's width before the mends. The
  metal rules check and sign-off pass on them. The ECO routes write them at
  12 nm.

- Three faults that drop the completion compare or the retire from the
  ready bit of a freshly looked-up slot pass every testbench run, because
  the lookup already holds what they add (design review row R3-1).
- The surviving mutant is a data column's write mask, which is all ones
  whenever that macro is written, so no test at the ports can tell it from
  the design.
- The read port clock-gate enable of the link macro is the tightest part of
  the link read loop (+59.6 ps at SS on the released database). Its timed
  path runs through the third slot's tail compare, which is logically
  masked there.
- Figures that rest on the register file macro are estimates, because the
  kit gives only its typical timing and power.
- The ECO stage's second route pass, for markers that a full route leaves,
  did not run in any build, the counter write ECO's two rounds included,
  so it is untested.
- The counter write ECO leaves +1.2 ps of hold slack at FF, on the scan hop
  from `counter[114]` to `counter[119]`, whose net the ECO rerouted. The
  changed-path report (`make eco-paths`) times the changed registers' data
  pins only, so this hop is not in it; sign-off's slack check covers it.
- The second timing round of the counter write ECO routed 270 nets in
  64 minutes, 1,903 markers after the first iteration. Why is not known.
- That round holds every counter output net (`eco/counters/guides.tcl`)
  because the resizer stopped with `RSZ-0074` on two of them. The cause was
  not found, and the hold marks stay in the ECO database.
- The macro clock ECO's hold slack at FF is +2.6 ps. Its first timing round's
  hold repair stopped with `RSZ-0064` on one endpoint, and a second round
  on the routed database was needed.
- The macro clock ECO's moved cell is listed by name under `[frozen]`, from
  this build. A rebuild that moves another cell fails `[frozen]` until the
  list is renewed.
- `eco/clocks/edit.tcl` repeats code of files that the counter write ECO's
  stages hash (the net pin list and unwiring of `eco/counters/edit.tcl` and
  `flow/eco.tcl`, the slack terms of `flow/cts_gates.tcl`) and the clock
  arrival walk of `scripts/clock_tree.tcl`. A shared file would change
  release 1.1's stage inputs.
