Jaslo-RRU integration notes
===========================

Each of the four x16 root ports holds one Jaslo-RRU, between its CXL
controller and its stop on the coherent mesh. The controller sends CXL.mem
read responses into the block's north edge on four source-synchronous lanes.
The mesh stop allocates tags on the west edge and takes whole 64-byte lines,
with their completions, from the north edge, in allocation order within each
stream. Software reaches the configuration and error counters over AHB-Lite
on the west edge. The pins and registers are specified in the Jaslo-RRU
interface, and the design and its budgets in the Jaslo-RRU specification.

These notes describe release 1.2, the macro clock ECO on release 1.1's
database (section "Release 1.2" below). Its sign-off gives SIGNOFF PASS in
both modes at every corner, with the release bars, a worst setup slack of
+5.8 ps at SS and a worst hold slack of +2.6 ps at FF (run "Release 1.2
signed off in the shift window from the fclk pin"). The views and the figures below come
from that database. It was built before the mends for the kit's design rules
(Jaslo-RRU specification, Repair and ECO), so its GDS is expected to break
the manual's M3.S.2, M4.W.3 and M5.W.3 rules at the supply via stacks and
the fclk trunk, which sign-off's drc check does not judge there, and
release 1.2 is not signed off under the project's present checks. Each table names the run record that gave its figures,
and ``scripts/integration_figures.py`` prints every measured figure again
from the build folder of a ``make release`` run (``make clocks-figures``),
so a later build can be checked against these notes.

Release 1.2
-----------

Release 1.2 changes nothing that software or the ports can see. It brings
the ``fclk`` tree within its skew limit of 80 ps over every sink, the 40
macro clock pins included, where release 1.1 reached 112.5 ps at SS and
80.9 ps at FF. The pins, the pin order, the outline, the RTL and the
constraints of the ``func`` mode are release 1.1's.

The change is an ECO on release 1.1's database (Jaslo-RRU specification,
Macro clock ECO). Six macro clock pins that were early get two or three
delay buffers after their clock gates, and the gates of eight late pins are
hung on other nets of the tree, four of them through a buffer of their own.
Hold and setup repair follow. The ECO adds 145 cells, removes none,
moves one and reroutes 514 nets, new ones included, and 59,220 of release 1.1's
59,576 wired nets keep their metal. Its sign-off compares the database
with release 1.1's in its ``[frozen]`` check, which passed for the ports,
the pin shapes, the pin order, the outline and the placement, with the one
moved cell listed (run "Macro clock ECO on release 1.1").

For chip timing, the ECO leaves +5.8 ps of setup slack at SS (release
1.1 +5.6 ps) and +2.6 ps of hold slack at FF (release 1.1 +1.2 ps).
The mean ``fclk`` arrival at the registers, from which every functional port
budget counts, moves by +0.6 ps at SS and +0.5 ps at FF. Release 1.2
also times the shift mode against the tester's window counted from the
``fclk`` pin (section "Scan"), so its shift SDC files differ from release
1.1's.

Release 1.1
-----------

Release 1.1 changes one thing for software: a write to an error counter
subtracts the written value instead of clearing the counter (section "Error
counters" below, and the Jaslo-RRU interface, Register map). Reads, reset
values, saturation and every other register are as in release 1.0.

The change is an ECO on the routed database that ``make signoff`` builds
from the same checkout (the base). It adds 2,759 cells, among them 144 flops
on ``fclk`` that join scan chain 9, removes 489, moves none and reroutes
5,274 nets. The ECO's sign-off compares its database with the base in its
``[frozen]`` check, which passed for the ports, the pin shapes, the pin
order, the outline, the clock tree (its cells, places and sinks, the 144 new
flops excepted) and the placement (run "Release 1.1: the counter write ECO
signed off"). The pin order file of the ECO database equals the base's line
for line but for its header, which names the database: 1,443 pins, 1,262 on
the north edge, 180 on the west and ``fclk`` on the south. The die stays
283.5 x 94.5 um and the core 277.02 x 92.34 um.

.. list-table:: Clock insertion of the base and of release 1.1 (ps), run "Release 1.1: the counter write ECO signed off"
   :header-rows: 1

   * - Clock
     - Database
     - Register clock pins
     - Mean at SS
     - Latest at SS
     - Skew at SS
     - Mean at FF
     - Latest at FF
   * - ``fclk``, function
     - base
     - 6,266
     - 276.5
     - 308.1
     - 50.5
     - 181.1
     - 206.8
   * - ``fclk``, function
     - release 1.1
     - 6,410
     - 277.2
     - 308.1
     - 50.2
     - 181.6
     - 206.7
   * - ``rxclk0`` to ``rxclk3``
     - base
     - 1,448 each
     - 163.9 to 168.0
     - 182.6 to 188.6
     - 43.2 to 47.6
     - 101.1 to 104.4
     - 114.5 to 119.0
   * - ``rxclk0`` to ``rxclk3``
     - release 1.1
     - 1,448 each
     - 164.1 to 168.3
     - 182.8 to 188.8
     - 43.4 to 48.6
     - 101.2 to 104.5
     - 114.6 to 119.0

The 144 new flops move the mean ``fclk`` arrival, from which every port
budget counts, by +0.7 ps at SS and +0.5 ps at FF. The lane trees, which the
ECO did not touch, moved by at most 1.3 ps (``rxclk2``). The cause was not
traced; the changed coupling of rerouted nets nearby is the likely one. Release 1.0's own database, from the same
RTL and constraints, was routed by the earlier timing ECO stage, which
rerouted every net. Its figures differ from the base's by that: its latest
``fclk`` arrival at SS was 305.9 ps, its worst setup slack at SS +10.1 ps and
its worst hold slack at FF +7.2 ps, against +15.3 ps and +8.0 ps for the base.

For chip timing, the ECO leaves +5.6 ps of setup slack at SS (the base
+15.3 ps), on a counter's adder, and +1.2 ps of hold slack at FF (the base
+8.0 ps), on a scan hop between two counters. Power on the workload rises
from 119.5 to 120.0 mW. The hand-off SDC now comes as one file for each mode
and corner (section "Hand-off views").

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Pin
     - Period
   * - ``fclk``
     - mesh PLL
     - centre of the south edge
     - 941 ps in function, 5 ns in scan shift
   * - ``rxclk0`` to ``rxclk3``
     - forwarded by the CXL controller, one per lane
     - north edge, at the centre of each lane's pins
     - 1.0 ns

``fclk`` clocks the allocation, response and AHB-Lite ports. The lane clocks
share one frequency but are asynchronous to ``fclk`` and to each other, and
their phases are free. A lane clock can stop only after one more rising edge
past the lane's last share, because a captured share is written into the FIFO
at the lane's next edge. In scan shift the
block clocks every lane from ``fclk``, so the lane clocks need not run.

Clock insertion
~~~~~~~~~~~~~~~

The chip balances ``fclk`` against the block's mean arrival at its
registers, because every port budget of the functional mode is counted from
that arrival. The functional hand-off SDC of each corner holds each budget
against the register clock pin whose arrival is nearest that mean at that
corner. In scan shift the budgets count from the ``fclk`` pin (section
"Scan"). Insertion runs from the block's clock pin to the
register clock pins, with extracted parasitics and without derates. The
latest arrival and the skew are taken over every register clock pin of the
clock, and the mean arrival is sign-off's.

.. list-table:: Clock insertion (ps), run "Macro clock ECO on release 1.1"
   :header-rows: 1

   * - Clock
     - Register clock pins
     - Mean at SS
     - Latest at SS
     - Skew at SS
     - Mean at FF
     - Latest at FF
     - Skew at FF
   * - ``fclk``, function
     - 6,410
     - 277.8
     - 308.2
     - 50.2
     - 182.1
     - 206.6
     - 39.5
   * - ``fclk``, scan shift
     - 12,202
     - 324.3
     -
     -
     - 204.4
     -
     -
   * - ``rxclk0``
     - 1,448
     - 164.1
     - 182.8
     - 43.4
     - 101.2
     - 114.7
     - 27.5
   * - ``rxclk1``
     - 1,448
     - 168.3
     - 188.8
     - 47.6
     - 104.5
     - 119.0
     - 30.2
   * - ``rxclk2``
     - 1,448
     - 165.7
     - 186.7
     - 47.3
     - 102.8
     - 117.4
     - 30.8
   * - ``rxclk3``
     - 1,448
     - 166.3
     - 185.9
     - 47.6
     - 102.6
     - 114.5
     - 29.4

In scan shift the lane trees hang below ``fclk`` through each lane's clock
mux, so the mean arrival of ``fclk`` is later than in function. A lane's
FIFO storage is clocked through its entry gates, 34 to 40 ps after the
lane's capture flops at SS. The capture flops alone are in the next table.

The ``fclk`` tree also clocks both ports of the 20 macros, 40 clock pins.
The skew limit of 80 ps holds over every sink of the tree. Over the
registers and the macro clock pins together the skew is 74.3 ps at SS and
51.1 ps at FF (release 1.1: 112.5 ps and 80.9 ps).

.. list-table:: ``fclk`` sinks (ps), same run
   :header-rows: 1

   * - Sinks
     - Earliest at SS
     - Latest at SS
     - Earliest at FF
     - Latest at FF
   * - 6,410 register clock pins
     - 258.0
     - 308.2
     - 167.1
     - 206.6
   * - 40 macro clock pins
     - 249.9
     - 324.2
     - 155.5
     - 206.4
   * - every sink, skew 74.3 at SS and 51.1 at FF (limit 80)
     - 249.9
     - 324.2
     - 155.5
     - 206.6

Lane window
~~~~~~~~~~~

Each lane is single data rate and sampled on the rising edge of its clock.
Data must be valid at the pins from 180 ps before to 180 ps after that edge,
the controller's own pin skew included. Against the clock pin that is an
input delay of 820 ps at most and 180 ps at least. The table gives the
margin that the block leaves inside this window, with the sign-off derates
and uncertainty, over each lane's ``rxK_data`` inputs.

.. list-table:: Lane capture (ps), same run
   :header-rows: 1

   * - Lane
     - Capture insertion at SS
     - Skew at SS
     - Setup margin at SS
     - Hold margin at SS
     - Setup margin at FF
     - Hold margin at FF
   * - 0
     - 148.6
     - 9.2
     - 223.0
     - 31.0
     - 200.5
     - 74.8
   * - 1
     - 154.1
     - 12.9
     - 223.8
     - 26.1
     - 201.4
     - 70.3
   * - 2
     - 146.3
     - 6.9
     - 222.2
     - 33.8
     - 200.0
     - 78.3
   * - 3
     - 147.1
     - 8.8
     - 221.3
     - 32.7
     - 198.3
     - 77.5

The hold margin at SS is the tighter one, and the setup margin is smallest
at FF. In other words, the data of every lane may become valid up to 198 ps
after the window's start, or stop being valid up to 26 ps before its end, and
still be captured.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Order
   * - north
     - 1,262
     - M5 and M7, alternating (631 each)
     - from west to east, lanes 0 to 3 (``rxK_data[159:0]`` in ascending
       bit order with ``rxclkK`` between bits 79 and 80), then ``rsp_valid``
       and ``rsp_cmp[39:0]``, then ``rsp_line`` in ascending byte order with
       each byte followed by its parity bit, then ``rsp_credit``
   * - west
     - 180
     - M4
     - from north to south, allocation, AHB-Lite, ``rst_n`` and
       ``rx_rst_n``, then scan
   * - south
     - 1
     - M5
     - ``fclk``, at x = 141.756 um

The north pins follow the order in which the controller and the mesh stop
present them. Lane 0 starts 2.1 um from the west corner, each lane takes
about 35.5 um of the edge, and the response bus runs from x = 144.7 um to
281.4 um. The lane clocks stand at x = 19.836, 55.504, 91.164 and
126.800 um. The port timing that the block assumes outside its pins is in
the Jaslo-RRU specification, section "Timing budgets". Every ``fclk`` port
is registered inside the block right at its pin.

Pin order file
~~~~~~~~~~~~~~

``flow/pin_order.txt``, copied to ``pin_order.txt`` among the hand-off
views, lists every signal pin with its edge, layer and centre in um from the
block's lower-left corner. North and south pins run west to east, west and
east pins north to south, one pin a line::

    # Written by flow/write_pin_order.tcl from the final database, results/asap7/rru/counters/6_final.odb. ...
    # 1443 pins: north 1262, west 180, south 1, east 0
    # edge layer pin x_um y_um
    north M5 rx0_data[0] 2.124 94.400

``make handoff`` writes it from the final database, and the header names
that database. The read-back holds it against the LEF pin by pin.

Resets and enabling
-------------------

The two resets are asynchronous and active low. ``rst_n`` resets the fabric
side and ``rx_rst_n`` the receive side, and either one can be asserted alone
while the other side runs. The fabric reset takes effect at the third ``fclk``
edge after ``rst_n`` falls, so ``fclk`` must run while ``rst_n`` is low. A
lane enters reset at the third edge of its own clock after a pin falls (the
fabric side sees it from the second ``fclk`` edge), and leaves it at the
fifth edge with both pins high, however long its clock was stopped. The exact
edges are in the Jaslo-RRU interface, sections "Fabric reset" and "Receive
reset".

After either reset, and after a flush, ``CTRL.ENABLE`` is 0 and
``alloc_ready`` is low. Software brings the block into service as follows.

#. Release ``rst_n`` and ``rx_rst_n``. The controller sends no beat before
   the fifth rising edge of a lane's clock after both pins are high.
#. Read ``STATUS`` until it shows no lane in reset (bits 11:8 all 0).
#. Make sure that the controller has no response outstanding. After a fabric
   reset, also make sure that the mesh stop has returned every response
   credit that it owed from before the reset.
#. Write 1 to ``CTRL.ENABLE``. ``alloc_ready`` rises within two cycles.

A flush (``CMD.FLUSH``) and a receive reset mark every incomplete tag lost.
The block then sends each of them with status lost and an all-zero line, and
the mesh stop must handle that status. Responses for those tags that arrive
later are dropped and counted, which is why software waits for the controller
to be idle before enabling again.

Error counters
--------------

The nine error counters (``ALLOC_ERR`` to ``LOST``) are 16 bits wide and stop
at 0xFFFF. From release 1.1 a write subtracts the written value from the
count, stopping at 0, and events of the cycle in which the write takes effect
are still counted. Software keeps a running total of each counter without
losing events under traffic as follows.

#. Read the counter. Call the value V.
#. Add V to the running total.
#. Write V back to the same counter. Only the V events that software has
   counted are taken off.

A total is exact only while the count stays below 0xFFFF. Events that arrive
while it stands at 0xFFFF are lost, also between the read and the write-back,
so a total is a lower bound once a read comes within one read period's events
of 0xFFFF. Writing 0xFFFF clears a counter outright. Release 1.0 cleared a
counter on any write and lost the events between the read and the write, so
software written for it (read, then write any value) still works with
release 1.1 if it writes 0xFFFF, and loses no event below saturation if it
writes back the value that it read. Reads, the reset value, saturation and
every other register are unchanged.

Mesh contract
-------------

The mesh stop owns the 256 tags. It allocates a tag before the controller can
answer for it, and allocates it again only after its response has been sent.
Allocations that break this are refused and counted, as the Jaslo-RRU
interface, section "Allocation port", describes.

The block holds 16 response credits after a fabric reset and sends a response
only while it holds one. The mesh returns one credit per response received,
with one ``rsp_credit`` pulse a cycle. It must return each credit within 8
``fclk`` cycles of the cycle in which it saw ``rsp_valid``, and never return
more credits than responses it has received. From a fabric reset until
``CTRL.ENABLE`` first becomes 1, the block ignores ``rsp_credit``, so credits
still owed from before the reset are never counted twice. With the 8-cycle
return the credit loop is 12 cycles at most, and 16 credits keep the port at
one line per cycle.

Controller contract
-------------------

* Each lane is single data rate and sampled on the rising edge of its clock,
  within the window given under "Lane window" above.
* A lane carries at most one share per clock. The four lanes carry the four
  shares of one beat, and may be up to one ``rxclk`` period apart.
* Every share carries the same 4-bit sequence number for a beat, counting
  beats modulo 16, and its share parity.
* A response reaches the lane pins only after its allocation has been taken,
  and never within 16 ``fclk`` cycles of it.
* After a reset, no beat is sent before the fifth lane clock edge with both
  reset pins high.
* After each reset the controller runs every lane clock for at least five
  edges with both reset pins high, even with nothing to send.
* A lane clock can stop only after one more rising edge past the lane's last
  share, because a captured share is written into the FIFO at the lane's
  next edge.

Scan
----

Scan shift uses ``test_mode`` = 1 and ``scan_en`` = 1, with ``fclk`` at up to
200 MHz. In function, ``test_mode`` and ``scan_en`` must be held at 0. Every
chain then shifts on ``fclk``, the lane chains through their lane's clock
mux, and every clock gate is open. The chains run from ``scan_in[K]`` to
``scan_out[K]`` on the west edge. The scan flops have only an inverting
output, so a chain with an odd number of flops returns its input inverted.

.. list-table:: Scan chains, run "Macro clock ECO on release 1.1"
   :header-rows: 1

   * - Chains
     - Domain in function
     - Flops a chain
     - Output
   * - 0 and 1
     - lane 0
     - 723
     - inverted
   * - 2 and 3
     - lane 1
     - 723
     - inverted
   * - 4 and 5
     - lane 2
     - 723
     - inverted
   * - 6 and 7
     - lane 3
     - 723
     - inverted
   * - 8, 10 to 19
     - ``fclk``
     - 522
     - not inverted
   * - 9
     - ``fclk``
     - 666
     - not inverted

Chain 9 took the 144 flops that release 1.1 adds, next to the error
counters. The chains hold 12,192 scan flops. One load of the longest chain takes 723
cycles, or 3.6 us at 200 MHz. The tester drives every input, the scan inputs
and the functional pins alike, between 1 ns and 4 ns after an ``fclk`` edge
at the pin, and samples every output 1 ns after the edge that launched it.
The shift constraints count these delays from the ``fclk`` pin, so the
clock's insertion is part of every output path. Sign-off judges the shift
port budgets against this window at the pin, and release 1.2 meets it.
Release 1.1 was signed off in a window counted from the mean register clock
arrival instead, which gave every output about 324 ps more at SS and fails
that judgement.

.. list-table:: Shift timing in the window counted from the ``fclk`` pin (ps), run "Macro clock ECO on release 1.1"
   :header-rows: 1

   * - Corner
     - Worst setup slack
     - Worst hold slack
   * - SS
     - +278.3
     - +20.8
   * - FF
     - +553.6
     - +2.6

The worst setup path in shift ends at ``scan_out[19]``.

No test patterns are delivered with the block. The chains are checked by a
shift simulation through every chain of the routed netlist, and capture
timing is not signed off.

Power and IR drop
-----------------

Sign-off measures power at TT on the activity of the testbench's workload
run (3.3 us of full-rate beats and a backlog drain), and charges every macro the
specification's 2 mW on top of its own Liberty power.

.. list-table:: Power on the workload, run "Macro clock ECO on release 1.1"
   :header-rows: 1

   * - Part
     - Power (mW)
   * - 20 macros, with the 40 mW charge (estimate)
     - 84.4
   * - registers
     - 13.9
   * - clock trees
     - 11.5
   * - combinational logic
     - 10.2
   * - total (estimate)
     - 120.0

The block has no pads, and its grid reaches M9. Sign-off assumes the chip's
bumps on sites 21 um apart in x and 42 um in y, centred on the block, with
the rails alternating along each row and from row to row: 13 columns and
2 rows, 13 bumps of each rail with 12 um pads. A rail's nearest bumps are
42 um apart along a row and 47 um across rows. The chip's bump pattern over
the block must be at least that dense.

.. list-table:: Static IR drop at 0.7 V, same run
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of the 3% limit
     - Where
   * - VDD
     - 1.24% (8.6 mV, estimate)
     - 41%
     - clock buffer between the two parity macros, near the east end of the
       macro row
   * - VSS
     - 1.75% (12.2 mV, estimate)
     - 58%
     - link macro, east end of the macro row

The 3% limit of the Jaslo-RRU specification is the block's own, from its
bumps down to its cells. The chip's drop from its supply to the block's bumps
adds to it, so the chip's grid must keep its own share small enough to leave
room for the block's.

Estimates
---------

The platform gives only a typical view of the register file macro. Every
figure that rests on it is an estimate: the macros' timing, which sign-off
derates by 10% either way, every path into or out of a macro (the worst
setup paths among them), the macros' power and so the total power, and the
IR drop that follows from it.

Hand-off views
--------------

``make clocks-handoff`` builds every view into ``build/handoff`` from the
database of release 1.2, the macro clock ECO's
(``build/eco/clocks/flow/results/asap7/rru/clocks``). ``make eco-handoff``
and ``make handoff`` build the same views from release 1.1's database and
from the base.
It then reads the views back in fresh sessions, as the next section
describes.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS (``rru.gds``)
     - the routed layout, top cell ``rru``, with a label on every pin
   * - LEF (``rru.lef``)
     - abstract with the outline (283.5 x 94.5 um), pins, routing
       obstructions and the M9 supply pins
   * - Liberty (``rru_slow.lib``, ``rru_typical.lib``, ``rru_fast.lib``)
     - timing model at SS, TT and FF, one file a corner, each written in a
       session of its own and from an SDC without ``set_driving_cell``.
       ``VDD`` and ``VSS`` are supply pins.
   * - netlist (``rru.v``)
     - final Verilog netlist with the scan chains, without tap, fill and
       decap cells (58,547 cells and 20 macros)
   * - SPEF (``rru_slow.spef``, ``rru_typical.spef``, ``rru_fast.spef``)
     - parasitics of the routed layout (ASAP7 has one set of extraction
       rules, so the three files hold the same values)
   * - SDC (``rru_func_slow.sdc`` to ``rru_shift_fast.sdc``)
     - constraints of the ``func`` and ``shift`` modes, one file a mode and
       corner, written out from the final database. The project's own
       functional SDC computes the port budgets from the mean clock arrival
       with the sign-off tool's procedures, and these files hold the result
       as plain delays against a reference pin, so they need nothing else.
       The reference pin is the register clock pin nearest the mean arrival
       at the file's corner, as sign-off takes it, so each corner has its
       own file. Use the file of the corner that is timed. The shift budgets
       count from the ``fclk`` pin and need no reference pin.
   * - pin order (``pin_order.txt``)
     - every signal pin with its edge, layer and position, as above

The kit's clock gate cells (``ICGx*``) carry a condition on the fall arc
from ``CLK`` to ``GCLK`` that OpenSTA takes as false once ``scan_en`` is
held at 1, so with the kit's sequential Liberty as it stands ``fclk`` stops
at every clock gate in shift and the gated flops go untimed. Sign-off and
the hand-off sessions read copies of the six sequential Liberty files
(LVT and SLVT, at SS, TT and FF) without that one condition. Chip timing of the
shift mode through the flat netlist needs the same copies.

Read-back
~~~~~~~~~

Each view is read back in a fresh session, and every check fails on a
mismatch:

* OpenROAD reads the kit's technology and cell LEFs with ``rru.lef``, the
  Liberty of one corner with ``rru_<corner>.lib``, the netlist and the SPEF,
  links, and reads the SDC of one mode at that corner. Any warning while reading fails the
  read-back, so a constraint that matches no object cannot pass. The worst
  setup and hold slack of each mode at each corner must lie within 3 ps of
  sign-off's. The LEF,
  the netlist and the timing model must have the same signal pins, and
  every driver with a load must have parasitics.
* The LEF's pins are counted by edge and layer and held pin by pin against
  the pin order file, and the netlist's cells and macros against the
  database.
* KLayout reads the GDS and checks its top cell, its box against the LEF's
  size, its layers and a label on every LEF pin's shape.

.. list-table:: Worst slack of the views against sign-off (ps), run "Macro clock ECO on release 1.1"
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
   * - func
     - SS
     - +5.8
     - +5.8
     - +20.8
     - +20.8
   * - func
     - TT
     - +167.0
     - +167.0
     - +9.9
     - +9.9
   * - func
     - FF
     - +198.3
     - +198.3
     - +2.6
     - +2.6
   * - shift
     - SS
     - +278.3
     - +278.3
     - +20.8
     - +20.8
   * - shift
     - TT
     - +452.6
     - +452.6
     - +9.9
     - +9.9
   * - shift
     - FF
     - +553.6
     - +553.6
     - +2.6
     - +2.6
