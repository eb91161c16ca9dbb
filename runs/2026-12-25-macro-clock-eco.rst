Macro clock ECO on release 1.1
==============================

What ran
--------

The build folder of the last session held the base stages of commit
1aaa70a, whose layout inputs equal release 1.1's, and the counter write
ECO's first stages. The ECO's route had stopped with that session, so
``make eco-final`` ran its route (5,577 s), its second timing round
(5,329 s), threshold swaps (200 s) and final report (279 s) again on 8
threads. The result is release 1.1's database rebuilt from this checkout.
Its slack in sign-off (``signoff run signoff/rru-counters.toml --only
slack``) equals release 1.1's record: setup +5.6 ps at SS on a counter's
adder and hold +1.2 ps at FF on the scan hop from ``counter[114]`` to
``counter[119]``.

The clock tree check, which now takes the fclk skew over every sink, fails
on it with the figures of release 1.1's lane table::

    clock-tree: fclk slow skew 112.5 ps over 80 ps
    clock-tree: fclk fast skew 80.9 ps over 80 ps
    clock-tree: FAIL 2 figures miss their limits

The same sign-off run timed release 1.1 in the shift window counted from
the fclk pin. Its worst shift setup at SS is +280.8 ps, from the last
response register of chain 19 to ``scan_out[19]``, where the window counted
from the mean register clock arrival gave +555.5 ps. The worst input setup
in shift is +925.1 ps at SS, and hold is as in function (+15.4 ps at SS,
+1.2 ps at FF).

Edit
----

The first edit on this database stopped in its second round::

    [ERROR FLW-1307] u_line_buffer.bank\[0\].u_parity_ram.u_macro/rclk is still late on its new tap.

The first round had hung that read port's gate straight on a leaf net of
the tree, and gates hung after it loaded the same net, so the pin ended late
again. The edit now takes such a gate back to its own net, drops its own
buffer if it has one, and hangs it again with the loads as they stand. The
second run hung it on another leaf net::

    eco: slow: registers 257.9 to 308.1 ps, macro clock pins 216.2 to 328.7 ps, window 245.1 to 315.1 ps, 12 pins outside, worst port slack after the shifts 8.2 ps
    eco: fast: registers 167.0 to 206.7 ps, macro clock pins 134.8 to 215.7 ps, window 140.2 to 210.2 ps, 10 pins outside, worst port slack after the shifts -7.5 ps
    eco: u_line_buffer.bank\[0\].u_parity_ram.u_macro/rclk is late again on clknet_5_28__leaf_clock_trunk_top_net (straight), and is hung again
    eco: predicted at slow: registers 257.9 to 305.5 ps, every sink 249.5 to 312.0 ps, skew 62.5 ps
    eco: predicted at fast: registers 167.0 to 204.7 ps, every sink 155.3 to 204.7 ps, skew 49.4 ps
    eco: delay buffers 13, gates hung on another tap 8, buffers between a tap and its gate 4, rounds 3

Six early pins took two or three delay buffers each: the write ports of
bank 0 column 1 and bank 1 column 2, and the read ports of columns 6 and 7
in both banks. Eight late gates were hung on other nets: the read ports of
columns 0 in both banks and of both parity macros straight on leaf nets,
and all four ports of the ID and link macros through a buffer each on one
upper net. The edit ran for 705 s.

Repair and route
----------------

The timing ECO repaired the edited database to 5 ps of setup and 3 ps of
hold, with the changed nets unrouted::

    eco: before: slow setup -9.5 ps (TNS -18.0), hold 8.4 ps (TNS 0.0); fast setup 198.3 ps (TNS 0.0), hold -9.5 ps (TNS -148.4); slew violations 0, capacitance violations 0
    eco: repair: slow setup 5.3 ps (TNS 0.0), hold 15.2 ps (TNS 0.0); fast setup 198.3 ps (TNS 0.0), hold -2.2 ps (TNS -2.2); slew violations 0, capacitance violations 0
    eco: changed cells 133 (new 117, resized or moved 16), removed cells 0
    eco: nets touched 277, nets rerouted 318, cuts on pins joined 0 in 0 kept wires, kept wires routed again for pins away from access points 3, wires not read 0

Hold repair found 99 endpoints under the 3 ps margin at FF, inserted 117
buffers and stopped with ``RSZ-0064`` on one endpoint at -2.2 ps.

The detailed route of the 318 nets ended with no marker after 3,487 s.
Extracted, hold at FF fell further::

    eco: after: slow setup 5.7 ps (TNS 0.0), hold 9.4 ps (TNS 0.0); fast setup 198.4 ps (TNS 0.0), hold -4.5 ps (TNS -10.6); slew violations 0, capacitance violations 0

The threshold swap stage chose no swap. The final database of this route
was signed off as it stood, to see every miss at once (``signoff run
signoff/rru-clocks.toml``, six jobs, beside the next round). Two checks
failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause and fix
   * - slack
     - hold -4.5 ps at FF in both modes, ``subtrahend[84]`` to
       ``subtrahend[136]`` (scan input), 6 of 27,221 endpoints
     - the route of the hold buffers and of the changed clock nets. A
       second timing round now runs on the routed ECO with every net
       extracted (``make clocks-timing``), as the counter write ECO's does.
   * - frozen
     - ``_72487_`` placed 0.81 um higher and mirrored
     - the first round's setup repair resized it and the legaliser moved
       it. It is listed under the ECO's ``[frozen]`` exceptions, and the
       ECO's bound of 5 moved cells holds it.

Every other check passed but two. ``sdc`` read OPEN on the two 'tool:'
rows of the shift budgets, and ``record`` had no row for the new
configuration yet. The goals held: no cell removed and one moved.

The second round added 11 hold buffers, resized and moved nothing, and left
25 nets to route::

    eco: repair: slow setup 5.7 ps (TNS 0.0), hold 20.8 ps (TNS 0.0); fast setup 198.4 ps (TNS 0.0), hold 2.6 ps (TNS 0.0); slew violations 0, capacitance violations 0

Its detailed route of 25 nets ended with no marker after 3,352 s, and the
extracted view held::

    eco: after: slow setup 5.8 ps (TNS 0.0), hold 20.8 ps (TNS 0.0); fast setup 198.3 ps (TNS 0.0), hold 2.6 ps (TNS 0.0); slew violations 0, capacitance violations 0

The threshold swap stage again chose no swap. Stage times on 8 threads: edit
705 s, first round 3,719 s, second round 3,767 s, swaps 178 s, final report
and GDS 254 s.

Sign-off of the second round
----------------------------

``signoff run signoff/rru-clocks.toml --record`` on the second round's final
database passed slack in both modes at every corner, ``[frozen]`` with the
listed cell, and every other check but three::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 1 of 59721 loaded nets have no or partial parasitics (unrouted or open?): clock_trunk_root_net
    FAIL  lvs          6 of 7 items passed
            fail opens: 1 of 59788 nets open: clock_trunk_root_net (clock_trunk_root/Y on M1 at 141.896 1.314 um does not reach clock_trunk_top/A)
    FAIL  routing      4 of 6 items passed
            fail rules/Min_Area/M4: 2 in .../routing/violations.txt: clock_trunk_root_net at 141.468 1.500 um, clock_trunk_root_net at 142.317 1.500 um

That run's routing check ended after the mended final stage below had
started, so which database it read is not certain, but its figures are those
of the unmended net. Its ``--record`` rows were not kept. The first round's
database had no such open. The second round's detailed
route, which was given 25 nets, redrew the root net of the fclk trunk as
well: its riser moved from one M5 track to a jog over two, and the M4
piece from the via stack on the root buffer's output to the new riser was
left out (the database holds a one-point M4 path where that piece should
start). The counter write ECO's fourth route broke the same net the same
way. ``eco/clocks/mend.tcl`` now runs in the ECO's final stage. It decodes
the net's wire, finds the two M4 landings that no M4 piece reaches, stops
unless there are exactly two on one track, and adds the piece with the
net's non-default rule::

    mend: clock_trunk_root_net M4 piece added from 141468,1500 to 142317,1500

On the mended database it stops, as it must when nothing is open::

    [ERROR FLW-1322] clock_trunk_root_net has M4 landings  that no M4 piece reaches, two on one track expected.

Sign-off of release 1.2
-----------------------

``signoff run signoff/rru-clocks.toml --record`` on the mended database::

    PASS  parasitics   3 of 3 items passed, 159 s
    PASS  slack        42 of 42 items passed, 168 s
    PASS  frozen       6 of 6 items passed, 202 s
    PASS  lvs          7 of 7 items passed, 281 s
    PASS  routing      6 of 6 items passed, 684 s
    PASS  drc          3 of 3 items passed, 758 s
    OPEN  sdc          24 of 26 items passed, 886 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN rru-clocks (not signed off): 28 passed; open: sdc; not applicable: antenna, rebuilt, levels, faults, record

The two open items are the 'tool:' rows of the shift budgets in
``signoff/pending``. The same configuration with a ``[[timing.port]]``
entry ``against = "pin"`` for the shift mode was tried again with signoff
1.6d, and its lock check still refused it::

    fail against: 1 files that are not locked set timing.port.against, which moves the locked budgets: signoff/rru.common.toml

The project's checks on the database (``make clocks-checks``) passed, the
clock tree check among them, which wrote ``runs/lane_table.rst``::

    shift-window: PASS every input from 1000.0 to 4000.0 ps after the fclk pin's edge, and every output due 4000.0 ps before the next one
    clock-tree: PASS insertion within 350 ps, skew within 80 ps, lane slack met

.. list-table:: Release 1.1 and release 1.2 (ps unless stated)
   :header-rows: 1

   * - Figure
     - Release 1.1, rebuilt
     - Release 1.2
   * - fclk skew over every sink, SS
     - 112.5
     - 74.3
   * - fclk skew over every sink, FF
     - 80.9
     - 51.1
   * - macro clock pins, SS
     - 216.2 to 328.7
     - 249.9 to 324.2
   * - register clock pins, SS
     - 257.9 to 308.1
     - 258.0 to 308.2
   * - worst setup, SS (function)
     - +5.6
     - +5.8
   * - worst hold, SS, TT, FF
     - +15.4, +5.9, +1.2
     - +20.8, +9.9, +2.6
   * - worst shift setup, SS, window from the pin
     - +280.8
     - +278.3
   * - mean fclk arrival at the registers, SS and FF
     - 277.2, 181.6
     - 277.8, 182.1
   * - power on the workload (mW)
     - 120.0
     - 120.0
   * - cells added, removed, moved
     -
     - 145, 0, 1

The latest macro clock pin at SS, 324.2 ps, lies 12 ps past the latest
arrival that the edit predicted (312.0 ps), so the route, the repair
buffers and the mend used the 10 ps that the window left them and 2 ps
more, and the skew still meets the limit by 5.7 ps. Which pin it is was not
traced. Sign-off counts 514 nets rerouted, new nets included, and
``make clocks-wires`` finds 59,220 of release 1.1's 59,576 wired nets with
their metal unchanged.

.. figure:: 2026-12-25-macro-clock-eco.png

   Release 1.2, with the macro clock ECO's 145 new cells in red, written by
   ``make clocks-picture``. The clusters lie in the macro channels of
   columns 1 and 2, whose write clocks the edit delayed, so they are most
   likely hold buffers on write data. The cells were not traced one by one.

Hand-off views
--------------

The first ``make clocks-handoff`` failed its read-back in shift at SS::

    readback: FAIL shift SS setup 591.1 ps, sign-off 278.3 ps, difference 312.8 ps, limit 3.0 ps
    readback: FAIL shift SS hold 36.6 ps, sign-off 20.8 ps, difference 15.8 ps, limit 3.0 ps

The written shift SDC had no ``set_propagated_clock``. Only the port budget
procedures of the functional SDC marked the clocks propagated, and the shift
SDC no longer calls them since it counts from the fclk pin, so the views
timed shift with ideal clocks. ``flow/handoff_sdc.tcl`` now marks every
clock propagated before it writes a file. Run again, every view read back
with sign-off's worst slack in both modes at SS, TT and FF (differences
under 0.1 ps), and each of the hand-off's bad cases failed as it must.
``make clocks-figures`` printed the integration notes' figures from this
build, and the notes now hold them.

CI passed 9 of 9 on d344131, whose lanes took 581 s beside the hand-off
runs.

Not run: a single ``make release`` from a clean checkout (the stages were
built over two sessions on one build folder), and ``signoff run
signoff/rru-clocks.toml --release``, whose bars cannot pass while the two
shift items are open.
