ECO stage on the routed database
================================

What ran
--------

The ECO stage (``flow/eco.tcl``) was tried four times on a routed database,
each time in a session of its own that read the final database: twice on the
first routed database with four threads, then twice on the routed database
of the clean build with eight. The repair part worked every time. The
detailed route that should have rerouted only the touched nets did not
converge, and those three tries were stopped by hand. The fourth routed every
net again and converged, but its database failed sign-off's routing checks.

Repair
------

The stage extracts the database with the sign-off rules, reads the SPEF for
both corners, and runs ``repair_design``, ``repair_timing -setup`` and
``repair_timing -hold`` with only new and resized cells free to move. On the
first routed database::

    before: slow setup -48.6 ps (TNS -5081.7), hold -7.9 ps (TNS -8.6); fast setup 198.6 ps (TNS 0.0), hold -8.0 ps (TNS -27.5); slew violations 592, capacitance violations 0
    [INFO RSZ-0038] Inserted 326 buffers in 313 nets.
    final |       0 |     315 |        0 |      2 |    54 |    +0.0% |    5.005 |   ...
    [INFO RSZ-0032] Inserted 28 hold buffers.
    eco: changed cells 804, nets rerouted 1382

The +5.0 ps is the repair's own view, in which the nets that it adds have no
extracted load.

Detailed route
--------------

With the database's wires kept and the first global route's guides on every
net, the router laid tracks along all of them (298,529 vertical wires in
track assignment) and its first pass reached 756,485 markers at 30%, using
27 GB on four threads. With the guides cleared on every untouched net, track
assignment shrank to the touched nets (21,326 vertical wires). That try on
the first routed database was stopped at 10% of its first pass, at 22 GB, to
leave memory for the flow's own detailed route. The first
pass on the clean build's database still reached 1,900,635 markers at 80%,
at 29 GB::

    [INFO DRT-0184] Done with 6798 vertical wires in 10 frboxes and 5164 horizontal wires in 4 frboxes.
        Completing 30% with 845201 violations.
        Completing 80% with 1900635 violations.

A full detailed route of the same placement had 3,973 markers at 30% of its
first pass. The router reads the kept wires as initial routing and skips
those nets in its first passes, so the markers came from the kept wiring
itself. The runs wrote no marker report before their last pass, and the
cause was found only later (see Cause).

Full reroute
------------

The stage then removed every signal wire after the incremental global route
and routed all nets along their guides (commit 6e30326). On the clean build's
routed database the repair changed 259 cells (51 upsized, 97 swapped to
SLVT, one clone, 17 hold buffers) and touched 591 nets, and the detailed
route converged to no marker in 58 minutes::

    after: slow setup -35.8 ps (TNS -664.0), hold 12.9 ps (TNS 0.0); fast setup 195.8 ps (TNS 0.0), hold 2.0 ps (TNS 0.0); slew violations 2, capacitance violations 0

TNS fell from -8,654 ps to -664 ps and hold was met, but the worst path now
ran through the clone, whose input wire added 130 ps once routed. Sign-off on
that database failed routing, DRC and LVS::

    FAIL  routing  rules/Min_Area/M2: 22708 ..., rules/Corner_Spacing/M3: 4314 ...
    FAIL  drc      rule/V1.M2.EN.2 14988 of 'enclosure of V1 by M2 on one side : 5nm' ...
    FAIL  slack    setup/func/SS -0.035798 ns ... 128 of 26685 endpoints miss, by 0.664 ns in all

Cause
-----

A count of the wire codes in both databases shows the difference:

.. list-table::
   :header-rows: 1

   * - Database
     - paths
     - junctions and pin references
     - patch rectangles
   * - flow's routed database
     - 1,336,175
     - none
     - 110,563
   * - ECO database
     - 58,041
     - 98,250 and 215,850
     - none

The ECO script extracted parasitics in the same session before it wrote its
database. Extraction reorders every wire into connected form in memory, and
in doing so drops the router's patch rectangles, which fill metal to the
minimum area. The flow's final report writes its database before it
extracts, so its databases keep them. The same reordering ran on the input
of the incremental tries, which explains the router's 1.9 million markers:
every kept wire had lost its patches.

Fix
---

The ECO's input is now extracted in a session of its own, and the ECO reads
its SPEF. The ECO writes its database before its closing extraction, keeps
the untouched wires with their patches, and clears only their guides, so the
router routes only the touched nets. Gate cloning is left out, because a
clone's input net is timed without wire load, and setup is repaired 15 ps
past zero instead of 5.

Incremental reroute after the fix
---------------------------------

With the fix (commit beab1bd), the ECO on the clean build's routed database
repaired with 53 slew buffers, 304 resized cells (97 upsized, 207 swapped to
SLVT), no clone and 17 hold buffers, reached +15.0 ps in its own view, and
touched 1,031 nets. The router's passes now looked like those of a normal
route, falling from 10,220 markers after the first pass to 862 after the
second. The third pass stopped at once::

    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_lane2.entry\[7\].word\[154\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 135 DRT-1231

The pin belongs to an untouched scan-enable net, whose wire was kept and
whose guides were cleared. From its third pass on, the router rips up nets
near markers, and this pin had no access point to route it again from. The
cleared guides were not the cause, because the same pin failed with its
guides kept (below).

A last try ran from a scratch copy of the script that keeps every guide and,
on DRT-1231, removes the named net's wire and calls the router again. With
all guides kept, track assignment covered every net again, but the passes
stayed normal (6,201 markers after the first, 747 after the second), so the
kept guides do no harm once the wires keep their patches. The same pin
stopped the third pass, the loop removed the wire of its net (net22525) and
started the router again. That run had not finished when this record was
written, so the ECO stage's database is not used: sign-off and the hand-off
take the flow's routed database. The committed stage still clears the
guides and has no retry.

