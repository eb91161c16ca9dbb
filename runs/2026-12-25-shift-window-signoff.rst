Release 1.2 signed off in the shift window from the fclk pin
============================================================

What changed
------------

The sign-off limits now give the shift mode a port window of its own, for
every port: inputs driven 1 to 4 ns after the fclk edge at the pin, and
outputs due 4 ns after the edge that launched them, also at the pin. Before,
the limits gave shift no port budget, so sign-off counted the shift
constraints from the mean register clock arrival, read release 1.2's window
as 0.68 to 3.68 ns on the inputs and 0.32 to 4.32 ns on the outputs, and
failed both items. They stood as two 'tool:' rows, and a check of the
project's own held the window instead.

We copied the new limits into ``signoff/`` unchanged (``signoff lock``
passes), removed both rows, so the project has no pending row left, and took
the project's shift window check and its bad-input case out of the checks,
because sign-off's ``sdc`` items now judge the same thing. The database, the
constraints and the hand-off views are release 1.2's, built from the inputs
of commit d344131 (run record "Macro clock ECO on release 1.1"), and no
layout stage ran. ``make clocks-signoff`` now runs sign-off with the release
bars.

The new limits against release 1.1
----------------------------------

Release 1.1 counted the tester's window from the mean register clock
arrival. We checked out its commit (a857406), replaced its limits with the
new ones, removed its pending rows, and ran only the ``sdc`` check on release
1.1's database (866 s on 4 threads)::

    signoff run signoff/rru-counters.toml --only sdc -j 4 --out ...
    FAIL  sdc          24 of 26 items passed, 866 s
            fail input_delay/shift: ahb_haddr[0], ahb_haddr[10], ahb_haddr[11] and 742 more: [1.324, 4.324] ns against the pin edge at SS (min at most 1, max at least 4)
            fail output_delay/shift: ahb_hrdata[0], ahb_hrdata[10], ahb_hrdata[11] and 661 more: [-0.324, 3.676] ns against the pin edge at SS (min at most 0, max at least 4)

The inputs start 324 ps late and the outputs are due 324 ps early, which is
the mean register clock arrival at SS in shift. So the limits fail
constraints that count from the registers, as they must.

Sign-off of release 1.2
-----------------------

``signoff run signoff/rru-clocks.toml --release -j 10`` took 973 s and
passed every check and bar::

    PASS  frozen       6 of 6 items passed, 205 s
    PASS  slack        42 of 42 items passed, 173 s
    PASS  clocks       22 of 22 items passed, 970 s
    PASS  sdc          26 of 26 items passed, 973 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rru-clocks: 30 passed; not applicable: antenna, rebuilt, levels, faults

A second run with ``--record`` (into ``build/signoff/rru-clocks``, which
the hand-off reads) also gave SIGNOFF PASS. It wrote the same 18 figures that
``runs/signoff.csv`` already held, so that file did not change. The shift
items of the slack check, at SS and FF:

.. list-table:: Shift mode slack (ps)
   :header-rows: 1

   * - Item
     - SS
     - FF
   * - output setup (at ``scan_out[19]``)
     - +278.3
     - +553.6
   * - setup (from ``alloc_data[45]``)
     - +928.8
     - +988.7
   * - hold
     - +20.8
     - +2.6

.. list-table:: Before and after
   :header-rows: 1

   * - Item
     - Before (limits without a shift window)
     - After
   * - ``sdc:input_delay/shift``
     - fail, read as 0.68 to 3.68 ns, 'tool:' row
     - pass
   * - ``sdc:output_delay/shift``
     - fail, read as 0.32 to 4.32 ns, 'tool:' row
     - pass
   * - verdict with ``--release``
     - not run (an open item fails the bars)
     - SIGNOFF PASS
   * - pending rows
     - 2
     - 0

``make clocks-checks`` passed on the same database: scan shift through all
20 chains, reset, SLVT share (4.07%), Gray bound and the clock tree, with
every bad-input case failing as it must. The lane table it wrote equalled
the committed one apart from its commit note, and was not kept.

``make clocks-handoff`` wrote the views again from the same database and
read them back against the recorded run. Setup and hold equal sign-off's
within 0.1 ps in both modes at SS, TT and FF::

    readback: shift SS setup 278.3 ps, sign-off 278.3 ps, difference -0.0 ps, limit 3.0 ps
    readback: shift FF hold 2.6 ps, sign-off 2.6 ps, difference -0.0 ps, limit 3.0 ps
    readback: PASS shift FF

The layout is the one in the run record "Macro clock ECO on release 1.1":

.. image:: 2026-12-25-macro-clock-eco.png

CI passed all 9 targets on commit bde6375, in a fresh clone with an empty
home folder (729 s). Its early sign-off on the globally placed base passed
the ``sdc`` check, 26 of 26 items, with the new limits.

Not run
-------

No single ``make release`` ran from a clean checkout. The stages were built
in two runs on one build folder, and a ``make clocks-handoff`` in this new
checkout found every stage up to date by the content of its inputs.
