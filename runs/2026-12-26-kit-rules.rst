Trunk width and supply via pads against the kit's rules
=======================================================

What ran
--------

The build folder was empty, so ``make swap`` of commit 494d026 built the
base from synthesis on eight threads: synthesis 179 s, floorplan 90 s,
placement 600 s, clock trees 247 s, routing 4,569 s, final 336 s, ECO
2,706 s and swap 445 s. Its database is the base that ``make signoff``
signs off, with the flow inputs of release 1.1's base.

Sign-off's drc check runs the flow's KLayout deck on sampled windows. With
``--seed 10`` its windows cover the trunk's top end, and it fails there::

    FAIL  drc          3 of 4 items passed, 382 s
        fail rule/M4.W.3: 2 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (141.30, 33.47) in rru, (141.20, 33.47) in rru; stock blocks have none
        note: the deck ran on 58 of the die's 290 windows; --seed draws others

The default draw misses that place, and the full run of the same database
passes drc. The flow's deck has two more gaps. Each of its M1 to M3 spacing
rules drops every marker that touches an edge of another length class, so a
gap at an edge of 36 nm or less is judged by none of them, and its even-width
rules of M4 to M7 look only at pieces shorter than the maximum width. On a
small layout with one break of each rule (``tests/cases/metal_rules_layout.py``)
the flow's deck found none of the 15 spacing breaks of M1 to M3 and neither
break of M4 and M5, only those of M6 and M7.

The new project check ``make check-metal-rules`` (``scripts/metal_rules.drc``)
reads the whole GDS and judges each pair of facing M1 to M3 edges by both
edges' lengths (rules M1.S.1 to M1.S.5 of the design rule manual, which also
hold for M2 and M3), and each M4 to M7 piece by its width across the routing
direction (M4.W.3 to M7.W.3). On the base database it gave::

    metal-rules: M3.S.2 3072 at (141.891, 93.167) in rru, (141.891, 91.007) in rru, ...
    metal-rules: M4.W.3 4 at (141.204, 33.444) in rru, (141.297, 33.492) in rru, (141.204, 1.476) in rru, (142.341, 1.524) in rru
    metal-rules: M5.W.3 2 at (141.204, 33.492) in rru, (141.252, 1.476) in rru
    metal-rules: FAIL 3078 markers: M3.S.2 3072 M4.W.3 4 M5.W.3 2

Causes
------

The trunk's rule (``flow/cts_pre.tcl``) gives double width on M1 to M7. On
M4 and M5 that is 48 nm, an even multiple of the 24 nm minimum, which the
manual does not allow. The trunk's root net has one M5 riser from the root
buffer to the top buffer and an M4 piece at each end, so each end of each
piece is a marker. M6 and M7 carry no trunk wire in this build, but their
rule width is double as well.

Every supply stack from M2 to M5 (23,637 of them) has an M2 to M3 via of
three cuts (``VIA23_1_3_36_36``), whose M3 pad is 90 nm wide, and the power
grid adds an M3 fill of 90 x 34 nm to square it with the M3 to M4 via's
80 x 34 nm pad. Its end lies 21 nm from the edge of a wire on the next M3
track, where a pad end of 34 nm needs 25 nm to a wire's side (M3.S.2). Every
one of the 3,072 markers is such a gap, 21 nm, at one of the 65 strap
columns. The router follows the technology LEF, whose M3 spacing is 18 nm.

M1 shows 20,648 markers of M1.S.2, M1.S.4 and M1.S.5. Of the 20,508 on the
database before the swap stage, 19,983 touch an M1 pad of the router's M1 to
M2 vias on a cell pin, and the other 525 lie between shapes of one cell or of
two abutting cells. M1 holds nothing else in this design, so the check counts
these and does not judge them.

Fix
---

The swap stage now ends with ``flow/kit_rules.tcl``. It sets the trunk
rule's widths on M4 to M7 to the layer minimum, so the routed wires keep
their centre lines and only their gaps widen. It gives every supply stack an
M2 to M3 via of two cuts (``VIA23_1_2_36_36``), whose pad lies inside the
upper via's pad, and removes the 23,637 fills::

    kit rules: trunk M4 width 0.048 um set to 0.024 um
    kit rules: nets on the trunk rule: clock_trunk_root_net
    kit rules: 23637 supply vias VIA23_1_3_36_36 replaced by VIA23_1_2_36_36, and their M3 fills removed

.. image:: 2026-12-26-kit-rules.png
   :width: 100%

The close-up (``scripts/kit_rules_picture.py``, before left and after
right, M3 blue, M4 green, M5 red, cuts black) shows the trunk's top end and
one supply stack at (141.85, 93.15). The layout picture of the whole block is
that of the release build, byte for byte, since no cell moved.

Results
-------

Before the mends, ``signoff run --only power,ir,slack`` ran on a copy of
the database, for the figures in the first column below. ``signoff run
signoff/rru.toml -j 8`` on the mended database gave SIGNOFF
PASS, 29 checks passed and frozen, antenna, rebuilt, levels and faults not
applicable, with the record passing. ``--only drc --seed 10`` passes at the
place where it failed::

    PASS  drc          3 of 3 items passed
        note: the deck ran on 58 of the die's 290 windows; --seed draws others
        note: 73886 markers lie in 17 rules that stock blocks break too, and are not judged

In those windows the markers of rules that stock blocks break went from
67,371 to 73,886. V2.M3.AUX.2, which the supply grids' via arrays break in
every block, rose from 8,181 to 16,361 with the two-cut vias. Why it doubled
was not traced. V3.M4.AUX.2 fell from 1 to 0, and every other rule kept its
count. ``make signoff-checks`` passed scan shift, reset-x,
SLVT share, Gray bound and the metal rules, each case failing as it must,
and the clock tree check failed on the fclk skew as on every base database
since the check took the macro clock pins in (113.1 ps at SS and 81.4 ps at
FF, against 80 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - metal rules, judged markers
     - 3,078 (M3.S.2 3,072, M4.W.3 4, M5.W.3 2)
     - 0
   * - M1 markers, counted
     - 20,648
     - 20,648
   * - setup at SS, hold at FF
     - +15.29 ps, +7.97 ps
     - +15.23 ps, +7.97 ps
   * - static drop, VDD and VSS
     - 1.259% (8.81 mV), 1.745%
     - 1.284% (8.99 mV), 1.745%
   * - trunk root net in the final SPEF, resistance and capacitance
     - 847.0 ohm, 4.151 fF
     - 847.0 ohm, 4.156 fF
   * - fclk insertion and skew at SS
     - 328.7 ps, 113.1 ps
     - 328.7 ps, 113.1 ps

The extraction gives the trunk's wires the same resistance at either width,
so the flow and sign-off timed it as minimum width before the mend too.

Not run, and left
-----------------

- Release 1.2's database was not rebuilt. The counter write ECO and the
  macro clock ECO start from this base, so ``make release`` rebuilds both on
  the mended base, and their final GDS then goes through the same check.
  Release 1.2 as built before carries the trunk pieces and supply vias of
  its base, unless its routes redrew them, and was not measured.
- ``make clocks-final`` on the mended base ran the counter write ECO's
  synthesis, cones, edit and first route (3,549 s, no router marker). Its
  second timing round stopped in detailed route::

      Error: clock_trunk_root_net 1 pin not visited #guides = 7
      Error: checkConnectivity break, net clock_trunk_root_net
      [ERROR DRT-0206] checkConnectivity error.

  The unvisited pin is the A pin of ``clock_trunk_top``. That round resized
  or moved 58 cells and routed 203 nets again. Whether the trunk's root net
  was one of them was not read. The same round's route redrew that net in
  the builds before the mends, leaving out an M4 piece that
  ``eco/clocks/mend.tcl`` puts back. The cause was not traced.
- A full-die run of the flow's own deck was started on the database before
  the ECO stage and stopped without a report after about 45 minutes, in its
  front-end latch-up rule. Rules of that deck other than the ones above are
  judged only in sign-off's sampled windows.
- The M1 gaps are counted and not judged.
