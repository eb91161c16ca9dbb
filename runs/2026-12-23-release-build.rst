Release build from a clean checkout: make signoff, SIGNOFF PASS
===============================================================

What ran
--------

``make signoff`` in a fresh clone of commit 2072bc7, whose RTL,
constraints and flow are those of commit 3bc3973, with ``build/`` a link to
an empty folder, on eight threads. Every stage ran from synthesis on, by
the committed recipes: synthesis 144 s, floorplan 82 s, placement 516 s,
clock trees 238 s, routing 3,686 s, final 254 s, ECO 3,799 s, swap 397 s,
then ``signoff run signoff/rru.toml -j 8`` (881 s) and the project's checks.
178 minutes in all (1,024 CPU minutes).

.. image:: 2026-12-23-release-build.png
   :width: 100%

The picture is drawn by ``flow/picture.py`` from this build's final
database, and is the same image, byte for byte, as that of the closure
build.

Same database as the closure build
----------------------------------

The clean build reproduced the closure build (run record "Closure build:
ECO, swap and sign-off, SIGNOFF PASS") exactly. These files were compared
between the two build folders:

.. list-table::
   :header-rows: 1

   * - File
     - Result
   * - global route, final, ECO and swap timing reports
     - equal, byte for byte
   * - final layout report (region utilisation)
     - equal
   * - final netlist ``eco/6_final.v``
     - equal
   * - final GDS ``eco/6_final.gds``
     - equal in every record but the two date stamps (10,052,042 records)
   * - ``runs/lane_table.rst``, written again by the clock tree check
     - equal to the committed file

The ECO report of this build::

    before: slow setup 5.2 ps (TNS 0.0), hold 6.7 ps (TNS 0.0); fast setup 198.4 ps (TNS 0.0), hold -9.9 ps (TNS -35.5); slew violations 3, capacitance violations 0
    changed cells 438, wires removed 56452
    after: slow setup 10.1 ps (TNS 0.0), hold 18.3 ps (TNS 0.0); fast setup 198.8 ps (TNS 0.0), hold 7.2 ps (TNS 0.0); slew violations 0, capacitance violations 0

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 158 s
    PASS  routing      6 of 6 items passed, 694 s
    PASS  drc          3 of 3 items passed, 853 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=48466 die_area_um2=26791 core_area_um2=25580 cell_area_um2=9465.5 wire_length_um=5.6669e+05 power_mw=119.52 period_ns=0.941 setup_slack_ns=0.010114 hold_slack_ns=0.007214 timed_endpoints=55262 exceptions=14 excepted_endpoints=1504 max_delays_ns=0.9
    SIGNOFF PASS rru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check compared the main figures with runs/signoff.csv and
passed, and every figure of the README's table of targets equals this
run's: setup +10.1 ps at SS, hold +25.0, +15.5 and +7.2 ps at SS, TT and
FF, IR drop 1.26% and 1.75%, 119.5 mW, SLVT 3.67%, 48,466 synthesised
cells.

The project's checks passed, and each failed on its bad input::

    chains: 20 chains, 12048 scan flops
    scan-shift: PASS 20 chains, 1470 pattern bits through each, longest chain 723
    reset-x: PASS rsp_valid 0 alloc_ready 0 ahb_hreadyout 1 ahb_hresp 0 for 50 cycles after reset
    slvt-share: PASS 3.67% SLVT, limit 28.00%
    gray-bound: PASS every lane within 900 ps
    clock-tree: PASS insertion within 350 ps, skew within 80 ps, lane slack met

The release bars
----------------

``signoff run signoff/rru.toml --release -j 6`` then ran on the same
database, in the same clone (17 minutes)::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With ``signoff/pending`` empty nothing is open, and the release run's
figures equal the run above.

Hand-off views
--------------

``make handoff HANDOFF_THREADS=4`` in the same clone built the views from
this database in 6 minutes. The pin order written from the final database
equals the committed ``flow/pin_order.txt``, and the read-back passed::

    readback: netlist 56132 cells and 20 macros, database 56132 and 20
    readback: pins LEF 1443, netlist 1443, rru_slow.lib 1443
    readback: func SS setup 10.1 ps, sign-off 10.1 ps, difference 0.0 ps
    readback: func FF hold 7.2 ps, sign-off 7.2 ps, difference 0.0 ps
    readback: shift SS setup 579.1 ps, sign-off 579.1 ps, difference -0.0 ps
    readback: shift FF setup 771.9 ps, sign-off 774.1 ps, difference -2.3 ps
    readback: GDS labels 1445, LEF pins 1445, 0 pins without a label on their shape, 0 labels of no pin

Both SDCs read with no warning, and the four bad inputs failed as they
must. The shift output paths at FF read 2.3 ps tighter than sign-off's
because the hand-off SDC keeps the reference pin chosen at SS.

Unchecked
---------

The hand-off views hold the slow and fast corners only, while sign-off
also times the typical one. The GDS of the two builds was
compared record by record, not by a layout XOR.
