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
their phases are free. A lane clock may stop at any time. In scan shift the
block clocks every lane from ``fclk``, so the lane clocks need not run.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order
   * - north
     - 1,262
     - from west to east, lanes 0 to 3 (``rxK_data[159:0]`` in ascending
       bit order with ``rxclkK`` between bits 79 and 80), then ``rsp_valid``
       and ``rsp_cmp[39:0]``, then ``rsp_line`` in ascending byte order with
       each byte followed by its parity bit, then ``rsp_credit``
   * - west
     - 180
     - from north to south, allocation, AHB-Lite, ``rst_n`` and
       ``rx_rst_n``, then scan
   * - south
     - 1
     - ``fclk``

The north pins alternate between M5 and M7, in the order that the controller
and the mesh stop present them. The LEF gives the position of every pin.
Lane 0's pins start near the west corner and take about 37 um of the edge per
lane, and the response bus takes the east half. The port timing that the
block assumes outside its pins is in the Jaslo-RRU specification, section
"Timing budgets". Every ``fclk`` port is registered inside the block right at
its pin.

Resets and enabling
-------------------

The two resets are asynchronous and active low. ``rst_n`` resets the fabric
side and ``rx_rst_n`` the receive side, and either one can be asserted alone
while the other side runs. The fabric reset takes effect at the third ``fclk``
edge after ``rst_n`` falls, so ``fclk`` must run while ``rst_n`` is low. A
lane's reset takes effect at once, and a lane whose clock is stopped stays in
reset until its clock has run two edges with both pins high. The exact edges
are in the Jaslo-RRU interface, sections "Fabric reset" and "Receive reset".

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
``CTRL.ENABLE`` is first set, the block ignores ``rsp_credit``, so credits
still owed from before the reset are never counted twice.

Controller contract
-------------------

* Each lane is single data rate and sampled on the rising edge of its clock.
  Data must be valid at the pins from 180 ps before to 180 ps after that
  edge, the controller's own pin skew included.
* A lane carries at most one share per clock. The four lanes carry the four
  shares of one beat, and may be up to one ``rxclk`` period apart.
* Every share carries the same 4-bit sequence number for a beat, counting
  beats modulo 16, and its share parity.
* A response reaches the lane pins only after its allocation has been taken,
  and never within 16 ``fclk`` cycles of it.
* After a reset, no beat is sent before the fifth lane clock edge with both
  reset pins high.

Scan
----

Scan shift uses ``test_mode`` = 1 and ``scan_en`` = 1, with ``fclk`` at up to
200 MHz. There are 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``, two
for each lane and twelve on ``fclk``. Their lengths are in the Jaslo-RRU
specification, section "Scan". The scan flops have only an inverting output,
so a chain with an odd number of flops returns its input inverted. In
function, ``test_mode`` and ``scan_en`` must be held at 0. No test patterns are
delivered with the block. The chains are checked by a shift simulation only,
and capture timing is not signed off.

Power and IR drop
-----------------

Sign-off reads 120.2 mW for the signed-off database on the activity of the
testbench's workload run, with every macro charged the specification's 2 mW
on top of its own Liberty power. The macro model is typical only, so this
figure is an estimate (runs/2026-12-22-swap-apply.rst). The block's grid
reaches M9. Sign-off models the chip's bumps as feed points on the M9 straps,
with each rail's bumps no more than 50 um apart, so the chip's bump pattern
over the block must be at least that dense.

The block's own static drop, from its bump points down to its cells, is held
to 3% per rail, as the Jaslo-RRU specification states. That limit applies to
the block alone. The chip's drop from its supply to the block's bumps adds to
it, so the chip's grid must keep its own share small enough to leave room for
the block's 3%.

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff`` from the database
that is signed off: the routed database after the ECO repair, its full
reroute and the threshold swaps (``build/flow/results/asap7/rru/eco``).

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS (``rru.gds``)
     - the routed layout, top cell ``rru``
   * - LEF (``rru.lef``)
     - abstract with the outline, pins, routing obstructions and the M8 and
       M9 supply pins
   * - Liberty (``rru_slow.lib``, ``rru_fast.lib``)
     - timing model at SS and FF, one file a corner, each written in a
       session of its own and from an SDC without ``set_driving_cell``
   * - netlist (``rru.v``)
     - final Verilog netlist with the scan chains, without tap and fill cells
   * - SPEF (``rru_slow.spef``, ``rru_fast.spef``)
     - parasitics of the routed layout (ASAP7 has one set of extraction
       rules, so both files hold the same values)
   * - SDC (``rru_func.sdc``, ``rru_shift.sdc``)
     - constraints of the ``func`` and ``shift`` modes, written out from the
       final database. The project's own SDC computes the port budgets from
       the mean clock arrival with the sign-off tool's procedures, and these
       files hold the result as plain delays against a reference pin, so they
       need nothing else.

Until the block signs off, the views come from the best routed database, and
the README says that the block is not signed off.
