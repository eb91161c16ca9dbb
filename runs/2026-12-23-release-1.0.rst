Release 1.0: sign-off and hand-off views of the release commit
==============================================================

What ran
--------

``make signoff`` and then ``make handoff HANDOFF_THREADS=4`` in a fresh
clone of commit c5669b9, which carries the release notes. Its build folder
started as a copy of the flow folder of the release build (run record
"Release build from a clean checkout: make signoff, SIGNOFF PASS"), with no
sign-off, check or hand-off results. The RTL, constraints and flow of
c5669b9 are those of the release build, so every flow stage's hash matched
and no stage ran again::

    flow: synth is up to date
    ...
    flow: eco is up to date
    flow: swap is up to date

``make signoff`` then ran ``signoff run signoff/rru.toml -j 8`` and the
project's checks on that database (27 minutes), and ``make handoff`` built
and read back the views at SS, TT and FF (9 minutes). Then ``signoff run
signoff/rru.toml --release -j 6`` ran on the same database.

Sign-off
--------

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=48466 die_area_um2=26791 core_area_um2=25580 cell_area_um2=9465.5 wire_length_um=5.6669e+05 power_mw=119.52 period_ns=0.941 setup_slack_ns=0.010114 hold_slack_ns=0.007214 timed_endpoints=55262 ...
    SIGNOFF PASS rru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run with ``--release`` (20 minutes) gave the same verdict, with the
report marked as a release run::

    SIGNOFF PASS rru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of the release build, and so every figure of the
README's table of targets. The project's checks passed and each failed on
its bad input (scan shift through 20 chains, longest 723; reset-x; SLVT
3.67%; the Gray bound; the clock trees and the lane table).

The clock tree check wrote runs/lane_table.rst again. Its figures equal the
committed table; its sentence on the source named the last commit in
``flow/`` (deaa838, the hand-off's typical corner) rather than the last
commit of a stage input. Commit 670d5f0 leaves the hand-off, pin order and
picture scripts out of that search, and the table written again from the
same figures in the clone at 670d5f0 equals the committed one (3bc3973).

Hand-off views
--------------

::

    readback: netlist 56132 cells and 20 macros, database 56132 and 20
    readback: func SS setup 10.1 ps, sign-off 10.1 ps, difference 0.0 ps, limit 3.0 ps
    readback: func TT setup 167.7 ps, sign-off 168.3 ps, difference -0.6 ps, limit 3.0 ps
    readback: func FF hold 7.2 ps, sign-off 7.2 ps, difference 0.0 ps, limit 3.0 ps
    readback: shift TT setup 706.9 ps, sign-off 706.9 ps, difference 0.0 ps, limit 3.0 ps
    readback: shift FF setup 771.9 ps, sign-off 774.1 ps, difference -2.3 ps, limit 3.0 ps
    readback: PASS GDS against the LEF

All six read-backs (two modes at three corners) passed, both SDCs read with
no warning, the pin order written from the final database equals the
committed ``flow/pin_order.txt``, and the five bad inputs failed as they
must. ``make integration-figures`` on this build folder prints the figures
of the integration notes; they equal those of the release build, with the
typical corner added to the read-back.

Unchecked
---------

The flow stages were not run again in this clone; their results are those
of the release build, taken by hash. The database's picture is that of the
release build record.
