Clean build and second sign-off
===============================

What ran
--------

A fresh clone of commit e083fe8 with an empty build folder ran ``make final``
on eight threads: synthesis, floorplan, placement, clock trees, global and
detailed routing. Once routing had finished, the ECO commits were pulled into
the same clone and ``make signoff`` went on from there. The stages up to
routing were found up to date by their content hashes, and the final stage
ran again because its settings gained the ECO heading. The sign-off run here
judges the final stage's database (commit 7ec39ef). The ECO stage is recorded
separately (ECO stage on the routed database).

Three changes went into this build, each from the first sign-off run:

* The line buffer's write enable registers now belong to the core region,
  with the tag table lookup that feeds them. Beside their macros they had
  100 ps of wire on the worst path.
* The fclk pin net keeps the default routing rule, and only the trunk gets
  the double-width rule, which broke the M5 rectangle rule at the 24 nm pin.
* Repair leaves 20% of the slew and load limits (``SLEW_MARGIN`` and
  ``CAP_MARGIN``), because 592 pins were over the slew limit once extracted.

The scan chains were also stitched by clock gate for the first time
(commit 154460c).

Stage times: synthesis 2 min, floorplan 1 min, placement 9 min, clock trees
5 min, routing 68 min (detailed route 57 min, 25 GB), final 4 min.

Results
-------

Placement report::

    setup fclk           wns     -5.7 tns       -5.7 violating 1
    setup rxclk2         wns     96.0 tns        0.0 violating 0
    bypass ready           0.6 u_order_engine.head_ready[2]$_DFF_P_/D
    cells 52907 flops 11922 slvt_pct 2.9
    region fifo3     members   2278 area_um2   1130.0 utilisation_pct  58.7

Clock tree report, and the slack after global route::

    setup fclk    wns_slow     -0.1 wns_fast    165.0 tns       -0.1 violating 1
    hold  fclk    wns_slow     21.3 wns_fast      9.3 tns        0.0 violating 0
    hold     1513
    slow: setup WNS -6.9 ps, TNS -254.9 ps, hold WNS 15.3 ps, TNS 0.0 ps

Sign-off (``make signoff``, 13 minutes for ``signoff run``)::

    SIGNOFF FAIL rru (not signed off): 26 passed; failed: slack; open: electrical
    fail setup/func/SS: -0.035103 ns (at least 0), u_order_engine.sent_tag[2]$_DFFE_PP_/QN to
         u_rsp_out.rsp_line[40]$_SDFFCE_PP0P_/D; 419 of 26685 endpoints miss, by 8.653 ns in all
    fail hold/func/SS: -0.008153 ns (at least 0), alloc_data[0] to u_tag_table.request[0]$_DFF_P_/D
    fail hold/func/FF: -0.00514 ns (at least 0), alloc_data[0] to u_tag_table.request[0]$_DFF_P_/D
    fail pending/hold/shift/FF: nothing fails under the pending row rru:slack:hold/shift/FF: remove the row
    fail slew/func/SS: 17 pins over; worst output1131/Y 0.379 ns (at most 0.32)
    PASS routing, drc, lvs, ir, power, clocks, gatesim, equiv, rtl, crossings, mutants, coverage, record

The pending list had been written before the run from the flow's final
report, and the hold rows had the wrong modes and corners. With the rows set
to sign-off's findings (commit f70e3b2), a second full run on the same
database with ``--record`` gave::

    SIGNOFF OPEN rru (not signed off): 25 passed; open: slack, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv`` (setup -35.1 ps, hold -8.2 ps, 120.0 mW,
9,422 um2 of cells).

The project's own checks passed on the same database (scan shift through
all 20 chains, four-state reset, SLVT share 3.57%, Gray pointer bound, clock
trees and lane table), and each failed on its bad input.

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off run
     - This build
   * - fclk setup after placement (estimated)
     - -36.6 ps
     - -5.7 ps
   * - link bypass (DR8) after placement
     - -36.6 ps
     - +0.6 ps
   * - hold buffers from the clock tree stage
     - 6,276
     - 1,513
   * - fclk setup after global route
     - -18.5 ps
     - -6.9 ps
   * - setup at SS, sign-off
     - -48.6 ps, 329 endpoints, TNS -5.08 ns
     - -35.1 ps, 419 endpoints, TNS -8.65 ns
   * - worst setup endpoint group
     - column write enables
     - response register (``rsp_line``)
   * - hold, sign-off
     - -3.2 ps at FF (scan paths)
     - -8.2 ps at SS, -5.1 ps at FF (``alloc_data[0]`` only)
   * - slew over 320 ps at SS
     - 592 pins
     - 17 pins (output ports)
   * - routing markers
     - 3 (Rect Only at the fclk pin)
     - none
   * - SLVT share
     - 3.46%
     - 3.57%
   * - fclk insertion, skew at SS
     - 308.5 ps, 50.2 ps
     - 309.4 ps, 46.8 ps
   * - lane capture insertion at SS
     - 146.1 to 150.0 ps
     - 144.5 to 148.1 ps
   * - lane capture hold at SS
     - +29.9 ps or more
     - +31.7 ps or more
   * - static drop VDD, VSS
     - 1.15%, 1.77%
     - 1.12%, 1.77%
   * - power on the workload
     - 119.7 mW
     - 120.0 mW
   * - cell area, utilisation
     - 9,361 um2, 59.3%
     - 9,422 um2, 59.5%

Diagnosis
---------

The write enable paths improved by 20 ps, and DR8 by 17 ps, but the routed
design is still about 35 ps short on many one-cycle lookups over the 256 tag
states. The worst group is now the response register, where the sent tag
selects the lost, error and write bits of its tag (``tag_lost[sent_tag]``
and the like) and the result blanks all 576 line bits in the same cycle.
The next groups are the link macro's write gate enable (-33.1 ps), the line
buffer's write enables (-28.4 ps), the order engine's next-valid and tail
registers (-28 ps) and the link bypass (-20.1 ps), each with the same
pattern of a registered tag, a 256:1 selection and a wide fan-out. These
figures come from the flow's final report, which matches sign-off's SS
slack to the picosecond.

The ECO stage repairs most of it (TNS from -8.65 ns to -0.66 ns in its first
try), but its database did not pass the routing checks then. The response
register's lookup can also move one cycle earlier in the RTL, by registering
the sent tag's status bits at dispatch, which is a change the frozen RTL
would take with this report as its reason. It was not made in this run.

The one hold miss is the allocation input ``alloc_data[0]``, whose path from
the pin to its port register is 8 ps too fast at SS against the port budget.

The hand-off views (``make handoff``) were built from this database in the
same clone: LEF, Liberty at SS and FF, netlist, SPEF, the resolved SDC of
both modes and the GDS.
