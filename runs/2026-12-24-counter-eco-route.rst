Counter write ECO: spread cones and a regional route
====================================================

The second route of the counter write ECO did not converge (run record
"Counter write ECO on the released database"). This run found two causes in
the edit and one in the make files, rebuilt the base from an empty build
folder, and routed the ECO.

Base
----

The checkout was new and its build folder empty. ``make swap`` stopped in
the timing ECO stage: the ECO's make file defined ``ECO_ORFS`` for its own
work folder, and that definition replaced the flow's variable of the same
name, so the release's timing ECO looked for its input in the counter ECO's
folder (``ORD-0007``). The ECO's variable is now ``ECO_PATCH_ORFS``. The
stages before it were kept, and ``make swap`` went on from the timing ECO.

Stage times on eight threads: synthesis 130 s, floorplan 82 s, placement
517 s, clock tree 278 s, routing 4,093 s, final 303 s, timing ECO 2,910 s
and threshold swaps 453 s. ``make signoff`` then gave SIGNOFF PASS (29
passed) with setup +15.3 ps at SS and hold +24.6, +17.0 and +8.0 ps at SS,
TT and FF, the figures of the previous base build, and the project's checks
passed.

Placement of the new cells
--------------------------

In the second route the edit placed each new cell at the mean of its
connections and let the legaliser find sites, with every released cell
locked. The means put a counter's whole cone on a few points, and the
legaliser packed each into a solid block around them.

The edit now divides the core into bins of 5.4 um. A bin takes new cells
until its cells, old and new, fill a given share of its row area, and a new
cell whose own bin is full goes to the nearest bin with room. Each bin's
cells start on the points of a Halton sequence over the whole bin, because
cells that start on one point are legalised into a solid diamond around it.
The variants were judged on copies of this checkout's global-route and
final stage databases before any route. A full global route of each edited
database had no overflow on any layer.

.. list-table::
   :header-rows: 1

   * - Placement of the new cells
     - Database
     - Placed, SS
     - After repair, SS
     - Repair buffers
   * - means, legalised (second route)
     - released
     - -135.6 ps
     - +25.8 ps
     - 13
   * - nearest bin below 70%, cells on their means
     - global route
     - -97.1 ps
     - +27.3 ps
     - 11
   * - nearest bin below 60%, cells on their means
     - global route
     - -103.7 ps
     - +26.4 ps
     - 22
   * - nearest bin below 60%, Halton points
     - final stage
     - -226.3 ps
     - +25.6 ps
     - 41
   * - nearest bin below 60%, Halton points
     - released (this run)
     - -201.0 ps
     - +24.0 ps
     - 78

With the cells on their means, the bins below 60% still showed solid red
diamonds in the layout picture. With Halton points the 2,591 new cells fill
37 bins evenly, the legaliser moves them by 626 um in all on the final
stage's database, and the placed slack is worse, which repair recovers.
The 60% share is about the release's own placement density (0.62).

The edit's incremental global route also ran without the flow's layer
adjustments, which a loaded database does not keep, so it took M2 and M3 at
their full capacity. It now sources the flow's global route settings first.

Route
-----

The edit removes the wires of every net whose pins change, and the timing ECO
of the release (``flow/eco.tcl``) routes every net without a wire. Three
routes were run in this session on the released database.

.. list-table::
   :header-rows: 1

   * - Route
     - Released wires removed by the edit
     - Nets rerouted before the route
     - Markers after iterations 0, 1, 3
     - Result
   * - third (cells in bins, means)
     - 526 with M2 over a new cell
     - 3,474
     - 6,086, 4,763 halfway through iteration 1
     - stopped after 25 minutes
   * - fourth (Halton points)
     - 1,762 in the 37 bins of the new cells
     - 4,777
     - 6,258, 1,151, 166
     - 0 markers after 14 iterations, 3,511 s

Most markers of iteration 0 were shorts, spacing and end-of-line keep-out
on M2 to M5, few on M1, so the new nets lacked room rather than pin access.
The third route was stopped at its second iteration on the view that the
kept wires around the new cells would hold it back, as in the second
route. The release's own full route shows that the large drop in markers
comes in iteration 3 (2,116 to 21), so the third route was not given the
chance to show it, and how much the regional removal of wires shortened the
fourth is not known.

Sign-off of the fourth route
----------------------------

The fourth route's database was signed off as it stood, to see every miss
at once. ``signoff run signoff/rru-counters.toml`` gave SIGNOFF FAIL, with
21 checks passed and eight failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause and fix
   * - slack
     - setup -81.1 ps at SS, ``u_ahb_regs.increment[6]`` to
       ``u_ahb_regs.counter[59]``, 48 endpoints
     - the edit repairs the new cones on the placement estimate, and the
       first timing ECO round times the new nets without wire, so neither
       saw the routed cones. A second round of the timing ECO now runs on
       the routed ECO with every net extracted (``make eco-timing``). Its
       repair reached +10.2 ps in its own view.
   * - parasitics, power, ir
     - 319 nets without annotation, and power and IR drop stopped on a net
       of a new flop
     - the new flops were named with plain brackets, and the timer did not
       find them in the extracted parasitics (``STA-1648``). The edit now
       escapes the brackets, as synthesis does for every register.
   * - frozen, goals
     - ``output1121`` moved by one site (cells moved 1, at most 0), and the
       fill entry of the except list matched nothing
     - the first round's slew repair, at the release's 20% margin, resized
       the output buffer of ``rsp_line[280]``, which the release's
       threshold swaps had left inside the margin, and the legaliser moved
       it. The ECO's rounds now repair to the limits. Sign-off does not
       count fill, so its entry is gone.
   * - lvs, routing
     - ``clock_trunk_root_net`` open, and two M4 pieces of it below the
       minimum area
     - the router rerouted the root of the clock trunk beside the moved
       buffer and left out the M4 piece between its via stack at the
       trunk's driver and its M5 run. The change above removes the move
       that led the router there. The open itself was not explained.

Every other check passed, among them lock, equiv, rtl, bench, coverage,
mutants, gatesim, crossings, clocks, sdc, drc, structure, macros and
electrical. Its figures went into runs/signoff.csv by mistake and were taken
out again. With the slew margins at zero, the first
timing ECO round of the fifth route resized and moved no released cell and
added 75 hold buffers, and 4,772 nets were left for the route.

Fifth route
-----------

The fifth route ran the fixed edit and the first timing ECO round with the
slew and capacitance margins at zero. The first round then resized and moved
no released cell and added 75 hold buffers. The detailed route of 4,772 nets
ended with no marker after 3,603 s, and its view read setup -78.5 ps at SS,
again on the counters' paths from the event registers.

The second timing round, on the routed ECO with every net extracted, stopped
twice in the resizer with ``RSZ-0074``: the stored global route of the
output net of ``counter[97]`` reached 1 of its 3 pins. A fresh global route
of every net gave the same stop, and holding that net moved the stop to the
output of ``counter[101]``. With every counter output held
(``eco/counters/guides.tcl``), the repair resized 86 cells and reached
+10.1 ps at SS in its own view, and 270 nets were routed again.

The second round's detailed route began with 1,903 markers after its first
iteration, for 270 nets, and was still running when the session ended.

Not run or not finished: the second round's route, the final report and GDS
of the fifth route, the ECO's sign-off on it, the project's checks on the ECO
database, the changed-path report, the wire comparison and the hand-off
views. The ECO stage's second route pass did not run in any route of this
session, because each first pass that finished ended with no marker. Release
1.1 is not signed off, and the released database of release 1.0 stays the
signed-off one.

Next steps: let the second round's route finish and sign the result off. If
its route is slow again, reroute the counters' nets in the first round with a
setup margin on the placement estimate large enough to cover the 80 ps that
the routed cones lost, so that one timing round serves.
