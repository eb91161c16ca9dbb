ECO that routes only the nets it touches
========================================

The ECO stage of the release (``flow/eco.tcl`` at commit 2072bc7) repairs
the routed database and then removes and routes again every signal wire,
56,452 of them on the release build, which takes most of its 63 minutes.
The stage tried here keeps every wire that the repair leaves alone: it
legalises only the new and resized cells (the rest are locked), removes the
wires of the nets that the repair touched, and routes those again along the
incremental global route.

What ran
--------

Every try ran the ``eco`` and ``swap`` recipes of ``flow/flow.mk`` on eight
threads, in a copy of the release build's flow folder, with the stage
script of the working tree at the time. The repair was the same in every
try: 438 changed cells (403 new, 35 resized or moved), 839 touched nets,
repair slack +15.6 ps setup at SS and +10.0 ps hold at FF.

.. list-table::
   :header-rows: 1

   * - Try
     - Kept nets
     - Second pass
     - Markers by iteration
     - Outcome
   * - 1
     - guides removed
     - none
     - 3,102, 606, 555, 501, 500
     - stopped by hand after 5 iterations (45 minutes) as not converging
   * - 2
     - guides kept; 584 more nets removed whose M2 wires crossed a changed
       cell
     - none
     - 3,592, 597, 532
     - stopped by hand in the fourth iteration; judged too early, because
       try 3 shows that the fourth iteration clears most markers
   * - 3
     - guides kept
     - after 4 iterations, the 8 signal nets named in markers
     - 1,907, 566, 528, 15; second pass 123, 15, 15, 15
     - the second pass gave the same 15 markers again; stopped before a
       third pass
   * - 4
     - guides kept
     - only if markers are left after the full route: the nets named in
       markers and every net with a wire within 1 um of one
     - 1,907, 566, 528, 15, 8, 3, 3, 3, 3, 0
     - no markers after one pass of 10 iterations (37 minutes); no second
       pass

We read try 1 as the router leaving kept wires where they were, since they
had no guides, so that the markers against them stayed. With the guides kept
(tries 3 and 4) the fourth iteration cleared all but 15 markers. These lay
on five lane entry clock nets and the fclk root net (against the supply
rails on M1 and M2, and a shape that is not a rectangle on M3) and on one
lane capture net. Try 3 stopped its first pass there, removed the wires of
the eight signal nets that the markers name, and its second pass gave
exactly the same 15 markers back. Try 4 let the first pass run on, and its
later iterations cleared them. The stage keeps the second pass for markers
that a full route leaves, with a wider removal than try 3's, but in try 4
it did not run, so it is untested.

Cause of DRT-1231
-----------------

An earlier incremental try on the routed database of the build before the
three RTL fixes stopped in the router's third pass::

    [INFO DRT-0199]   Number of violations = 12187.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 1100.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_lane2.entry\[7\].word\[154\]$_DFF_P_/SE does not have access point

The SE pin of ``SDFHx1_ASAP7_75t_L`` is an M2 strap, from x = 91.903 to
92.921 um in that flop. The flow's router had reached it from the east on
M2 and written the wire of its net, which the repair did not touch, in two
pieces that meet on the strap::

    PATH M2 ( 92889 87525 ext 0 ) ( 92910 87525 )
    PATH M2 ( 92910 87525 ext 0 ) ( 93609 87525 )

The joint lies on a GCell line (GCells are 0.57 um), the edge of a worker
box of the router's third pass, and the flow's own third pass cut the wire
there, leaving a truncated end on both pieces. From its second pass on the
router builds each worker's nets from the wires in the worker's box, and a
truncated end on a pin of the same net ties that pin to the worker, which
then gets only the pin's access points inside the box. The worker east of
the joint held none, so the router stopped (``FlexDRWorker::initNet_term_helper``).
It reaches that worker only when the worker holds markers, which the
repair's new hold buffers beside the flop caused.

Before routing, the stage now joins the two pieces of every such cut on a
pin of the same net into one piece. The metal does not change: every
rewritten wire is read back and compared, and on the earlier database a
comparison of all 57,970 routed nets found no difference. A kept wire whose
via or truncated end on a pin still reaches no access point within its GCell
is removed and routed again. On the release database the stage joined 37
cuts in 36 wires and routed 4 such wires again (one signal net and three
fclk leaf nets). Should the router still stop with DRT-1231, the stage
removes the named pin's wire and routes again, up to three times.

No try on the release database stopped with DRT-1231. A route of the
release database without the joins was not run, so it is not shown there
that the joins are needed.

Results
-------

Try 4 against the release build's ECO, on the same input database and the
same repair. Wires of the input that kept their metal are counted by
``scripts/wire_compare.py``, which merges each net's segments per layer,
track and width and counts vias and patches by place, between the input
``base/6_final.odb`` and the rerouted ``eco/6_eco_routed.odb``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Full reroute (release build)
     - Touched nets only (try 4)
   * - wires removed before the route
     - 56,452
     - 843 (839 touched, 4 for pin access)
   * - input wires with the same metal after the ECO
     - 26,949 of 56,888
     - 56,232 of 56,888
   * - kept wires that the router changed
     - not applicable
     - 226 of 56,448
   * - router markers after the route
     - 0
     - 0
   * - ECO stage
     - 3,799 s
     - 2,481 s (detailed route 2,238 s)
   * - setup at SS, repair's view and after the route
     - not reported, +10.1 ps
     - +15.6 ps, +15.3 ps
   * - hold at FF, repair's view and after the route
     - not reported, +7.2 ps
     - +10.0 ps, +8.0 ps
   * - sign-off after the swap stage (no swap listed)
     - SIGNOFF PASS, setup +10.1 ps, hold +7.2 ps
     - SIGNOFF PASS, setup +15.3 ps, hold +8.0 ps

The repaired paths kept their slack through the route: the worst setup
endpoint of the repair (``u_order_engine.third_valid[1]``) read +15.6 ps
in the repair and +15.3 ps extracted afterwards, and the worst hold
endpoint at SS (``u_decoder.set_data[309]`` SI) +16.2 and +16.8 ps.

Sign-off of try 4 (``signoff run signoff/rru.toml -j 8`` and the project's
checks, in a clone with the try's build folder)::

    figures: ... synth_cells=48466 die_area_um2=26791 core_area_um2=25580 cell_area_um2=9465.5 wire_length_um=5.6683e+05 power_mw=119.52 period_ns=0.941 setup_slack_ns=0.01529 hold_slack_ns=0.007967 ...
    SIGNOFF PASS rru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scan-shift: PASS 20 chains, 1470 pattern bits through each, longest chain 723
    slvt-share: PASS 3.67% SLVT, limit 28.00%
    gray-bound: PASS every lane within 900 ps
    clock-tree: PASS insertion within 350 ps, skew within 80 ps, lane slack met

Hold is +24.6 ps at SS and +17.0 ps at TT, IR drop 1.26% and 1.75%, and no
pin is over the slew limit (worst 293.6 ps at SS). The fclk tree reads
308.1 ps of insertion at SS (305.9 ps in the release build), the latest
macro clock pin 328.7 ps, and the lanes 146.3 to 154.0 ps with setup at
least +221.4 ps and hold at least +26.1 ps at SS. The clock figures moved
because the route changed clock wires too: 4 fclk leaf nets were among the
nets routed again for pin access, and 97 of the 226 kept wires that the
router changed are clock nets (the lanes' entry clocks and clock roots, and
the fclk root and trunk).

The committed stage differs from try 4 only in the comment above the
second pass. It ran again in a fresh copy of the release build's flow
folder (try 5, 2,489 s) and gave the same markers by iteration, the same
ECO and swap reports apart from their times, the same final netlist and
timing report byte for byte, and a GDS equal in every record but the date
stamps. Sign-off and the checks above ran on try 4's database, which is
therefore the database of the committed stage; they were not run again on
try 5's copy.

Unchecked
---------

The second route pass (markers left by a full route) did not run in any
try, so it is untested, and so is the retry on DRT-1231. No route of the
release database without the joins of cut wires was made. The hand-off
views and the integration notes were not written again from this build;
they describe release 1.0's database. ``scripts/wire_compare.py`` counts
metal per net and ignores the order and splitting of a wire's pieces; it
was not compared with a layout XOR.
