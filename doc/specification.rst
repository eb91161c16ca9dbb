Jaslo-RRU specification
=======================

Jaslo-RRU is the CXL.mem read response reorder unit of a root port. It sits
between the port's CXL controller and the coherent mesh, one instance for each
of the processor's four x16 ports. The controller sends responses on four
source-synchronous lanes, and the mesh wants whole 64-byte lines, in
allocation order within each stream. We capture each lane on its own forwarded
clock, move the shares into the fabric clock through shallow Gray-pointer
FIFOs, check parity, rebuild the lines in an SRAM reassembly buffer and hand
them to the mesh at up to one line per fabric cycle.

The block is one flat level with top module ``rru``, built in ASAP7 at
1.0625 GHz with OpenROAD-flow-scripts and our own Tcl hooks. Its pins,
registers and cycle-level behaviour are given in the Jaslo-RRU interface and
are not repeated here. This document explains how the block is built and
where its sizes and margins come from.

Data flow
---------

A response starts as an allocation. The mesh owns the 256 tags and allocates
one, with its stream, ordering, kind and IDs, before the controller can answer
for it. The tag table marks the tag allocated, the ID macro keeps its
requester and transaction IDs, and an ordered tag is appended to its stream's
list in the link macro.

The controller then sends data and NDRs in beats. A beat is 640 bits, 160 per
lane. Each lane carries 16 data bytes, their 16 even-parity bits and a 16-bit
share of the header. A share holds a valid bit, a 4-bit sequence number, a
parity bit over the share and 10 payload bits. The 40 payload bits of a beat
describe one data transfer (valid, tag, 4-bit chunk mask, poison) and two
NDRs (valid, tag, opcode). The bit positions are in the Jaslo-RRU interface,
section "Lane ports".

Take a read of tag 0x21 in stream 3. Its four 16-byte chunks can come in one
beat with chunk mask 0xF, or spread over several beats. Each taken chunk is
written into line 0x21 of the buffer with a byte mask, and the tag's chunk
bits record it. When all four chunks have arrived, and its NDR too if the
allocation asked for one, the tag is complete. Once it is the head of stream 3
and a response credit is held, the arbiter picks it, the line is read from the
buffer, and the response register sends it with the IDs read from the ID
macro.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock
     - Work
     - Cycles
   * - capture
     - rxclkK
     - 160 ungated flops right under the lane's pins take every edge
     - 1 rxclk
   * - FIFO write
     - rxclkK
     - a valid share is written into the 8-entry FIFO and the Gray write
       pointer advances
     - 1 rxclk
   * - pointer sync
     - fclk
     - two-flop synchroniser on the write pointer
     - up to 3
   * - pop and align
     - fclk
     - one share is popped from each lane once all four hold one, and the
       sequence numbers are compared
     - 1
   * - decode
     - fclk
     - parity of all 64 bytes and of the shares, header decode, byte mask
       from the chunk mask
     - 1
   * - update
     - fclk
     - status flops of the data tag and both NDR tags updated, the beat and
       the data decisions of the tag entries registered
     - 1
   * - ready
     - fclk
     - masked line write into the buffer macros, registered compare of the
       completing tags against every stream's slots
     - 1
   * - dispatch
     - fclk
     - arbitration over the stream heads and the unordered pick, head
       advance, buffer read address
     - 1
   * - output
     - fclk
     - bank mux into the response register, ``rsp_valid``
     - 1

The interface bounds the latency from the ``rxclk`` edge at which the last
piece of a head-of-stream tag (a read's last chunk, or the NDR that it waits
for) reaches the pins to ``rsp_valid`` at 16 fclk cycles. The worst case adds up as follows. The other lanes' shares of that
beat can arrive one rxclk later, because the lanes may be that far apart.

.. list-table::
   :header-rows: 1

   * - Step
     - Adds (ns)
     - Total (ns)
   * - last share of the beat arrives (lane skew)
     - 1.000
     - 1.000
   * - capture register to FIFO write
     - 1.000
     - 2.000
   * - Gray pointer to the first synchroniser flop (bound)
     - 0.900
     - 2.900
   * - wait for the first fclk edge
     - 0.941
     - 3.841
   * - one more edge for a late synchroniser
     - 0.941
     - 4.782
   * - second synchroniser flop
     - 0.941
     - 5.723
   * - pop and align
     - 0.941
     - 6.664
   * - decode, update, ready, dispatch and output
     - 4.705
     - 11.369

So ``rsp_valid`` rises at most 11.4 ns, or 12.1 fclk cycles, after the edge.
That leaves 3.9 cycles against the 16 of the interface.

Units
-----

Every figure in this table is an estimate until the first synthesis.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
     - Cells (estimate)
   * - ``rx_lane`` (x4)
     - rxclkK, fclk
     - clock mux, capture register, 8 x 160 FIFO storage behind 8 clock
       gates, Gray write pointer, synchronisers, 8:1 read mux
     - 11,000 for all four
   * - ``beat_decoder``
     - fclk
     - pop and alignment, parity, header decode, write stage registers
     - 3,000
   * - ``tag_table``
     - fclk
     - 256 entries of 11 status flops (allocated, ordered, write, needs
       completion, 4 chunk bits, NDR seen, error, lost), update, retire and
       free logic
     - 7,000
   * - ``line_buffer``
     - fclk
     - 18 data and parity macros, write data and mask, read bank mux
     - 2,000
   * - ``meta_store``
     - fclk
     - ID macro and link macro
     - 300
   * - ``order_engine``
     - fclk
     - three slots with ready bits and the tail of each stream, link read
       ahead and its registered lookup, unordered pick over 256 tags,
       arbiter, response credits
     - 4,700
   * - ``rsp_out``
     - fclk
     - 617-bit response register
     - 700
   * - ``ahb_regs``
     - fclk
     - AHB-Lite slave, configuration, error counters, status
     - 2,000
   * - reset and clock cells
     - all
     - reset synchronisers, lane clock muxes
     - 100

The macros, clock gates, clock muxes and synchronisers sit behind the
wrappers ``sram_2p_128x64``, ``clock_gate``, ``clock_mux``, ``sync_cell`` and
``reset_sync``.

The estimate came to about 31,000 cells at synthesis. The first syntheses
measured far more, because the tag table alone is about 21,600 cells (some 60
cells per entry for its status, update, completion and lost logic, plus an
inverter for most flops, since every flop maps to an inverting-output cell),
against 7,000 estimated. The stream count ``STREAMS`` moves the total by only
about 470 cells per stream between 8 and 16 and 190 between 16 and 24.

.. list-table:: Synthesised cells (ORFS synthesis at the SS corner, LVT,
   RTL of commit 9a5da9a)
   :header-rows: 1

   * - ``STREAMS``
     - Cells
     - Area including macros (um2)
   * - 8
     - 49,970
     - 12,700
   * - 16
     - 53,723
     - 13,100
   * - 24
     - 55,236
     - 13,400

By the sizing rule, 8 streams come nearest 50,000 cells, so the build runs
with ``STREAMS`` = 8. No logic is added or removed to reach a size.

Receive lanes
-------------

Each lane is captured by 160 ungated flops in a band right under its pins, on
its own clock. A share whose valid bit is set is written into the lane's
8-entry FIFO at the next edge. Storage entries are clocked through their own
clock gates, so only the written entry sees a clock edge.

The receive path has no flow control. fclk is 6% faster than rxclk (941 ps
against 1.0 ns) and the decoder pops whenever all four lanes hold a share, so
the read side always keeps up. The writer therefore never looks at the read
pointer, and only the 4-bit Gray write pointer crosses into fclk.

The FIFO depth follows from how long an entry can stay. Counting from the edge
at which the leading lane writes an entry, the entry is popped within these
times.

.. list-table::
   :header-rows: 1

   * - Step
     - Adds (ns)
     - Total (ns)
   * - the slowest lane writes its share of the same beat (lane skew)
     - 1.000
     - 1.000
   * - its Gray pointer reaches the first synchroniser flop (bound)
     - 0.900
     - 1.900
   * - first synchroniser flop, second synchroniser flop and the pop, the
       first of them including the wait for an edge
     - 2.823
     - 4.723
   * - one more fclk for a synchroniser that resolves late
     - 0.941
     - 5.664

A lane writes at most one entry per nanosecond, so an entry written at time t
shares the FIFO only with the entries written at t + 1 ns to t + 5 ns before
it leaves. At most 6 of the 8 entries are in use at the full lane rate. The
two spare entries are 2.3 ns of margin, since a ninth write comes 8 ns after
the first. The read side keeps 4-bit copies of both pointers and sets the
lane's bit in ``STATUS.OVERRUN`` if they are more than 8 apart.
``STATUS.FIFO_PEAK`` shows the largest occupancy that the read side has seen,
so the testbench can check the bound of 6 at the register port.

After a reset the lanes are unaligned, and a lane whose sequence number is
behind is popped alone until all four agree. From then on, a set of shares
that disagree, or a beat with a share parity error, is dropped whole and
counted, and the lanes realign only when the same offsets are seen on 4 beats
in a row. The Jaslo-RRU interface, section "Alignment and beat errors", gives
the exact rules.

Tags, completion and order
--------------------------

Every tag has one buffer line, so tags and lines are both 256 and the buffer
can never overflow. The tag table checks every allocation, data transfer and
NDR against the tag's status and drops what the status does not expect, with
a count. The outcomes are tabulated in the Jaslo-RRU interface, sections
"Allocation port" and "Data and NDRs". A read is complete when its four chunks
have arrived, and also its NDR when the allocation asked for one. A write is
complete on its NDR. A parity error or poison marks the tag, and its line is
still sent, with error status.

Ordered tags join their stream's list in allocation order and leave it only
from the head. Unordered tags are sent once complete. The arbiter is
round-robin over the ``STREAMS`` stream heads and the unordered set, so a
waiting source is served within ``STREAMS`` + 1 responses. Inside the
unordered set the pick rotates, starting after the last unordered tag sent,
so a complete unordered tag waits at most 256 turns of the set. A pick of the
lowest tag would let one tag starve under sustained traffic. The pick is made
from the status flops and registered as the candidate, so an unordered tag is
sent no earlier than the second cycle after its status completes, and its line
is read one edge after its last write, as for a stream head.

Some responses never arrive. A receive reset or a write of ``CMD.FLUSH`` marks
every allocated tag that is not complete as lost. A lost tag is complete at
once and keeps its place, so its stream moves on, and it is sent with status
lost. Late beats for it find the tag lost and are counted. Both events also
clear ``CTRL.ENABLE``, so ``alloc_ready`` falls before any lost tag is sent,
and the mesh cannot reuse the tag while an old response for it may still be
on its way. Software enables the block again once the controller has nothing
outstanding.

Single-cycle dispatch
~~~~~~~~~~~~~~~~~~~~~

Complete lines of one stream go out on consecutive cycles while credits
last and no other source has a ready head, and this is the tightest loop in
the block. With other sources ready, the round-robin arbiter interleaves
them. Each stream keeps the first three tags of its
list in slots of flops: the head, the next head and the one after it, each
with a valid bit and a registered ready bit. The rest of the list is in the
link macro. When the head is sent, the next head moves up, the third tag
moves into the next-head slot, and the link macro is read for the successor
of the third. The read data arrives in the following cycle and goes into the
third slot, or straight into the next-head slot if the stream is sent again
in that cycle. If the stream is sent again, the read data is also the link
macro's next read address, in that same cycle.

Read data is used only when the read was made for a tag that was not the
stream's tail, taken as the tail before the cycle's append. The link half of
a tag is written when its successor is appended, so used data never comes
from the tag's previous life. When the read data in flight is itself the
tail and the stream is sent again, a read is still made at that address and
its data is dropped. Suppressing the read would put the tail compare in
front of the read port's clock gate.

The read data never goes through the 256:1 status lookup in the cycle in
which it arrives. It is registered as it enters its slot, with a fresh bit
that says its ready bit is still to be looked up, and in a separate register
for the lookup. In the next cycle that register is looked up, and the result
goes into the ready bit of the slot that the tag then enters. The tag reaches
the head slot no earlier than that, so the head's ready bit always comes from
a register. Only one link read is made per cycle, so at most one tag is fresh
and one lookup serves every stream.

Take stream 3 with tags A, B, C, D and E, all complete, A to C in the slots
and D and E in the link macro, and the stream sent on every cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Sent
     - Link read
     - Slots after the edge (head, next, third)
   * - 1
     - A
     - address C
     - B, C, pending
   * - 2
     - B
     - address D (read data)
     - C, D (fresh), pending
   * - 3
     - C
     - none, the read data E is the tail
     - D (ready looked up), E (fresh), empty
   * - 4
     - D
     - none
     - E (ready looked up), empty, empty
   * - 5
     - E
     - none
     - empty, empty, empty

A tag that enters a slot from an append takes a ready bit of 0, and later
completions are caught by the registered tag compare, which covers all three
slots. A completion that the compare reported before a fresh tag's lookup is
already in the status flops that the lookup reads.

Lost tags set no compare, so they are caught by the retire. A flush or a lane
in reset marks the lost bits at one edge, and in the next cycle a registered
retire sets the ready bit of every tag that was in a slot at the marking
edge. A tag appended in the retire cycle itself takes a ready bit of 0, like
any append, and a later compare, lookup or retire sets it. The retire is
ORed with the lookup and the compare, so a fresh tag looked up in the
marking cycle, before its lost bit was set, is covered too. An allocation checked in the marking cycle
is marked lost as well, so the tag that it puts into a slot is covered by the
same retire. Tags still in the link macro are looked up as they arrive, after
their lost bits are set.

Every append to a stream that has a head writes the link half of its old
tail. If, after the cycle's moves, the old tail is in the head or the
next-head slot, the appended tag also enters the slot right behind it. If the
old tail is the head being sent and no tag is behind it, the appended tag
becomes the head. If the old tail is in the third slot after the moves, the
appended tag stays in the link macro only, and is read when the third tag
moves up. Two cases need a compare. When the third slot's tag is the tail
and moves up, no read is made for it, and an appended tag enters the third
slot. When the read data in flight is the tail, it is compared with the
stream's tail as it arrives, its own successor is not taken from the macro,
and an appended tag enters the slot behind it if there is one. So no read
whose data is used meets an append's write of the same half. Without those
compares such a read would return undefined bits.

.. list-table::
   :header-rows: 1

   * - Path at SS
     - Logic (estimate)
     - End-point setup
     - Left of the 913 ps
   * - link macro clock to its read address pins
     - 400 ps
     - 55 ps
     - about 460 ps
   * - link macro clock to the slot and lookup registers
     - 330 ps
     - about 40 ps
     - about 540 ps
   * - lookup register to a ready flop
     - 260 ps
     - about 40 ps
     - about 610 ps
   * - link macro clock to the clock gate enable of its read port
     - 420 ps
     - about 60 ps
     - about 430 ps
   * - ready flops through the arbiter to the link read address
     - 350 ps
     - 55 ps
     - about 510 ps
   * - removed: read data through the lookup into the head's ready flop
     - 480 ps
     - about 40 ps
     - about 390 ps, routed -20.4 ps

The macro rows include the macro's clock-to-output of 240 ps (218 ps in its
typical-only Liberty, plus the 10% derate). The budget is the 941 ps period
less 28 ps of setup uncertainty. What is left must pay for the wires, the
repair's buffers and for the difference between the macro's clock and the
flops' clock. The last row shows how far such estimates fall short: the
path had 390 ps left on paper and missed by 20 ps once routed. The first and
fourth rows keep the least of the new loop, so each run record reads them.
The link
macro is placed at the east end of the macro row, right under the order
engine, and the tag table sits beside them.

In the first layout the slots were only the head and the next head, and the
read data went through the lookup into the head's ready bit in the cycle of
its arrival. That path missed setup at SS by 20 ps after every repair (run
record "Threshold swaps applied without rerouting, and the recorded
sign-off"), so the third slot was added. It costs about 100 flops.

Credits
~~~~~~~

The block starts with 16 response credits. A credit taken by the arbiter comes
back into use 12 cycles later at worst, counted from the dispatch cycle n.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - the arbiter takes a credit and dispatches
     - n
   * - response register loaded, ``rsp_valid`` high
     - n + 2
   * - the mesh returns the credit, at most 8 cycles later
     - n + 10
   * - ``rsp_credit`` registered at its pin
     - n + 11
   * - credit count updated, the credit can be taken again
     - n + 12

At one line per cycle, 12 credits are in flight at most, so 16 keep the port
busy with 4 to spare. Eight credits would allow only 8 lines in 12 cycles.
The count is held at 16, and ``rsp_credit`` is ignored, from a fabric reset
until ``CTRL.ENABLE`` first becomes 1. Credits still owed for responses sent
before the reset therefore cannot raise the count above 16.

Memories
--------

All 20 macros are the platform's two-port ``fakeregfile_128x64`` (128 words of
64 bits, bit write mask, separate read and write clocks), each behind the
wrapper ``sram_2p_128x64``. Both ports run on fclk.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - Organisation
     - Access
   * - line data
     - 16
     - bank = tag[7], word = tag[6:0], column c holds bytes 8c to 8c+7
     - one masked write in the cycle after the update and one read at
       dispatch per cycle
   * - line parity
     - 2
     - bank = tag[7], word = tag[6:0], bit b is the parity of byte b
     - written and read with the data
   * - ID
     - 1
     - word = tag[7:1], half = tag[0], requester ID (12) and transaction ID
       (20)
     - written at allocation, read at dispatch
   * - link
     - 1
     - word = tag[7:1], half = tag[0], the next tag of the stream, or the
       stream of an unordered tag
     - written at append or unordered allocation, read for the prefetch or
       an unordered dispatch

Each cycle brings at most one allocation and one dispatch, so each port of
the ID and link macros serves at most one of them.

A data or parity word holds one tag, and it is never read and written at the
same edge. A line is read only once its tag is complete and the ready bit has
been registered, one edge after the last taken write has reached the macro,
and a write to a complete, lost or free tag is dropped before it reaches the
macro.

The line macros' write enables are not looked up by tag. In the update stage
every tag entry decides on its own whether it takes the beat's data (it is
allocated, not lost, not a write, and none of the beat's chunks is already
there). The decisions are reduced over groups of 16 tags and registered, and
in the next cycle the OR of the 16 group bits, with the registered bank and
chunk mask, enables the columns while the line buffer holds the beat. A
256:1 lookup of the data tag in front of the enables took about twenty gates
at SS and missed setup by 20 ps (run record "Threshold swaps applied without
rerouting, and the recorded sign-off"). The write reaches the macros at the
same edge as before, so the latency does not change.

The ID and link words hold two tags each, so a read of one tag and a masked
write of its partner at the same edge happen in normal traffic (allocating
tag 6 while dispatching tag 7 touches ID word 3). At such an edge the macro
returns the stored value of every bit that is not written, and the written
bits are undefined. The design uses only the half it reads for, which is
never the half being written. Our simulation model of the macro (the
platform's has the wrong ports) returns the written bits inverted, so a design
that used them would fail the testbench. Where an append goes in the cycle
of its stream's dispatch is given in "Single-cycle dispatch".

The platform gives only a typical view of the macro, so sign-off derates it
by 10%. Its Liberty charges 1.345 pJ on every rising and every falling edge of
each clock pin. Ungated, that is 2 pins x 2 edges x 1.345 pJ x 1.0625 GHz, or
5.7 mW per macro and 114 mW for all 20. The wrapper therefore gates each
port's clock with that port's enable. A line write or read touches one bank
in each column, so at most half of the data and parity ports are clocked in
any cycle, even at full rate. With gating the macros draw at most about 63 mW
at full rate (51 mW for the data and parity macros, 11 mW for ID and link)
and almost nothing when idle. The gate's enable is timed like the macro's
address, so for the link macro's read port it is part of the dispatch loop.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Clocks
   * - ``fclk``
     - mesh PLL, pin at the centre of the south edge
     - 941 ps (func), 5 ns (shift)
     - everything behind the FIFOs, AHB-Lite, both ports of every macro, and
       every scan flop in shift
   * - ``rxclk0`` to ``rxclk3``
     - forwarded by the controller, pins on the north edge
     - 1.0 ns
     - the lane's capture register, FIFO storage and write pointer

The lane clocks are asynchronous to fclk and to each other. A lane clock can
stop only after one more rising edge past the lane's last share, because a
captured share is written into the FIFO at the lane's next edge. The modes
are ``func`` and ``shift``.

Resets
~~~~~~

``rst_n`` resets the fabric side and ``rx_rst_n`` the receive side. Both pins
are asynchronous. Flops other than the reset synchronisers reset
synchronously, because ASAP7's scan flops have no asynchronous reset, and data
flops are not reset at all.

In the fclk domain, the reset synchroniser asserts at once and releases after
two edges, and its output passes through two more plain fclk flops before it
reaches any synchronous reset. This makes the assertion synchronous as well.
Without those flops, an asynchronous assertion arriving close to an edge could
leave flops that drive the running mesh (``rsp_valid``, ``alloc_ready``)
metastable. The fabric logic enters reset at the third fclk edge after
``rst_n`` falls and leaves it at the fifth edge after it rises.

Each lane's reset synchroniser takes both pins. Its output is low at once, even
with the lane clock stopped, and goes high at the second lane clock edge after
both pins are high. Like the fabric reset, it passes through two plain flops
on the lane clock before it reaches the lane's synchronous resets, so that the
write pointer never sees a reset edge that is asynchronous to its clock. The
lane enters reset at the third lane edge after a pin falls, leaves it at the
fifth after both are high, and takes beats from the fifth edge on. The
synchroniser's own output, together with the delayed one, crosses into fclk
and holds the lane's read side in reset from the moment a pin falls until the
write pointer has been reset and released, so the read side can never follow
a write pointer that was not reset, even with the lane clock stopped.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - ``rst_n``
     - frees every tag, empties the streams and the unordered set, sets the
       credits to 16 and ignores ``rsp_credit`` until ``ENABLE`` first becomes 1,
       clears ``CTRL``, the counters and the overrun flags, and holds every
       lane in reset. ``alloc_ready`` stays low until software sets
       ``ENABLE``.
   * - ``rx_rst_n``
     - empties the lanes, their FIFOs and the decoder's alignment, clears
       ``ENABLE`` and marks every incomplete tag lost. Tags, counters and
       credits are otherwise kept.

While its logic is in reset no port takes a transfer. ``alloc_ready`` and
``rsp_valid`` are low and beats at the lane pins are discarded. The AHB-Lite
slave registers every address phase even then, and holds ``ahb_hreadyout``
low in the data phase until the reset has ended, so an access in the first
cycle after ``rst_n`` rises completes normally. The exact edges are in the
Jaslo-RRU interface, sections "Fabric reset" and "Receive reset".

Scan
~~~~

In shift mode ``test_mode`` and ``scan_en`` are 1, the clock mux at each lane
clock pin selects fclk, and every clock gate is open, so every scan flop
shifts from the fclk pin at up to 200 MHz. Synthesis maps flops to DFFHQN,
which are then swapped for SDFH scan flops. SDFH has only an inverting output,
so a chain inverts its data after an odd number of flops. The reset
synchroniser flops keep their asynchronous reset and are not scanned.

There are 20 chains, stitched within each clock domain by clock gate and
then by location, so that a chain passes from one gate's flops to the next
gate's only once. A chain never mixes a lane tree with the fclk tree, so no
lockup latch is needed.
Synchroniser stages are stitched in order, and no chain ends on a first stage.
Only shift is signed off as a test mode. Capture runs from fclk with
``test_mode`` high and has no timing sign-off of its own.

The tester drives every input in shift, the scan inputs as well as the
functional pins, between 1 ns and 4 ns after the fclk edge at the pin, and
samples every output 1 ns after the edge, so an output must settle within
1 ns of the edge that launches it. Sign-off times the shift mode against this
window, counted from the fclk pin. The clock's insertion is therefore part of
every output path. At SS the registers are clocked about 324 ps after the pin
edge in shift, which leaves an output about 650 ps for clock-to-output and
wire.

.. list-table:: Scan chains, measured in run "Release 1.1: the counter write ECO signed off"
   :header-rows: 1

   * - Chains
     - Domain
     - Flops a chain (estimate)
     - Measured, release 1.1
   * - 0 and 1
     - lane 0
     - 722
     - 723
   * - 2 and 3
     - lane 1
     - 722
     - 723
   * - 4 and 5
     - lane 2
     - 722
     - 723
   * - 6 and 7
     - lane 3
     - 722
     - 723
   * - 8 to 19
     - fclk
     - about 690
     - 522, and 666 in chain 9

A lane holds 160 capture flops, 1,280 storage flops and a 4-bit write pointer,
which makes 1,444, or 722 a chain. The fclk figure assumes about 14,000 flops
in all. The chains of each domain are balanced to within one flop.

Timing budgets
--------------

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, in both modes,
with 5% derates on cells and nets and 10% on the macros. Uncertainty is 28 ps
for setup on fclk, 30 ps on the lane clocks and 8 ps for hold.

Lane capture
~~~~~~~~~~~~

A lane's data is valid at the pins from 180 ps before to 180 ps after its
clock edge, including the controller's pin skew. Against the clock pin this is
an input delay of 820 ps maximum and 180 ps minimum. Let L be the clock path
from the pin through the clock mux to a capture flop, and D the data path from
the pin to that flop. Then, before derates,

* setup slack = 180 + L - D - tsu - 30 ps,
* hold slack = 180 + D - L - th - 8 ps.

The two add up to 322 - tsu - th ps whatever L and D are, so only L - D
decides how the window is shared. Hold is worst at SS, where L is longest. The
SDFHx1 Liberty at SS gives a D-pin hold time of up to about 27 ps and a setup
time of 20 to 60 ps. With the hold derates (clock 5% late, data 5% early), D
of 30 ps and th of 27 ps, hold is met only while 1.05 L stays below 173.5 ps,
that is L below 165 ps. So L at SS stays near 150 ps, far inside the 350 ps
insertion limit.

.. list-table::
   :header-rows: 1

   * - At SS, L = 150 ps
     - Setup slack (tsu 40 ps)
     - Hold slack (th 27 ps)
   * - D = 30 ps
     - 221 ps
     - 16 ps
   * - D = 60 ps
     - 190 ps
     - 45 ps

The capture flops therefore sit in a band right under their pins, the lane
tree is short, and the capture flops hang on its first level. A buffer added
on D moves slack from setup to hold one for one, so the first remedy for a
hold miss is a shorter lane tree rather than a longer data path. At FF both
L and D shrink, and hold improves.

Port budgets
~~~~~~~~~~~~

Every fclk port is registered right at its pins. Sign-off counts a port budget
from the mean clock arrival at the registers, so what is left is for
clock-to-output or setup, the port buffer and the wire.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - External delay
     - Left for the block (941 - delay - 28)
   * - ``rsp_valid``, ``rsp_line``, ``rsp_cmp``
     - out
     - 380 ps
     - 533 ps
   * - ``rsp_credit``
     - in
     - 380 ps
     - 533 ps
   * - ``alloc_valid``, ``alloc_data``
     - in
     - 400 ps
     - 513 ps
   * - ``alloc_ready``
     - out
     - 400 ps
     - 513 ps
   * - ``ahb_*``
     - in and out
     - 520 ps
     - 393 ps

Minimum input and output delays are 0. ``alloc_ready`` and ``rsp_credit``
follow the budgets of the interface they belong to. The registers on port
paths must be clocked near the tree's mean arrival, which sign-off checks as
port skew.

Crossings
~~~~~~~~~

Each lane's 4-bit Gray write pointer and the FIFO words read into fclk are
bounded by ``set_max_delay -ignore_clock_latency`` of 900 ps, with
``set_false_path -hold``, and so are the asynchronous reset pins. The bound is
below one rxclk period, so a synchroniser sees at most one pointer change in
flight, and the FIFO depth above rests on it. The pointer flops and their first
synchroniser flops are placed within 30 um of each other. A FIFO word is
written no later than its pointer change, and the read side takes it at least
two fclk edges after the first synchroniser flop has seen that change, so the
same bound covers it. Every crossing has a written reason in the SDC.

Clock trees and Vt mix
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Aim
   * - fclk insertion, skew
     - 350 ps, 80 ps
     - 250 ps, 50 ps
   * - lane insertion to the capture flops, skew over them
     - 350 ps, 80 ps
     - 150 ps at SS, 30 ps
   * - Gray pointer, launch to first synchroniser flop
     - 900 ps
     - placed within 30 um
   * - SLVT share
     - 28% of cells
     - LVT first, SLVT only by repair

fclk gets a trunk from the south pin, two buffers long, with double spacing
and, on M2 and M3, double width, and the tree is built below it. The kit
allows no width on M4 to M7 that is an even multiple of the layer's minimum,
so the trunk's wires there have the minimum width. Every clock gate (the per-port
macro gates, the lane entry gates and the gate that passes fclk to the lane
muxes in shift) is held off the tree while it is built and then hung on the
tap that brings its branch nearest the mean arrival of the registers. The
fclk skew limit of 80 ps holds over every sink of the tree, the 40 macro
clock pins as well as the registers. The base flow hangs a macro port up to
40 ps early or late, whichever shares out its own setup and hold slack best,
without regard to the spread of the registers, and nothing holds the
arrival afterwards. The base and release 1.1 therefore miss the limit, and
the macro clock ECO of release 1.2 moves the macro clock pins into it
(section "Macro clock ECO"). Each lane gets a short tree of its own behind its clock mux, with
the capture flops on it and the entry gates of its FIFO storage, whose flops
are therefore clocked about 40 ps after the capture flops. The SLVT share
counts SLVT standard cells against all standard cells in the routed
database, with taps, fillers and decaps left out.

Repair and ECO
~~~~~~~~~~~~~~

Repair in placement, after the tree and after global route works to 80% of
the slew and load limits, because the extracted wires load the drivers more
than the flow's estimate. The last violations are left to two stages on the
routed database, both timed on parasitics extracted by sign-off's rules.

Before the routed database every repair works on estimated parasitics. With
the platform's layer values the global-route estimate read the worst setup
slack at SS as -6.9 ps on a routed netlist that extraction read at -35.1 ps,
so each repair stopped about 28 ps short. The estimate now takes layer and
wire values fitted to the extraction of a routed build (``flow/layer_rc.tcl``,
written by ``scripts/fit_layer_rc.tcl``), which read the same netlist at
-30.2 ps (run record "Parasitic estimates fitted to extraction"). On that
netlist the fitted global-route estimate read the 824 endpoints within 50 ps
of failing 7.5 ps better than extraction on average, with a standard
deviation of 10.0 ps and at most 23.7 ps. So setup repair at placement,
after the tree and at global route stops 25 ps past zero, and a path
repaired to that margin meets setup once extracted. The fitted placement
estimate is centred on extraction (mean -1.0 ps, standard deviation
17.5 ps, at most 26.7 ps better), and the same margin covers it nearly as
well. Detailed routing starts only when global route meets the margin with
no overflow. The drop analysis of the final stage keeps the platform's layer
values.

The ECO stage (``make eco``) repairs slew, setup (15 ps past zero) and hold
(10 ps past zero) with the flow's cell exclusions and with every unchanged
cell locked. It then removes the wires of the nets that the repair touched
and routes only those again, while every other wire stays and every net
keeps its global route as a guide, so that the router can still move a kept
wire where a marker needs it. The flow's router cuts some wires on a flop
pin of the same net, and such a cut stops a later incremental route on that
pin (DRT-1231), so the stage joins the two pieces of each cut before it
routes.

The router reads a wire end that carries an extension as a variable end, and
its writer drops the end point of a segment whose end is variable and whose
begin is not, because it tests the begin's style for the end
(``io::Writer::updateDbConn``). The segment then becomes a single point and
its net is open, while the router's own connectivity check, which reads its
memory, passes. Once the router has redrawn one end of a piece that kept its
other end, the piece is such a segment. Here only the trunk's root net carries
extended ends, at half the trunk rule's width on M3 and, after the mends, at
the rule's former width on M4 and M5. Before every detailed route the stage
therefore writes each end with an extension as a plain end
(``flow/eco_wires.tcl``). Where the extension is half the path's width the
metal stays as it was. The six M4 and M5 ends of the trunk's root net then
end 12 nm instead of 24 nm past their via centres, inside the via pads.
After every route a path of a single point stops the stage. On the release database the stage routed 843 nets again, and 56,232
of the 56,888 wires of the input kept their metal (run record "ECO that
routes only the nets it touches"). Release 1.0 was built with the earlier
stage, which removed every signal wire and routed all nets again. The
extraction runs in a session
of its own, because it reorders the wires in memory and drops the router's
patch shapes, which then break the minimum-area rules.

The swap stage (``make swap``) reads the rerouted database and its SPEF and
lets the repair change LVT cells on the remaining setup paths to their SLVT
twins, with every other move of the repair switched off. Twins share their
outline, pins and routing shapes, so the wires stay as routed, and the stage
stops with an error on any change that is not such a swap. The repair needs
the incremental global router, whose end drops the detailed wires of every
net that a swap touches (1,218 open nets in the first try), so that session
only writes the list of swaps. A second session applies the list to the
untouched rerouted database, reads the SPEF again, and undoes each swap that
leaves a pin's hold slack below 10 ps and below its slack before the swap,
because an SLVT cell is faster at FF as well.

The stage then mends two places where the routed database breaks the kit's
design rule manual, which is stricter there than the technology LEF that the
router follows (``flow/kit_rules.tcl``). The trunk's rule gives double width,
which the manual does not allow on M4 to M7 (M4.W.3 to M7.W.3), so the rule's
widths on those layers are set to the minimum and the wires keep their centre
lines. Each supply stack from M2 to M5 has an M2 to M3 via of three cuts, and
the power grid squares its M3 pad with the M3 to M4 via's pad by an M3 fill.
Both reach 5 nm past the upper pad, 21 nm from a wire on the next M3 track,
where the end of a pad 34 nm tall needs 25 nm to a wire's side (M3.S.2). The
stage gives that via two cuts, so that its pad lies inside the upper one, and
removes the fill. Neither mend moves a cell or a signal wire. The database
after the mends is the one that is signed off and handed off.

A route after the mends sees the narrower pads, and the router keeps only
the LEF's 18 nm from them. In the counter write ECO's routes it put wires on
the track beside a pad, 20 nm from its end (374 markers of M3.S.2, run
record "ECO routes on the mended base: the trunk's root net and the M3 pad
ends"). Each
route of an ECO therefore runs with an M3 obstruction 7 nm wide beyond each
short end of every supply via's M3 pad, which the router keeps 18 nm from,
and the obstructions are removed once the route is written
(``flow/pad_keepout.tcl``). A base wire that lies within 25 nm of a pad end
is then routed again as well. The base's own routes ran before the mends,
with the 90 nm fills in place, and keep 26 nm.

Floorplan
---------

The standard cells need about 8,500 um2 (estimate) and the 20 macros 5,618 um2
(8.36 x 33.6 um each). Utilisation counts cells and macros against the core,
as the placement report does, so at 50% the core is about 28,200 um2. As a
3:1 rectangle with the long edge north, that is 291 x 97 um, and we use
290 x 97 um. The first synthesis fixes the real figure.

At RTL freeze the netlist held 7,172 um2 of cells and 5,618 um2 of macros.
At 50% that gave a core of 277.02 x 92.34 um (342 rows of 0.27 um) and, with
margins of 3.24 um on the short edges and 1.08 um on the long ones, a die of
283.5 x 94.5 um, or 26,791 um2. The outline is frozen there. The floorplan
script takes the die as given rather than sizing it from the netlist, so
later netlists move neither the macros nor the regions nor the pins. It
reports the starting utilisation of each netlist and stops above 60%.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Contents, in order (north edge west to east, west edge north to south)
   * - north
     - 1,262
     - lanes 0 to 3 (161 each, data in ascending bit order with the lane
       clock between bits 79 and 80), then ``rsp_valid`` and ``rsp_cmp``,
       then ``rsp_line`` in ascending byte order with each byte followed by
       its parity bit, then ``rsp_credit``
   * - west
     - 180
     - allocation (50), AHB-Lite (86), resets (2), scan (42)
   * - south
     - 1
     - ``fclk`` at the centre

Spread evenly over 290 um, the north pins stand 0.23 um apart. They alternate
between M5 and M7, so on each layer a pin comes every 0.46 um, which is 9.6
M5 tracks (0.048 um) or 7.2 M7 tracks (0.064 um). The edge is therefore not
short of pin room. Each lane takes about 37 um of the edge (x from 0 to
148 um in all) and the response bus about 142 um (148 to 290 um). The west
pins need about 0.54 um each.

Macro row
~~~~~~~~~

The macros stand upright in one row along the south edge. Their pins are all
on one long side (M4), so the two banks of a column are mirrored to face each
other across a shared pin channel. From west to east the row holds columns 0
to 7, then the parity pair, then the ID and link pair at the east end under
the order engine. Each column then lies between the lane that writes it (lane
c/2, rounded down) and the response bytes that read it. The macros alone take
167 um of the edge, and the channels add to that. The macro inputs need 50 ps of hold at
every corner (55 ps derated), so the paths into them get hold buffers, and
the channels and the band above the row must leave room for them.

Regions
~~~~~~~

Placement regions keep each lane's capture flops in a band under its pins,
with the lane's FIFO storage below. The 160 capture flops of a lane take
58 um2, which under 37 um of pins is a band of about 6 rows at full density.
The decoder and the AHB-Lite slave sit in the west half below the lanes. The
tag table and the order engine sit together in the east half above the ID
and link macros, and the response register runs along the north edge under
its pins. The allocation port is registered at the west pins and piped east.
Beats go down into the macros on the west side and lines come back up on the
east side, so the two buses cross only in the middle band.

Above the macro row each half of the die has about 9,200 um2 (145 x 63.4 um).

.. list-table::
   :header-rows: 1

   * - Half
     - Contents
     - Cells (estimate)
     - Utilisation
   * - west
     - lanes, decoder, AHB-Lite, allocation registers
     - 4,800 um2
     - 52%
   * - east
     - tag table, order engine, response register, buffer and metadata
       logic
     - 3,700 um2
     - 40%

With the tag table in the west half, as first drawn, the west would have
held about 7,000 um2 (76%) and the east 1,500 um2 (16%). Moving it east also
shortens the path from the link macro to the ready bits. The floorplan script
sizes each region for 55% of the cells placed in it and reports the
utilisation of each. The floorplan check fails if any region is above 75% at
the first placement, which leaves room for the clock trees and repair.

The regions are fences during global placement only. The legaliser places a
fence's members in one pass and, as soon as one member finds no site within
reach, drops the whole group and packs it against the fence edges, which
doubled the wirelength of the first detailed placement. So the fences are
released once global placement and repair are done, and legalisation starts
from the global placement. Members then stay within about a micron of their
box, which the floorplan check allows up to 2 um. The decoder's update tags
are members of the core region, because each of them drives a 256-way decode
in the tag table.

Signals route on M1 to M7. M8 and M9 carry only power.

Power and grid
--------------

Every figure here is an estimate until the first routed run gives a power
figure on the workload.

.. list-table::
   :header-rows: 1

   * - Part
     - Ungated macro clocks
     - Gated, full rate
   * - macro clock pins (Liberty)
     - 114 mW
     - 63 mW
   * - sign-off addition, 2 mW a macro
     - 40 mW
     - 40 mW
   * - logic and clock trees
     - 30 to 40 mW
     - 30 to 40 mW
   * - total
     - 184 to 194 mW
     - 133 to 143 mW

A second estimate came from ``report_power`` on a placed database of the
16-stream netlist at the typical corner (0.7 V, 25 C), with placement
parasitics and no clock tree. No workload activity was at hand, so the inputs
toggle 0.2 times per fclk cycle and the lane data 0.47 times, the line macros
are clocked in half the cycles and the ID and link macros in every cycle.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - register files, Liberty
     - 65
   * - sign-off addition, 2 mW a macro
     - 40
   * - registers
     - 28
   * - combinational logic
     - 57
   * - clock tree, not yet built
     - about 10
   * - total
     - about 200

The logic takes about twice the first estimate. About 200 mW in 0.027 mm2 is
7 W/mm2, a high density for ASAP7's thin M9. At the 0.7 V of the typical
corner the static drop limit of 3% is 21 mV on each rail, with about 0.29 A
flowing in each.

The block has no pads. The chip's bumps stand above it on sites 21 um apart
in x and 42 um in y, centred on the die, and the rails alternate along each
row and from row to row. The 283.5 x 94.5 um die holds 13 columns and 2 rows,
13 bumps of each rail. A rail's nearest bumps are 42 um apart along a row and
47 um across rows, and no point of the die is more than 46 um from a bump of
either rail (at the corners). Each bump is modelled by its 12 um pad, which feeds every M9 strap of
its rail beneath it, with a feed point every 0.8 um over each overlap.
``scripts/bumps.tcl`` writes these points for sign-off from the placed
database and stops if a pad misses its rail or a rail's bumps are more than
50 um apart.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
   * - M1, M2
     - rails
     - 0.018
     -
     - 0.54
   * - M5
     - vertical
     - 0.12
     - 0.072
     - a tenth of the macro pair pitch (2.874)
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 0.544
     - 10.8
   * - M8
     - horizontal
     - 2.0
     - 1.0
     - 7.0
   * - M9
     - vertical
     - 2.0
     - 1.0
     - 7.0

M8 and M9 carry only power, so their straps are as wide as the deck allows. A
pair repeats every 7 um, so every third M9 pair lies under a bump column and
every sixth M8 pair under a bump row. M7 is centred on the core, so the link
macro at the east end has M7 above it. The rows between macros are only 3.5
to 4.5 um long, and a strap that lands on a row end loses its vias there. At
a fixed 5.4 um M5 pitch one channel had no VDD strap at all, so the pitch
follows the macro row and its offset is chosen so that no channel rail is
more than 1.44 um from a strap of each rail. The floorplan stage checks that
both supplies reach every row and macro pin.

OpenROAD's static analysis of the placed 16-stream database (288.4 x 96.1 um,
with 14 x 3 bump sites) with these bump points, M8 and M9 given the extraction rules' resistance, and the power above
gave a worst drop of 1.9% on VDD and 2.0% on VSS, against 5.5% and 7.1% with
the first grid (M8 and M9 straps of 1.6 um at 21.6 um). These are estimates
until sign-off's own drop analysis runs on the routed database with the
workload's activity.

Verification
------------

A transaction-level reference model in SystemVerilog (``rru_ref_model``)
follows the Jaslo-RRU interface. The self-checking testbench (``rru_tb``) is
written from the interface alone, independently of the RTL, and compares
every response and every register read with the model. Each run is selected
with ``+test=NAME`` and ends with ``BENCH PASS`` only if every check passed.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does and checks
   * - ordered
     - ordered traffic in several streams, chunks in any order and spread
       over beats, every ``rsp_cmp`` field against the model
   * - unordered
     - unordered tags mixed with busy streams under sustained traffic, every
       complete unordered tag sent within 256 x (``STREAMS`` + 1) responses
   * - errors
     - every counter and status (parity, poison, share parity, sequence
       mismatch, repeated chunk, unexpected NDR, free and lost tags), flush
       in mid-traffic with ``ENABLE`` cleared
   * - lanes
     - full lane rate with the lane phases spread over one rxclk and the fclk
       phase sliding, no overrun and ``FIFO_PEAK`` at most 6
   * - fabric_reset
     - ``rst_n`` in mid-traffic with beats still arriving for old tags, none
       completes a new allocation, an access in the first cycle after the
       reset ends, allocations taken on every cycle into the reset with no
       response and no refused allocation after it
   * - rx_reset
     - ``rx_rst_n`` in mid-traffic, lost tags, ``ENABLE`` cleared, a beat at
       the fifth lane edge after release
   * - clock_stop
     - a lane clock stopped during its reset and restarted after release, no
       stale share popped
   * - credits
     - credit starvation, a credit in the cycle of a send, a fabric reset
       with credits owed, the count never above 16
   * - latency
     - head-of-stream lines with lane skew, prints ``FIGURE
       head_latency_cycles`` (at most 16)
   * - workload
     - full-rate beats on all lanes, then a backlog drain, prints ``FIGURE
       lines_per_kcycle`` (goal 1,000), activity for power
   * - collisions
     - same-word cases in the ID and link macros, a prefetch meeting an
       append, an append in its stream's dispatch cycle, a beat meeting a
       flush, an allocation just before ``rsp_valid``
   * - registers
     - every register, ERROR responses, counter saturation and clearing, a
       ``CTRL`` write in the cycle of a flush

The pins bring at most one line per rxclk, which is 0.941 lines per fclk
cycle, so the dispatch rate is measured on a backlog. The workload run first
sends full-line beats on all lanes at the full lane rate, to give the activity
for power and to show that no beat is dropped. It then withholds credits
until 256 complete lines wait in several streams and in the unordered set,
one stream holding 64 of them, and releases them with the mesh's 8-cycle
credit latency. ``lines_per_kcycle`` is the number of lines sent in the drain
times 1,000, divided by the fclk cycles from its first response to its last,
both counted. ``head_latency_cycles`` is the most fclk cycles from the
``rxclk`` edge at which the last chunk of a head-of-stream read reaches the
pins to the first edge with ``rsp_valid`` high.

The ordering rules are model-checked in Murphi before the order engine's RTL
is written. The message model covers allocation, chunks, NDRs, dispatch and
credits, and any message that a tag's state does not expect is an error. The
cycle model covers the order engine with its tag table, three slots per
stream, the link read ahead and its registered lookup, the append compares,
the same-word collisions and the retire of lost tags. Both check ownership,
data, order and deadlock. The message model runs at the smallest size at
which requests collide. The cycle model runs at two sizes, because no single
size both reaches the link read path and finishes in five minutes: five
tags in one ordered stream, and three tags in two streams with unordered
traffic. ``make model`` runs them outside CI. What they found, what the
models leave out and what had to be decided are in Jaslo-RRU protocol models,
which also names the run that holds each counterexample.

The sign-off testbench build evaluates no concurrent assertion, so the
project also builds the same testbench with Verilator's ``--assert`` and runs
all twelve runs (``make assertions``, in CI). A run passes only with its pass
line and no fired assertion. The RTL's own invariants are
``a_dispatch_complete``, ``a_one_pending``, ``a_credits_bound`` and the two in
the tag table, ``a_allocate_free_apart`` and ``a_free_complete``. Each case of
``make assertions-case`` patches one RTL file and names what must catch it.
A copy whose credit count can pass its reset value must fire
``a_credits_bound``, and a copy whose allocation register keeps its valid
bit through a fabric reset must fail the fabric_reset run.

Sign-off is ``signoff run signoff/rru.toml``. It runs the testbench on the RTL
and on the synthesised and final netlists, coverage and mutants,
equivalence, the clock-domain crossings, setup and hold in both modes at the
slow and fast corners with extracted parasitics, port budgets and skew at the
port registers, slew, capacitance and fanout, placement, routing, the power
grid, power and static IR drop, and DRC and LVS. CI runs the testbench and
mutants, the flow through placement, ``signoff run --early`` on the placed
database, and the floorplan check. From the RTL freeze on, CI also runs the
coverage check. The same testbench, coverage, mutant and assertion checks run
in CI on the counter write ECO's patched copy (``make eco-mutants``, ``make
eco-assertions``). A patched copy whose counter drops the events of a write's
cycle when the write stops it at zero must fail the registers run (``make
eco-assertions-case``).

Our own scripts cover what the command does not measure. Each fails when it
cannot run or cannot read its input.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
   * - scan shift simulation
     - shifts a pattern through every chain of the final netlist in shift
       mode, and each chain's length and inversion against the chain table
   * - four-state reset simulation
     - a short Icarus run of the netlist in which no control output
       (``alloc_ready``, ``rsp_valid``, ``ahb_hreadyout``, ``ahb_hresp``) is
       unknown after reset
   * - per-lane table
     - from the routed database, each lane's insertion and skew over its
       capture flops and worst setup and hold slack at SS and FF
   * - Gray pointer bound
     - the longest path from each write pointer flop to its first
       synchroniser flop, at most 900 ps
   * - SLVT share
     - at most 28% of standard cells
   * - region utilisation
     - each placement region at most 75% at the first placement
   * - floorplan check
     - utilisation, keep-outs, pin sides, macro orientation, scan chains and
       routing layers of the placed design against this specification

Counter write ECO
-----------------

Release 1.1 changes what a write does to an error counter (Jaslo-RRU
interface, Register map). Release 1.0 cleared a counter on any write and lost
the events of that cycle, so software that read a counter and then cleared it
lost every event in between. A write now subtracts its data from the count,
stopping at 0, and the events of its cycle are added afterwards. The change is
an ECO on the released database. The frozen RTL and scripts stay as they are,
so ``make signoff`` still rebuilds the release 1.0 database, and the RTL and
testbench changes are patches in ``eco/counters`` that ``make`` applies to a
copy.

Write path
~~~~~~~~~~

``HWDATA`` arrives 520 ps into the first data-phase cycle, which leaves
about 390 ps at SS for an input buffer, the select of the counter, a 16-bit
subtraction, the floor at 0, the events and the ceiling at 0xFFFF. Every
data phase lasts at least two cycles and the address phase registers stay
put until it ends, so in the first data-phase cycle each counter registers
its own subtrahend (``subtrahend``), bits 15:0 of ``HWDATA`` for the
addressed counter and zero for the others. The counter is updated at the
edge that ends the data phase. In that cycle each counter forms count -
subtrahend + events in one adder, after a carry-save step, and a separate
compare gives the floor, so that one arithmetic delay stands between the
flops. The ECO adds the 144 subtrahend flops. They are scan flops on the
``fclk`` tree, and join the chain of the nearest counter register.

Three structures were placed and judged on the placement estimate at SS
before the ECO was routed. The shared subtractor of the first, behind a
select by the registered address, read -328.7 ps in a copy of the clock-tree
database, without repair. The second registered the write data and a one-hot
select, and gave each counter its own adder. In a copy of the final stage's
routed database it read -459.2 ps as placed and -27.8 ps after two rounds of
repair limited to its own cells, because the registered write data fanned out to all nine counters
through about 110 ps of buffers before the compare. The third, above,
registers the subtrahend at each counter, and read -135.6 ps as placed and
+25.8 ps after the same repair, on the released database itself (run record
"Counter write ECO on the released database").

Method
~~~~~~

The patched copy of the RTL is synthesised with the release's settings.
Synthesis does not keep the structure of unchanged logic from one run to the
next, so the ECO takes the whole fan-in cones of the registers that the patch
changes, back to register outputs and ports, and matches them to the routed
database by register name only. The changed registers are the nine counters
(144 flops) and the 144 new subtrahend flops (``eco/counters/registers.txt``). The edit
(``eco/counters/edit.tcl``) disconnects the old cones, removes every gate
whose outputs then drive nothing, adds the new cones with an input buffer on
each ``HWDATA`` bit that release 1.0 did not read, and places each new cell at
the mean of its connections. A new cell whose bin of 5.4 um would then go
above 60% of its row area moves to the nearest bin with room, and the new
cells are legalised with every other cell locked. The edit then repairs setup
of the new cones to the flow's 25 ps estimate margin, with every cell that
the ECO does not add marked as not to be touched, and legalises again. Hold
is left to the timing ECO. Every net whose pins changed loses its wire, and
so does every released signal net with a wire in a bin that took new cells,
so that the router plans that area as a whole. Clock wires stay. The timing ECO
of the release (``flow/eco.tcl``) then repairs and routes only the nets
without a wire, with its margins set to zero so that it acts only where the
patch breaks a limit. Its view times the ECO's new nets without wire, which
is why the setup repair of the new cones happens in the edit. A second round
of the timing ECO then runs on the routed ECO with every net extracted
(``eco/counters/guides.tcl`` gives every net a fresh global route first and
holds the counters' output nets, on which the resizer stopped with
``RSZ-0074``), repairs setup to a 10 ps margin and routes the nets that it
changes. The release's threshold swaps follow on that database, then the
final report and the GDS, as in the release flow.

Measured on the signed-off ECO database (run record "Release 1.1: the
counter write ECO signed off"): 2,759 cells added, 489 removed, none moved,
5,274 nets rerouted, setup +5.6 ps at SS and hold +1.2 ps at FF, against
+15.3 ps and +8.0 ps on the released database. The counters' worst setup
path is the carry of one counter's adder, from ``counter[17]`` to
``counter[30]``, through 17 new cells.

ECO targets
~~~~~~~~~~~

The bounds below were derived before the ECO ran on the released database,
from the patched synthesis (``eco/counters/cone.py``) and, for the removed
wires, from the edit on the final stage's database. The bound on rerouted
nets was 4,240 until the edit began to remove released wires around the new
cells (run record "Counter write ECO: spread cones and a regional route"). The cones of the 288 changed registers hold 2,447 cells and 2,447
internal nets, with 324 leaf nets. Synthesis also gives 521 gates that only
the old cones read.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - cells added
     - 2,606 to 2,851
     - 2,447 cone cells, 144 flops and 15 input buffers must all be added.
       Repair of the new cones may add up to 10% of the cone.
   * - cells removed
     - 260 to 651
     - 521 in synthesis. Repair has resized and buffered the old cones in
       the routed database, so half to 1.25 times that.
   * - cells moved
     - 0
     - every cell that the ECO does not add is locked
   * - nets rerouted
     - 6,520 at most
     - 2,606 new nets, the 324 leaf nets and about as many nets that fed the
       removed gates, and the clock, scan enable and chain nets of the new
       flops, about 3,260 in all. The released signal wires in the bins of
       the new cells, which the edit removes, add about 1,750 (1,753 when
       the edit ran on the final stage's database of the same checkout,
       before the ECO ran on the released database). Kept wires that the
       router changes add 30%, as in the release's timing ECO (226 for 843
       rerouted nets).

Macro clock ECO
---------------

The fclk tree clocks the 6,410 register clock pins and the 40 macro clock
pins, and its skew limit of 80 ps holds over all of them. The base flow hangs
each macro port's clock gate at an offset of up to 40 ps from the register
mean, chosen for that port's own slack, and after repair and routing the
macro clock pins of release 1.1 lie at 216.2 to 328.7 ps at SS, against
registers at 257.9 to 308.1 ps. The macro clock ECO (``eco/clocks``) moves
the macro clock pins into a window on release 1.1's database, and leaves the
register clock pins, the RTL and every other cell as they are.

The window is 70 ps wide, which leaves 10 ps of the limit to the route of the
changed nets, and must hold every register at SS and at FF. Its start at SS
is chosen so that the macro port that is worst off, once every pin is
shifted into the window, keeps the most slack. A port clocked d ps later
gains d of setup into its inputs and loses d of setup out of its outputs and
of hold into its inputs, as in the base flow's gate placement. At FF the
start is the one that asks the least shift.

A pin that is early gets BUFx2 delay buffers between its port's clock gate
and the macro's own buffer, one a round, until it is inside. A pin that is
late has its clock gate hung on an earlier net of the tree, within 60 um of
the gate and with at most six macro gates on one net, either straight or
through a BUFx2 of its own beside the gate. Of the ways that reach the window
at both corners, the latest is kept, so that the pin moves as little as it
can. Gates hung later load the same nets, so a pin can end late again on its
new net. Its gate then goes back to its own net, without its buffer, and is
hung again. The nets of the tree lie about 40 ps apart, and a gate that is hung
elsewhere takes its enable's setup along with it, so the buffer matters. The
window's choice counts the gate's enable for the late pins. An arrival after
an edit is predicted as the extracted arrival plus the change that the
placement estimate sees, because the edited nets have no extracted wire yet,
and the edit stops if the predicted skew over every sink leaves the window.
The release's timing ECO then repairs to 5 ps of setup and 3 ps of hold and
routes the changed nets. Repair sees those nets and its own buffers without
wire, and in a trial on the base it left only +1.1 ps and +0.2 ps, so the
margins keep room for their route. The slew and load margins stay at zero,
as in the counter write ECO, so that no released output buffer is resized.
The release's threshold swaps, final report and GDS follow.

On release 1.1's database the edit chose a window of 245.1 to 315.1 ps at
SS, gave six early pins 13 delay buffers and hung eight gates on other nets,
four of them through a buffer, and predicted 62.5 ps of skew over every sink
at SS and 49.4 ps at FF. The first timing round mended setup at SS (-9.5 ps
before repair) and all but one of the 99 endpoints under the hold margin
at FF (worst -9.5 ps), and after its route hold at FF read -4.5 ps on scan hops
between the counters' subtrahend registers. The ECO therefore runs the
timing ECO a second time on its routed database with every net extracted,
as the counter write ECO does. That round added 11 hold buffers. On the
final database the skew over every sink is 74.3 ps at SS and 51.1 ps at FF
(run record "Macro clock ECO on release 1.1").

.. list-table:: ECO targets
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - cells removed
     - 0
     - the edit removes nothing, and repair only adds and resizes
   * - cells moved
     - 5 at most
     - every cell that keeps its master is locked while the legaliser runs,
       so only a cell that repair resizes can move. The repair on the edited
       base moved one, and so did the first round on release 1.1, whose
       cell is listed under the ``[frozen]`` exceptions.
   * - fclk skew over every sink, SS and FF
     - 80 ps
     - the specification's limit, held by the project's clock tree check

Status
------

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 18fa3bf, with ``STREAMS`` at 8. It synthesises
to 49,970 cells, on a die of 283.5 x 94.5 um with a core of 277.02 x 92.34 um.
A later RTL change needs a reason from a report, a review finding or a
failing test, and its commit names it. Three such changes followed, each for
a class of setup misses at SS in the run record "Threshold swaps applied
without rerouting, and the recorded sign-off": the line write enables from
registered group decisions (commit 5e4bc99), the third stream slot with the
link read data looked up one cycle later, and the response stage's status
read through the sent tag's nibble decode (both in commit bb969cd). The second was reviewed as the
plan was, and its findings are rows R3-1 to R3-8 of the Jaslo-RRU design
review. From the freeze on, CI also runs the
coverage check, which needs 90% of lines and branches over all testbench
runs. The RTL reaches 100% of both. The check does not count one point in
code that a constant switches off, and the project adds no exclusion of its
own.

Sign-off
~~~~~~~~

Release 1.2, the macro clock ECO on release 1.1's database, gave SIGNOFF
PASS in both modes at every corner, with the release bars, setup +5.8 ps at
SS and hold +2.6 ps at FF, and the shift mode judged against the tester's
window counted from the fclk pin (run record "Release 1.2 signed off in the
shift window from the fclk pin"). Its database was built from the inputs of
commit d344131, on the base before the mends for the kit's rules, and the
metal rules check below has not run on it, so release 1.2 is not signed off
under the project's present checks.

Sign-off's drc check runs the flow's KLayout deck on 58 of the die's 290
windows of 10 um, and that deck misses M1 to M3 gaps at edges of 36 nm or
less and even widths on M4 and M5 pieces longer than the maximum width. The
project's metal rules check (``make check-metal-rules``) reads the whole GDS
for those rules. It found the trunk's double width and the supply stacks' M3
pads on the base, which the swap stage now mends (section "Repair and
ECO"), and the mended base passes it with SIGNOFF PASS (run record "Trunk
width and supply via pads against the kit's rules"). The counter write ECO
rebuilt on the mended base gave SIGNOFF PASS and failed the check with 374
markers of M3.S.2 (run record "ECO routes on the mended base: the trunk's
root net and the M3 pad ends"). With the ECO routes' keep-out at the
supply via pads it passed the check with no marker. Release 1.2 has not been rebuilt on the mended
base.

Measured figures
~~~~~~~~~~~~~~~~

The figures below were measured on the RTL of commit bb969cd at 8 streams,
with the flow of commit 3bc3973, in the run records "Build with the three
RTL fixes and the fitted estimate" (B below) and "Release build from a clean
checkout: make signoff, SIGNOFF PASS" (R), the ``make signoff`` of commit
2072bc7 from an empty build folder, whose database equals that of the
closure build. Every other number in this specification is a
requirement, an estimate, a value read from the kit's Liberty or LEF, or
derived from those. Placement and global-route figures use the flow's
fitted estimate. Figures of paths and power that touch the register files
rest on their typical-only model and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Run
   * - synthesised cells, ``STREAMS``
     - nearest 50,000
     - 48,466 at 8 streams, with the 20 macros
     - R
   * - die, core, utilisation
     - frozen outline, 50% at freeze
     - die 283.5 x 94.5 um, core 277.0 x 92.3 um, 49.8% at the start,
       56.9% placed
     - B
   * - fclk setup at SS, placement, global route, final
     - 25 ps margin before detailed routing
     - +25.6 ps, +25.4 ps, +5.2 ps extracted
     - B
   * - link read loop at SS, final
     - 0 ps or more, no path from read data to a ready flop
     - no such path; lookup register to ready +16.8 ps, read data to the
       read port's clock gate +56.2 ps (+18.9 ps and +59.6 ps on the
       signed-off database)
     - B, R
   * - region utilisation
     - at most 75%
     - 59.7% to 67.1% at the final stage, 61.4% to 67.4% on the signed-off
       database
     - B, R
   * - SLVT share
     - 28%
     - 3.67%
     - R
   * - worst setup and hold slack, func and shift, signed-off database
     - 0 ps or more
     - setup +10.1 ps (func, SS), hold +25.0 ps (SS), +15.5 ps (TT),
       +7.2 ps (FF), shift met in the window counted from the mean register
       clock arrival
     - R
   * - fclk insertion and skew over every sink, SS and FF
     - 350 ps, 80 ps
     - insertion 328.0 ps at SS (a macro clock pin), skew 113.0 ps at SS and
       81.5 ps at FF, so the skew limit is missed. Over the registers alone
       the skew is 49.5 ps and 40.8 ps. Release 1.2's macro clock ECO
       brings it to 74.3 ps and 51.1 ps (run record "Macro clock ECO on
       release 1.1").
     - R (lane table)
   * - lane insertion and skew, capture slack
     - 350 ps, 80 ps, window met
     - 145.2 to 154.4 ps, at most 14.9 ps, setup +221.6 ps and hold
       +25.5 ps at SS
     - R (lane table)
   * - power on the workload, static drop
     - 3% per rail
     - 119.5 mW, VDD 1.26% (8.8 mV), VSS 1.75% (12.2 mV)
     - R
   * - ``lines_per_kcycle``
     - 1,000
     - 1,000
     - testbench run ``workload``
   * - ``head_latency_cycles``
     - 16 or fewer
     - 11
     - testbench run ``latency``
