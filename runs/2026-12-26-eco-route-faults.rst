ECO routes on the mended base: the trunk's root net and the M3 pad ends
======================================================================

What failed
-----------

On the mended base, ``make clocks-final`` of commit acb7ab1 got through the
counter write ECO's synthesis, cones, edit and first route (3,350 s, no
marker), and its second timing round stopped in detailed route::

    Error: clock_trunk_root_net 1 pin not visited #guides = 7
    Error: checkConnectivity break, net clock_trunk_root_net
    frPathSeg: begin (141228 3990 ) end ( 141228 34236 ) layerNum 10
    INSTTERM: (INST/CELL/TERM/NET) clock_trunk_top BUFx16f_ASAP7_75t_L A clock_trunk_root_net
    [ERROR DRT-0206] checkConnectivity error.

The second round only found the fault. The first round's database already
held the net open. Written out as DEF, the net's lower end went in and came
out as::

    in:   NEW M4 ( 141228 1500 24 ) ( 142317 * 24 )
    out:  NEW M4 ( 141228 1500 )

The M4 piece between the riser's via at x = 141.228 um and the via stack
on the trunk root's output at x = 142.317 um is a single point, so the riser
and the top buffer hang off nothing. The router's connectivity check reads
the router's memory, where the piece was whole, and the round ended without
an error.

Cause
-----

The router reads an end written with an extension as a variable end, a
plain point as an extend end and an extension of 0 as a truncated end. Its
writer (``io::Writer::updateDbConn`` in the router's ``io.cpp``) writes the
end point of a segment as follows::

    } else if (segStyle.getEndStyle() == frEndStyle(frcTruncateEndStyle)) {
      _wire_encoder.addPoint(end.x(), end.y(), 0, 0);
    } else if (segStyle.getBeginStyle() == frEndStyle(frcVariableEndStyle)) {
      _wire_encoder.addPoint(end.x(), end.y(), segStyle.getEndExt(), 0);
    }

The last test looks at the begin's style where it means the end's. A segment
whose end is variable and whose begin is not gets no end point. The trunk's
root net is the only net of the base with ends that carry an extension: 24 nm
on M4 and M5, half the trunk rule's width before the mends, and 18 nm on M3,
half its width there. Both ends of each piece are variable, so a plain read
and write keeps them. In the first round the router redrew the net's riser
from its lower via (the out line above now starts with a plain point), and
the piece that kept its far end became a segment with an extend begin and a
variable end. Which of the router's boxes redrew the riser was not traced,
because its per-iteration markers are not written. It rips up and redraws
kept wires in every box where it repairs markers, and the fix below does
not depend on that.

In the builds before the mends the same net lost its M4 piece at y = 1.5 um
in the macro clock ECO's second round (from x = 141.468 to 142.317 um), and
``eco/clocks/mend.tcl`` put it back (run record "Macro clock ECO on release
1.1").

The case
--------

``make eco-wires-case`` (``tests/cases/eco_wires_case.tcl``) routes a block
of two buffers, gives one M2 segment of the net an extension of half its
width on its higher point, and runs ``detailed_route`` on the written
database in a session of its own. The router has nothing to do, reports no
violation, and writes the untouched segment back as its begin point::

    start.def:             + ROUTED M2 ( 1521 1845 ) ( 3825 * 9 )
    start_routed.def:      + ROUTED M2 ( 1521 1845 )
    eco-wires: detailed_route dropped the end point: link M2 1521 1845
    eco-wires: lone_points gives 1 path of a single point, so FLW 1344 stops the ECO
    eco-wires: with default_ends the M2 segment keeps (1521 1845) to (3825 1845)
    eco-wires: case passed

With the extension on the lower point instead, the router keeps the whole
segment. The case runs in about 3 s and is part of CI.

Fix
---

Before every detailed route the ECO writes each end that carries an
extension as a plain point (``default_ends`` in ``flow/eco_wires.tcl``), so
the router reads no variable end. Where the extension is half the path's
width the metal stays as it was. The six M4 and M5 ends of the trunk's root
net carry 24 nm on a path that the mends made 24 nm wide, and they now end
12 nm past their via centres, inside the via pads, which reach 20 to 23 nm.
After every route a path of a single point stops the ECO (FLW 1344). On the
first round's database of the failed build the check names
``clock_trunk_root_net M4 141228 1500``.

The base's own ECO stage runs the same script. It wrote 14 ends as plain
points, all at half their path's width, and its database came out equal to
the one signed off, so the counter write ECO's edit was found up to date.
``eco/clocks/mend.tcl`` no longer runs.

Rebuild from a clean checkout
-----------------------------

``make release`` ran in a fresh clone of commit 6507a9a on the build folder
of the last session, on eight threads. The base's ECO stage ran again, since
its script changed (2,409 s), and the swap stage after it (458 s). The
swapped database came out equal to the signed-off base, so the counter
write ECO's synthesis, cones and edit were found up to date. Its rounds
then ran as before the fault, with the same repairs and marker counts:

.. list-table:: Counter write ECO on the mended base
   :header-rows: 1

   * - Stage
     - Time
     - Ends written as plain points
     - Router markers, first iteration and last
   * - first round (repair, route of 4,772 nets)
     - 3,652 s
     - 10, six of them changing metal
     - 6,256, 0
   * - second round (guides, repair, route of 203 nets)
     - 3,056 s
     - 2 (the router's own 18 nm ends on M3)
     - 1,544, 0
   * - swaps, final report and GDS
     - 171 s, 269 s
     -
     -

No path of a single point was written. The picture shows the trunk root
net's lower end after the first round, in the failed build (left) and in
this one (right): M3 blue, M4 green, M5 red, vias black.

.. image:: 2026-12-26-eco-route-faults.png

It was drawn by ``scripts/net_picture.py`` from the two first-round
databases, ``clock_trunk_root_net`` in the window 141.05, 1.15 to
142.5, 1.75 um. The router again redrew the riser and the net's top end,
and the M4 piece at y = 1.5 um is whole.

Release 1.1 on the mended base
------------------------------

``make eco-signoff`` on that database gave SIGNOFF PASS (30 passed, not
applicable: antenna, rebuilt, levels, faults), with ``[frozen]``, the ECO's
targets and the record passing:

.. list-table:: Release 1.1 before and after the mends
   :header-rows: 1

   * - Figure
     - Before (run record "Release 1.1: the counter write ECO signed off")
     - After
   * - setup at SS, hold at FF
     - +5.6 ps, +1.2 ps
     - +6.1 ps, +1.8 ps
   * - cells added, removed, moved
     - 2,759, 489, 0
     - 2,759, 489, 0
   * - VSS drop
     - 1.75%
     - 1.75%
   * - metal rules check
     - not run
     - FAIL, 374 markers of M3.S.2

Scan shift through all 20 chains, reset, SLVT share (4.01%) and the Gray
bound passed, and each bad-input case failed as it must. The clock tree
check failed on release 1.1 as before (fclk skew over every sink 111.8 ps
at SS and 80.6 ps at FF), which is what the macro clock ECO mends.

M3 pad ends
-----------

Every one of the 374 markers is a gap of 20 nm between the end of a supply
via's 80 x 34 nm M3 pad and the side of a signal wire on the next track, at
19 strap columns from x = 23.4 to 124.9 um, where the ECO routed::

    metal-rules: M3.S.2 374 at (74.126, 74.773) in rru, (74.126, 65.593) in rru, ...
    edge-pair: (74.126,74.773;74.126,74.807)/(74.106,74.807;74.106,74.773)

The wire is on the M3 track at x = 74.097 um. The base was routed while the
stacks still had their 90 nm fills, so its router left that track free
beside each pad, and the mends then gave 26 nm. The ECO's router sees the
narrowed pads and keeps the LEF's 18 nm, which puts the wire 20 nm from the
pad's end where the manual asks 25 nm. Sign-off passed, because its windows
and the flow's deck do not judge M3 gaps at edges of 36 nm or less.

``flow/pad_keepout.tcl`` now adds an M3 obstruction of 7 x 34 nm beyond each
short end of each supply via pad before every route of an ECO, 47,274 of them
at 23,637 places, and removes exactly those once the route is written. On a
block of two buffers with one such pad, the router put the wire 20 nm from
the pad end without the strips and 56 nm (the next track) with them. It
kept exactly 18 nm from a strip, and reported no marker at strips that touch
the pad. It also reroutes an existing wire that lies within 18 nm of a strip.

``make eco-final`` and ``make eco-signoff`` then built and signed off the
counter write ECO with the keep-out, on the same build folder, from the
working tree of commit 1bf76bb:

.. list-table:: Counter write ECO with the keep-out
   :header-rows: 1

   * - Stage
     - Time
     - Router markers, first iteration and last
   * - first round (route of 4,772 nets)
     - 5,326 s
     - 6,283, 0 after the 32nd iteration (the 11th without the keep-out)
   * - second round (route of 190 nets)
     - 2,961 s
     - 1,598, 0
   * - swaps (15 kept), final report and GDS
     - 190 s, 286 s
     -

After the first round setup at SS read -62.1 ps on the counter paths
(-48.1 ps without the keep-out). The second round repaired it to +10.1 ps in
its own view, and -6.2 ps after its route, which the swaps then mended.

.. list-table:: Release 1.1 on the mended base, without and with the keep-out
   :header-rows: 1

   * - Figure
     - Without
     - With
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS, hold at FF
     - +6.1 ps, +1.8 ps
     - +8.2 ps, +0.9 ps
   * - metal rules check
     - FAIL, 374 markers of M3.S.2
     - PASS, 14 rules judged, no marker (21,240 M1 markers counted, not
       judged)

::

    SIGNOFF PASS rru-counters: 30 passed; not applicable: antenna, rebuilt, levels, faults
    metal-rules: PASS 14 rules judged, no marker; 21240 M1 markers counted, not judged

Scan shift through all 20 chains, reset, SLVT share (4.02%) and the Gray
bound passed again, and each bad-input case failed as it must. Hold at FF
is 0.9 ps less than without the keep-out. Which endpoint sets it was not
read.

Release 1.2
-----------

The clean-checkout run went on to the macro clock ECO, whose first route
was stopped once the metal rules check had failed on release 1.1, because
its routes would carry the same gaps. The build folder has held no database
of release 1.2 since the machine was replaced, so the one built before the
mends could not be checked either. Release 1.2 is not rebuilt, not signed
off on the mended base, and its hand-off views were not written again.

Not run
-------

- Release 1.2's rebuild with both fixes, its sign-off with ``--release`` and
  ``--record``, the project's checks on it and its hand-off views.
- A ``make release`` from a clean checkout of the commit that holds both
  fixes.
- Sign-off's drc with ``--seed 10`` on any rebuilt database.
- The ECO stage's second route pass and a DRT-1231 retry, in which the
  router works from its memory of the first, so that ``default_ends`` there
  edits wires that the router then writes over. The first pass reads the
  database after ``default_ends``, and the router makes no variable end of
  its own.
