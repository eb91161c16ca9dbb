ECO repair with cell exclusions, and the threshold-swap stage
=============================================================

What ran
--------

A fresh clone of commit 6378253 with an empty build folder ran ``make eco``
on eight threads, then ``make swap``. The ECO stage now applies the flow's
cell exclusions (``DONT_USE_CELLS``), which it had left out before, so that
its first full-reroute run had used HB4xp67 hold buffers and x1p5 gates.
Sign-off then ran by hand on the swap stage's database
(``signoff run signoff/rru.toml -j 8 -D database=.../eco/6_final.odb``),
not through ``make signoff`` (see Unchecked).

Stage times: synthesis to the final stage 83 minutes (detailed route
0 markers), ECO 67 minutes (repair, full reroute to 0 markers,
extraction), swap 5 minutes, sign-off 14 minutes.

Results
-------

The flow's final database repeated the earlier clean build exactly::

    slow: setup WNS -35.1 ps, TNS -8653.5 ps, hold WNS -6.0 ps, TNS -6.0 ps
    fast: setup WNS 181.1 ps, TNS 0.0 ps, hold WNS -4.4 ps, TNS -4.4 ps

ECO stage::

    [INFO RSZ-0038] Inserted 56 buffers in 174 nets.
    [INFO RSZ-0051] Resized 420 instances: 161 up, 0 up match, 0 down, 259 VT
    [INFO RSZ-0032] Inserted 380 hold buffers.
    eco: changed cells 851, wires removed 56328
    [INFO DRT-0199]   Number of violations = 0.
    after: slow setup -34.7 ps (TNS -3738.9), hold 19.5 ps (TNS 0.0); fast setup 144.0 ps (TNS 0.0), hold 5.0 ps (TNS 0.0); slew violations 0, capacitance violations 0

Swap stage, threshold swaps only::

    [INFO RSZ-0051] Resized 418 instances: 0 up, 0 up match, 0 down, 418 VT
    after: slow setup -20.4 ps (TNS -594.3), hold 19.5 ps (TNS 0.0); fast setup 143.9 ps (TNS 0.0), hold 5.0 ps (TNS 0.0); slew violations 0, capacitance violations 0

The final report of the swap database, extracted afresh, read setup -0.2 ps
and hold -8.3 ps at SS and -21.2 ps at FF. Sign-off on it::

    SIGNOFF FAIL rru (not signed off): 24 passed; failed: routing, lvs, parasitics, slack
    fail opens: 1218 of 58494 signal nets open: _00107_ (_83578_/B on M1 at 182.655 81.657 um does not reach _47969_/A), ...
    fail SS: 1218 of 58414 loaded nets have no or partial parasitics (unrouted or open?)
    fail hold/func/FF: -0.021168 ns (at least 0), u_decoder.update_poison$_DFF_P_/QN to u_tag_table.taken_poison$_SDFF_PN0_/D
    fail setup/func/SS: -0.000183 ns (at least 0), u_order_engine.credits[0]$_SDFF_PN0_/QN to u_order_engine.candidate_tag[0]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - flow's final database
     - ECO stage
     - swap stage (own timing)
     - swap database at sign-off
   * - setup at SS
     - -35.1 ps, TNS -8,654 ps
     - -34.7 ps, TNS -3,739 ps
     - -20.4 ps, TNS -594 ps
     - -0.2 ps, 1 endpoint
   * - hold at SS, FF
     - -6.0 ps, -4.4 ps
     - +19.5 ps, +5.0 ps
     - +19.5 ps, +5.0 ps
     - -8.3 ps, -21.2 ps
   * - slew violations
     - 17
     - 0
     - 0
     - pass
   * - open nets
     - 0
     - 0 (sign-off routing check)
     - not checked
     - 1,218

Diagnosis
---------

The 1,218 open nets explain the better setup and the worse hold at
sign-off, because an open net carries less load. Their count is close to
the number of nets on the 418 swapped cells, so the likely cause is the swap
stage's incremental global route, whose end reroutes the nets that each
swap marks and may drop their detailed wires. Sign-off's routing check on
the ECO stage's database (``6_eco_routed.odb``, ``signoff run --only
routing``) passed all 6 items with no open net, so the opens come from the
swap stage. Which of its steps drops the wires has not been isolated.

A loop that swapped the remaining setup paths cell by cell with
``swapMaster`` was also tried on a copy of the ECO database. After two
swaps the session read -533.6 ps, because the swapped nets lost their SPEF
parasitics. Reading the SPEF again restored -20.4 ps, and the loop found no
further LVT gate on the failing paths, so it was left out. A first version
of the loop also swapped clock buffers on paths that carry the clock as
data, which moved every path behind them.

Unchecked
---------

``make signoff`` from the main checkout was stopped, because the stage
hashes include the checkout's path, so the stages ran again from synthesis
in the shared build folder. The killed rerun overwrote the synthesised
netlist (sign-off counted 49,950 cells, against 49,970 before) and the
placement results. The sign-off run above therefore judged a database built
from the earlier netlist against the netlist of that second synthesis,
and its figures were not recorded in ``runs/signoff.csv``. The hand-off
views and the project's own checks were not run on the swap database.
