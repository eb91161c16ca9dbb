First full sign-off run
=======================

What ran
--------

``signoff run signoff/rru.toml -j 8`` on the routed database and GDS of the
first-route record (both modes, SS, TT and FF), 19 minutes. The project's own
checks (``make signoff-checks``) ran on a copy of the same final database and
netlist in a separate folder. This is not yet a ``make signoff`` from a clean
checkout: the database was built stage by stage in the working build folder,
and the final stage's GDS was written by ``do-gds`` after its report step
hung (see the first-route record).

Verdict
-------

::

    SIGNOFF FAIL rru (not signed off): 25 passed; failed: routing, slack, electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

    FAIL  slack   setup/func/SS: -0.048619 ns, u_decoder.update_data_tag[1]$_DFF_P_/QN to
                  u_line_buffer.column_write[5]$_SDFF_PN0_/D; 329 of 26685 endpoints miss, by 5.082 ns in all
                  hold/func/FF: -0.003173 ns, u_decoder.set_data[573]$_DFF_P_/QN to u_decoder.set_data[620]$_DFF_P_/SI
    FAIL  electrical  slew/func/SS: 592 pins over; worst _53033_/A 0.4048 ns (at most 0.32)
    FAIL  routing rules/Rect_Only/M5: 3 ... fclk at 141.750 0.156 um
    ERROR record  (no runs/signoff.csv yet)
    PASS  drc, lvs, gatesim, equiv, rtl, crossings, clocks, sdc, constrained, exceptions, power, ir, grid, ...

The record check failed only because no ``runs/signoff.csv`` existed. A
second full run with ``--record`` wrote it, with the same figures and the
same three failing checks (it read the pending list before the rows were
written). With the rows in place, ``--only slack,electrical`` reads both
checks as OPEN.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Sign-off
   * - setup slack, func SS / TT / FF
     - 0 ps or more
     - -48.6 / +123.3 / +198.6 ps
   * - setup slack, shift SS
     - 0 ps or more
     - +595 ps
   * - hold slack, func SS / TT / FF
     - 0 ps or more
     - +0.8 / +2.2 / -3.2 ps
   * - hold slack, shift FF
     - 0 ps or more
     - -3.2 ps
   * - clock slew at TT
     - 60 ps
     - 29.4 ps
   * - port register skew
     - 5% or 30 ps of the mean
     - passed (figure port_skew 70 ps)
   * - power on the workload
     - (figure)
     - 119.7 mW, 84.5 mW of it in the macros
   * - static IR drop, per rail
     - 3%
     - VDD 1.15% (8.0 mV at a clock buffer), VSS 1.77% (12.4 mV at the link
       macro)
   * - DRC, LVS
     - clean
     - passed (see the notes below)
   * - synthesised cells
     - 100,000 at most
     - 49,950
   * - ``head_latency_cycles``, ``lines_per_kcycle``
     - 16 or fewer, 1,000
     - 11, 1,000
   * - mutants, coverage
     - 85% and 70%, 90%
     - 96.7% and 100%, 100% of lines and branches

The DRC and LVS passes carry the tool's own notes. The deck ran on 58 of the
die's 290 windows (``--seed`` draws others), and 63,607 markers in 18 rules
that stock blocks also break were not judged. ASAP7 has no LVS deck, so the
GDS's metal and vias were traced to the cells' pins without device
extraction. The register files are black boxes taken as their LEF pins in
both.

Own checks on the same final database, all passed::

    scan-shift: PASS 20 chains, 1470 pattern bits through each, longest chain 723
    reset-x: PASS rsp_valid 0 alloc_ready 0 ahb_hreadyout 1 ahb_hresp 0 for 50 cycles after reset
    slvt-share: PASS 3.46% SLVT, limit 28.00%
    gray-bound: PASS every lane within 900 ps
    clock-tree: PASS insertion within 350 ps, skew within 80 ps, lane slack met

Diagnosis
---------

Setup misses come from two single-cycle lookups over the 256 tag states: the
column write enables of the line buffer, whose source registers sit with the
tag table and are clocked 70 ps after the enables, and the link bypass to the
ready flops (DR8, -37.6 ps). The hold misses are a few picoseconds on scan and
data inputs that routing moved after the tree stage's 10 ps margin. The slew
misses are at SS only and were never repaired on extracted parasitics. The
three routing markers are the trunk's double-width rule at the 24 nm fclk
pin. Each miss stands in the pending list with its figure.
