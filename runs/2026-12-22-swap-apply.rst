Threshold swaps applied without rerouting, and the recorded sign-off
====================================================================

What ran
--------

A fresh clone of commit 41e4465 ran ``make eco`` on eight threads from an
empty build folder. The swap stage was then changed (commit 2c1c4a9) and
``make swap`` ran in the same clone, with every earlier stage up to date.
``signoff run signoff/rru.toml -j 8 --record`` and ``make signoff-checks``
ran from the main checkout at the same flow files, over that build folder,
followed by ``make final-picture`` and ``make handoff``.

Stage times: synthesis to the final stage 82 minutes (detailed route
62 minutes, 0 markers), ECO 67 minutes, swap 8.5 minutes, sign-off
16 minutes.

Cause and fix
-------------

The first swap stage lost the detailed wires of 1,218 nets. The repair's
threshold-swap move needs the incremental global router, because each swap
marks the cell's nets for it, and the end of the incremental route rerouted
those nets globally and dropped their detailed wires. Sign-off's routing
check had already shown the ECO stage's own database to be clean.

An LVT cell and its SLVT twin share their outline and pins, so a swap needs
no rerouting at all. The swap stage now runs in two sessions. The first
lets the repair choose the swaps as before, checks that each is a twin of
one outline with unchanged pin connections, and writes only the list. The
second reads the untouched rerouted database, applies the list with
``swapMaster``, reads the SPEF again (a swap drops the parasitics of the
cell's nets in the session), and undoes any swap that leaves a pin's hold
slack below 10 ps and below its slack before the swap. None had to be
undone. The fix was first tried on a copy of the flow's final database with
800 arbitrary swaps, whose routing check passed 6 of 6 items.

The second session's timing equals the first session's (-20.4 ps) and the
final report's, which extracts the database afresh::

    eco: swaps chosen 418
    eco: swaps listed 418, undone for hold 0, kept 418
    after: slow setup -20.4 ps (TNS -594.3), hold 19.5 ps (TNS 0.0); fast setup 143.9 ps (TNS 0.0), hold 5.0 ps (TNS 0.0); slew violations 0, capacitance violations 0

Sign-off
--------

::

    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           drop/VDD 1.1194 %, drop/VSS 1.7667 % (at most 3), 12.4 mV
    FAIL  slack        setup/func/SS: -0.020357 ns (at least 0), u_meta_store.u_link_ram.u_macro/rdata_out[35]
                       to u_order_engine.head_ready[0]$_DFF_P_/D; 85 of 26685 endpoints miss, by 0.5943 ns in all
    SIGNOFF OPEN rru (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold is met in both modes at every corner (worst +5.0 ps at FF, lane 0's
capture to FIFO path, and +16.8 ps at SS on ``alloc_data[15]``). The first
run of this database read FAIL only because the pending list still held the
hold rows of the broken database. With those removed, the recorded run read
OPEN and wrote ``runs/signoff.csv``.

The project's own checks on the same database all passed, and each failed
on its bad input::

    scan-shift: PASS 20 chains, 1470 pattern bits through each, longest chain 723
    reset-x: PASS rsp_valid 0 alloc_ready 0 ahb_hreadyout 1 ahb_hresp 0 for 50 cycles after reset
    slvt-share: PASS 4.75% SLVT, limit 28.00%
    gray-bound: PASS every lane within 900 ps
    clock-tree: PASS insertion within 350 ps, skew within 80 ps, lane slack met

.. list-table::
   :header-rows: 1

   * - Figure
     - flow's final database
     - ECO stage
     - swap database (earlier try)
     - swap database (this run)
   * - setup at SS
     - -35.1 ps, TNS -8,654 ps
     - -34.7 ps, TNS -3,739 ps
     - -0.2 ps, 1 endpoint
     - -20.4 ps, 85 endpoints, TNS -594 ps
   * - hold at SS, FF
     - -6.0 ps, -4.4 ps
     - +19.5 ps, +5.0 ps
     - -8.3 ps, -21.2 ps
     - +16.8 ps, +5.0 ps
   * - open nets
     - 0
     - 0
     - 1,218
     - 0
   * - SLVT share
     - 3.57%
     - not measured
     - not measured
     - 4.75%

The worst setup paths all end in the one-cycle lookups behind the macros:
the link macro's read data into the order engine's ``head_ready`` bits
(design review finding DR8), and the line buffer's column and parity write
enables.

The earlier record said that a stray second synthesis had changed the
netlist to 49,950 cells. That was wrong. Sign-off counts standard cells
only, and the synthesis report counts the 20 macros as well (49,970 in
both builds).

Global-route estimate against extraction
----------------------------------------

The flow's global-route timing of the routed netlist reads -6.9 ps
(TNS -0.26 ns) at SS, and the extraction of its detailed wires -35.1 ps
(TNS -8.65 ns), so the repair after global route stops 28 ps short. A
scratch session loaded the flow's final database, routed it globally
again and estimated its parasitics with the layers' resistance and
capacitance scaled::

    spef:            slow setup -35.1 TNS -8653.5
    R x1.0  C x1.0:  slow setup  -6.9 TNS  -258.4
    R x1.0  C x1.05: slow setup -20.0 TNS -2963.7
    R x1.0  C x1.1:  slow setup -32.9 TNS -7584.9
    R x1.05 C x1.05: slow setup -25.8 TNS -4483.3
    R x1.1  C x1.1:  slow setup -44.7 TNS -11933.9
    R x1.0  C x1.2:  slow setup -59.9 TNS -20352.0

Capacitance 10% higher on M2 to M7 comes closest to extraction. The trial
added these lines to the end of ``flow/route_global.tcl``::

    set scene [sta::cmd_scene]
    foreach layer {M2 M3 M4 M5 M6 M7} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      set resistance [sta::resistance_sta_ui [expr {[est::layer_resistance $tech_layer $scene] * 1e-6}]]
      set capacitance [sta::capacitance_sta_ui [expr {[est::layer_capacitance $tech_layer $scene] * 1e-6}]]
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 1.1}]
    }

A trial route stage, with that scale in its global-route hook and every earlier
stage taken from this build, repaired to -4.5 ps (TNS -0.08 ns) in the
scaled estimate, with 153 buffers, 316 upsized and 397 SLVT cells, and
401 hold buffers. Its detailed route ended at 0 markers in 89 minutes
(62 without the scale, with fewer runs beside it), and its final report,
extracted::

    slow: setup WNS -12.5 ps, TNS -509.8 ps, hold WNS 3.6 ps, TNS 0.0 ps
    fast: setup WNS 195.2 ps, TNS 0.0 ps, hold WNS -0.7 ps, TNS -0.8 ps

against -35.1 ps (TNS -8,654 ps) without the scale. The worst paths are the
response register behind the line-data macros and the link bypass into
``head_ready[0]``, at -12.5 and -12.1 ps.

The ECO and swap stages then ran on the trial's database. The ECO's repair
read +15.0 ps before its reroute (24 slew buffers, 33 upsized and 72 SLVT
cells, 443 hold buffers), and the rerouted database read worse than its
input::

    eco after:  slow setup -64.2 ps (TNS -1240.5), hold 19.4 ps; fast hold 8.2 ps
    swap after: slow setup -46.4 ps (TNS -488.6), hold 19.4 ps; fast hold 8.2 ps (190 swaps)

So the scale gives a better routed database but a worse end result than the
committed flow (-20.4 ps), and it was left out of the flow. In both
databases the worst ECO path ends at the line buffer's column write enable
(``column_write[11]``). It runs from a decoder tag register through about
twenty SLVT stages, the decode of the update tag against the tag table's
status, and one NAND2x2 with a heavy load takes 103 ps in the committed
database and 134 ps in the trial. The repairs size this path but cannot
shorten it, and the full reroute moves its loads by tens of picoseconds
either way. The next step is to split that lookup over two cycles in the
RTL, with this path as the reason, rather than more repair.

Clean-checkout run
------------------

After the record was committed (commit ff9fe9b), ``make signoff`` ran in a
fresh clone of that commit over the build folder of this session, in which
every stage had been built from empty. Every stage was up to date, and the
run read the same verdict, with the record check comparing its figures with
``runs/signoff.csv``::

    PASS  record       20 of 20 items passed
    SIGNOFF OPEN rru (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Its project checks passed as above.

Unchecked
---------

The trial route stage's database was not signed off, and its hand-off views
and project checks were not run. Its figures above are the flow's own
final reports, which matched sign-off's setup and hold exactly on the
committed database.
