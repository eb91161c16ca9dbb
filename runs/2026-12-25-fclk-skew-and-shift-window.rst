fclk skew over every sink and the shift window from the pin
===========================================================

What ran
--------

The clock tree check and the shift constraints were brought back to the
requirements and the specification, the macro clock ECO was written and
tried, and CI gained the patched RTL of release 1.1. The build folder of
the earlier sessions was gone, so the base and the counter write ECO were
rebuilt from empty on commit 1aaa70a, whose layout inputs equal release
1.1's. That rebuild did not reach release 1.1's database within this
session, so nothing below was judged on it.

fclk skew
---------

The requirements limit the fclk tree to 80 ps of skew, and fclk clocks both
ports of every macro. The clock tree check judged the skew over the register
clock pins and only the insertion of the 40 macro clock pins. It now takes
the skew over every sink of the tree at SS and FF. On release 1.1's figures,
typed in from its lane table (``tests/cases/clock_tree_release_1_1_*.txt``),
the old script passed and the new one fails::

    clock-tree: PASS insertion within 350 ps, skew within 80 ps, lane slack met     (old)
    clock-tree: fclk slow skew 112.5 ps over 80 ps                                   (new)
    clock-tree: fclk fast skew 80.9 ps over 80 ps
    clock-tree: FAIL 2 figures miss their limits

.. list-table:: fclk sinks of release 1.1 (ps), from its lane table
   :header-rows: 1

   * - Corner
     - Registers
     - Macro clock pins
     - Skew, registers alone
     - Skew, every sink
   * - SS
     - 257.9 to 308.1
     - 216.2 to 328.7
     - 50.2
     - 112.5
   * - FF
     - 167.0 to 206.7
     - 134.8 to 215.7
     - 39.7
     - 80.9

Release 1.0 misses it the same way (113.0 ps at SS, 81.5 ps at FF, from its
lane table at commit 95bb612). The cause is the base flow's gate placement
(``flow/cts_gates.tcl``): it hangs each macro port up to 40 ps off the
register mean, chosen for the port's own slack, whatever the registers'
spread, and most ports asked for the full 40 ps early. The nets of the tree
come in levels about 40 ps apart, so the gates that found an upper net
within reach landed near 225 ps at the tree stage and those on leaf nets
near 320 ps. The miss stands in ``signoff/pending``.

Macro clock ECO, first trial
----------------------------

``eco/clocks/edit.tcl`` moves the macro clock pins into a 70 ps window
(Jaslo-RRU specification, Macro clock ECO). It was run on the clock tree
stage's database of this checkout in a scratch flow folder, with placement
estimates in place of extracted parasitics, so the route of the changed nets
and the extracted arrivals were not judged::

    eco: slow: registers 263.9 to 303.6 ps, macro clock pins 221.7 to 328.5 ps, window 247.1 to 317.1 ps, 15 pins outside, worst port slack after the shifts 8.0 ps
    eco: predicted at slow: registers 263.9 to 303.1 ps, every sink 250.4 to 314.1 ps, skew 63.7 ps
    eco: predicted at fast: registers 170.0 to 200.7 ps, every sink 153.7 to 200.7 ps, skew 47.0 ps
    eco: delay buffers 12, gates hung on another tap 11, rounds 2

Two earlier trials stopped. With at most two or three macro gates on one
tree net, as the base flow allows, no net within reach took the gates of the
ID and link macros at the east end, whose only upper net within 60 um
already held two gates. The ECO allows six, because the prediction times the
subtree below a net with the added load (the registers' latest arrival moved
by -0.5 ps). The first version also counted the macros' own clock nets as
taps, and would have hung a gate behind another port's gate.

The six early pins, two write ports and the read ports of columns 6 and 7,
move about 28 ps later with two buffers each. The worst of their slack terms
is the hold into the write inputs (34.5 ps before, about 6 ps after, on the
estimate). The eleven late pins are read ports and the ID and link write
ports, hung on other nets and moved 1 to 49 ps earlier, which gains setup
out of the read ports, the link read loop among them. One of them (the parity
read port of bank 1) became late only in the second round, once the first
round's gates had loaded its net.

Shift window
------------

The shift constraints set the tester's delays against the mean register
clock arrival, so every output had the insertion of the tree (324.0 ps at SS
in shift) on top of the documented 1 ns. They now count from the fclk pin.
Setting ``against = "pin"`` on the shift ports in the sign-off configuration
was tried and refused by the lock check::

    fail against: 1 files that are not locked set timing.port.against, which moves the locked budgets: signoff/rru.common.toml
    SIGNOFF ERROR: signoff/pending: rru*:lock:against: the lock can't be left open

So the shift entries keep the default. How the whole sign-off run judges
shift delays that count from the pin was not seen, because no routed
database was ready. CI's early run on the globally placed database passed
its sdc, constrained and exceptions checks with the new constraints.

CI
--

CI runs the bench, coverage, mutants and assertions of the patched RTL and
testbench beside what it ran before, in two lanes of 8 and 4 cores. On the
merged commit it took 1,070 s with all 9 targets passing. In a scratch
clone, a patch whose counter saturates at 0xFFFF instead of stopping at 0
failed ``make eco-mutants`` (``BENCH FAIL at cycle 160: after clearing:
ALLOC_ERR is 65535, expected 0``) and ``make eco-assertions`` (9 passed,
3 failed).

Not done
--------

- The rebuild of release 1.1's database, and with it the clock tree check
  on that database, the macro clock ECO's run, route, sign-off, checks and
  hand-off views, and release 1.1's shift timing in the window from the pin.
- The integration notes' shift slack table and the hand-off SDC still come
  from the sign-off of release 1.1, in the window counted from the mean
  register clock arrival.
