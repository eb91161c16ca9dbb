Release 1.1: the counter write ECO signed off
=============================================

The counter write ECO's fifth route had converged, and its second timing
round was routing when the previous run record ("Counter write ECO: spread
cones and a regional route") ended. The build folder of that record, started
empty on the same checkout, was kept, so this run went on from its stages.

As in the ECO's configuration, "the released database" here is the base: the
database that ``make signoff`` builds in this checkout, from release 1.0's
RTL, constraints and flow with the timing ECO stage of commit d5e49b2, which
routes only the nets that its repair touches.

.. image:: 2026-12-24-release-1.1.png

The routed ECO database, released cells grey, the ECO's 2,759 new cells red,
macros dark grey (``make eco-picture``). The new cones sit in the AHB-Lite
register area, west of the core region, in bins of 5.4 um.

Second timing round
-------------------

The second round's detailed route of 270 nets ended with no marker after 22
iterations, in 4,166 s of a stage of 4,422 s:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 6
     - 10
     - 12 to 20
     - 21
   * - Markers
     - 1,903
     - 759
     - 718
     - 311
     - 75
     - 12
     - 2 or 3
     - 0

Iterations 0 and 1 took 15.8 and 15.3 minutes, half of the route. Why 270
nets gave 1,903 markers at first is not known. The round gave every net a
fresh global route before its repair (``eco/counters/guides.tcl``), and the
router may have worked to those guides around nets that kept their wires.
This was not tested.

The round's view, with every net extracted, read setup -1.1 ps at SS after
the route, at ``u_ahb_regs.counter[112]`` (one endpoint, TNS -1.1 ps). Its
repair had read +10.1 ps before the route. Sign-off of this database, before
the swaps below, gave SIGNOFF FAIL on slack alone, with the same figure:
``setup/func/SS: -0.001146 ns``, ``subtrahend[113]`` to ``counter[112]``, 1
of 27,245 endpoints. Every other check passed, ``frozen``, ``goals`` and
``lvs`` among them. The open in ``clock_trunk_root_net`` that the first
sign-off of the fourth route showed is gone.

Threshold swaps
---------------

The release's own last stage swaps LVT cells for their SLVT twins on setup
paths of the routed database, which keeps every pin and wire. The ECO now
runs the same two scripts (``flow/eco_swap.tcl``, ``flow/eco_swap_apply.tcl``)
on the second round's database, with the release's margins (5 ps for setup,
10 ps hold guard), as stage ``eco-swap``. It chose four swaps, all of new
cells, and undid none for hold:

::

  before: slow setup -1.1 ps (TNS -1.1), hold 15.4 ps (TNS 0.0); fast setup 198.3 ps (TNS 0.0), hold 1.2 ps (TNS 0.0); slew violations 0, capacitance violations 0
  swaps listed 4, undone for hold 0, kept 4
  after: slow setup 5.6 ps (TNS 0.0), hold 15.4 ps (TNS 0.0); fast setup 198.3 ps (TNS 0.0), hold 1.2 ps (TNS 0.0); slew violations 0, capacitance violations 0

The cells swapped were ``eco_counters_59528`` (INVx2), ``eco_counters_61125``
(INVx1), ``eco_counters_59824`` (AO21x2) and ``eco_counters_59770``
(OA211x2). The stage took 210 s, the final report and GDS 246 s.

Sign-off of the ECO
-------------------

``signoff run signoff/rru-counters.toml -j 8 --record`` on the swapped
database: SIGNOFF PASS, 29 checks passed, not applicable antenna, rebuilt,
levels, faults and record (the record check is not applied in the run that
writes the record). Its figures are the ``rru-counters`` rows of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF (ps)
     - Hold SS, TT, FF (ps)
   * - func
     - +5.6, +167.3, +198.3
     - +15.4, +5.9, +1.2
   * - shift
     - +555.5, +688.8, +769.2
     - +15.4, +5.9, +1.2

The worst setup path runs from ``counter[17]`` through 17 new cells to
``counter[30]``, the carry of one counter's adder. The worst hold path at FF
runs from ``counter[114]`` to ``counter[119]``. The released database had
+15.3 ps of setup at SS and +8.0 ps of hold at FF, so the ECO took the setup
margin from 15.3 to 5.6 ps and the hold margin at FF from 8.0 to 1.2 ps.

ECO targets and ``[frozen]``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound (Jaslo-RRU specification, Counter write ECO)
     - Result
   * - cells added
     - 2,606 to 2,851
     - 2,759
   * - cells removed
     - 260 to 651
     - 489
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 6,520 at most
     - 5,274

``frozen`` passed all seven items: ports, pins, pin order, outline, clock
tree and placement against the released database, with the 144 new flops
and the 489 removed cells excepted. ``cells_resized`` reads 0: no released
cell changed its master.

Other figures: synthesised cells 49,634 (patched netlist), cell area
9,738.2 um2 (9,465.5 released), wire length 610,902 um, power 120.0 mW on
the workload, static drop 1.75% (12.2 mV), clock skew 136.5 ps as sign-off
counts it, SLVT share 4.07% (project check).

Project checks on the ECO database
----------------------------------

``make eco-checks``: scan shift PASS (20 chains, 1,470 pattern bits through
each, longest chain 723, the chain that took the 144 new flops), reset-x
PASS, SLVT share PASS (4.07%, limit 28%), Gray bound PASS, clock trees PASS
(insertion within 350 ps, skew within 80 ps, lane slack met). Each check
also failed on its bad input. The clock tree check first stopped on the ECO
database, because the lane table knew only the flow's stage names; it now
accepts ``eco-NAME`` and names the ECO as the source of the table.

Changed paths, wires and stage times
------------------------------------

Worst slack into the 288 changed registers, from the edit's logs and
``make eco-paths`` (SS and FF, sign-off derates, extracted parasitics after
the route):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - placed, before repair (estimate)
     - -201.0
     - +42.1
     - +217.8
     - +13.2
   * - repaired in the edit (estimate)
     - +24.0
     - +42.1
     - +217.8
     - +13.2
   * - after the first round's route (round view)
     - -78.5
     -
     -
     -
   * - after the second round's route (round view)
     - -1.1
     -
     -
     -
   * - final database, after the swaps
     - +5.6
     - +52.3
     - +227.5
     - +14.4

Nets rerouted: 4,772 in the first round and 270 in the second, 5,274 in
sign-off's count against the released database. Wires kept (``make
eco-wires``): of 57,291 wired nets of the released database, 54,851 keep
their metal exactly and 2,440 changed or were removed.

Stage times on eight threads: patched synthesis 103 s, cones 13 s, edit
137 s, first round with route 3,833 s, second round with route 4,531 s,
threshold swaps 210 s, final report and GDS 246 s: 9,073 s from the
released database to the ECO's GDS. Sign-off of the ECO took 938 s.

The ECO stage's second route pass, for markers that a first pass leaves, did
not run: both rounds' first passes ended with no marker.

One target
----------

``make release`` on commit ac7fa98, in the same build folder, took 59.5
minutes. It found every flow and ECO stage up to date by the content of its
inputs, and ran:

- ``make signoff`` of the base: SIGNOFF PASS, 29 passed, not applicable
  frozen, antenna, rebuilt, levels and faults, with the record check
  passing; setup +15.3 ps at SS, hold +8.0 ps at FF. The project's checks
  passed on the base database, and each failed on its bad input.
- ``make eco-signoff``: SIGNOFF PASS for ``rru-counters``, 30 passed, the
  record check among them, with the figures above; the project's checks
  passed on the ECO database and wrote ``runs/lane_table.rst`` from it.
- ``make eco-paths`` and ``make eco-wires``, with the figures above.
- ``make eco-handoff``, whose read-back failed: the views' setup slack in
  ``func`` at TT read 170.6 ps against sign-off's 167.3 ps, 3.3 ps apart,
  over the 3 ps limit.

``signoff run signoff/rru-counters.toml --release`` on the same database, in
a run of its own, gave SIGNOFF PASS with the release bars (30 passed).

Read-back of the views
----------------------

The hand-off wrote one SDC a mode, in a session with the slow corner, so
each port budget counted from the register clock pin nearest the mean clock
arrival at SS. Sign-off picks that pin at each corner in a session of its
own. At TT, sign-off's pin for the AHB-Lite inputs was
``u_tag_table.chunks[952]``, the hand-off's ``u_tag_table.chunks[842]``,
and their arrivals at TT differ by the 3.3 ps of the miss. The 144 new flops
moved the mean, which is how the release's views, read back within 0.6 ps
at TT, came to miss on the ECO's.

The first fix loaded all three corners in one session, so that the
sign-off tool's procedure picks the pin nearest the mean at every corner at
once. ``func`` then read back within 0.1 ps at every corner, but ``shift``
at FF read 761.1 ps against 769.2 ps (8.0 ps). In shift the lane trees join
``fclk`` through the lane clock muxes and scale from SS to FF otherwise than
the core's tree, so the chosen pin, ``u_lane2.capture_q[75]``, lay 8 ps from
the mean at FF.

The hand-off now writes one SDC a mode and corner (``rru_func_slow.sdc`` to
``rru_shift_fast.sdc``), each in a session with that corner alone, as
sign-off reads them, and each read-back reads its own corner's file.

With one file a mode and corner, ``make eco-handoff`` read every view back
(short excerpt of its log)::

  readback: netlist 58402 cells and 20 macros, database 58402 and 20
  readback: func SS setup 5.6 ps, sign-off 5.6 ps, difference -0.0 ps, limit 3.0 ps
  readback: func TT setup 167.3 ps, sign-off 167.3 ps, difference -0.0 ps, limit 3.0 ps
  readback: func FF hold 1.2 ps, sign-off 1.2 ps, difference -0.0 ps, limit 3.0 ps
  readback: shift FF setup 769.2 ps, sign-off 769.2 ps, difference 0.0 ps, limit 3.0 ps
  readback: GDS labels 1445, LEF pins 1445, 0 pins without a label on their shape, 0 labels of no pin

Every mode and corner passed, setup and hold within 0.1 ps of sign-off's,
and each bad input of the read-back failed as it must. The pin order file
written from the ECO database differs from the base's in its header line
alone, which names the database.

Second ``make release``
-----------------------

``make release`` on commit a857406, which carries the per-corner hand-off
SDC and these documents, took 60.7 minutes in the same build folder. Every
stage was up to date. Base: SIGNOFF PASS (29 passed), checks passed. ECO:
SIGNOFF PASS (30 passed, record included), checks passed, the changed-path
and wire figures as above, and every read-back passed within 0.1 ps, with
each bad input of the read-back failing. The lane table and the pin order
file came out equal to the committed ones. ``make eco-figures`` printed the
same figures again. CI (``.ci/run`` in a fresh clone, empty HOME) passed on
a857406, 6 of 6 targets.

Integration figures
-------------------

``make eco-figures`` printed every measured figure of the integration notes
from this build, and the notes now give them, with a section on what
release 1.1 changes. Against the base: ``fclk`` register clock pins 6,266 to
6,410, mean arrival at SS 276.5 to 277.2 ps, latest 308.1 ps in both, skew
50.5 to 50.2 ps; the lane trees within 1.3 ps; scan chain 9 from 522 to 666
flops; power 119.5 to 120.0 mW; static drop unchanged. Two figures moved
more: the placed share of the lane 1 and lane 2 FIFO regions rose from
65.7% to 68.9% and 68.6% (limit 75%), and the worst clock pin slew at TT
from 24.8 ps to 42.5 ps (limit 60 ps), now at the new flop
``subtrahend[126]``.

Not run, and left
-----------------

- A single run of ``make release`` from a clean checkout. The stage times
  above and in the previous record add up to about six hours on eight
  threads.
- The ECO stage's second route pass: neither round left a marker.
- The cause of the 1,903 markers after the first iteration of the second
  round's route, and of the ``RSZ-0074`` stops that the held counter output
  nets work round. The hold marks stay on those nets in the ECO database.
- The changed-path report times the changed registers' data pins only. The
  worst hold path at FF, into ``counter[119]``'s scan input, is not in it.
