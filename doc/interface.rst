Jaslo-RRU interface
===================

Jaslo-RRU takes CXL.mem read responses from the root port's controller on four
source-synchronous lanes and hands them to the coherent mesh as whole 64-byte
lines, in allocation order within each stream. The mesh allocates every tag
before the controller can answer for it. Software configures the block and
reads its error counters over AHB-Lite.

This document gives what is seen at the pins and registers. It is written so
that a testbench can check the block from it alone. Timing budgets of the pins
are in the specification, section "Timing budgets".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fclk``
     - in
     - Fabric clock, 941 ps (1.0625 GHz). Clocks the allocation, response
       and AHB-Lite ports. In scan shift it runs at 5 ns and clocks every
       scan flop.
   * - ``rxclk0`` to ``rxclk3``
     - in
     - Forwarded lane clocks, 1.0 ns, asynchronous to ``fclk`` and to each
       other. A lane clock can stop only after one more rising edge past the
       lane's last share, because a captured share is written into the FIFO
       at the lane's next edge.
   * - ``rst_n``
     - in
     - Fabric reset, active low, asynchronous.
   * - ``rx_rst_n``
     - in
     - Receive reset, active low, asynchronous.

Both resets can be asserted at any time, alone or together, with the other
side still running.

Fabric reset
~~~~~~~~~~~~

The fabric logic enters reset at the third rising edge of ``fclk`` after
``rst_n`` falls, and leaves it at the fifth rising edge after ``rst_n`` rises.
Counting from an edge at which a reset pin is sampled low (or high), the block
can take one edge more, because the pin is asynchronous. A testbench must allow
one edge either way.

A fabric reset alone:

- frees every tag, empties every stream and the unordered set,
- sets the credit count to 16 and disarms credit return (see `Credits`_),
- clears ``CTRL`` (``ENABLE`` is 0), the error counters and the overrun flags,
- empties the lane FIFOs and the decoder's alignment, because each lane is
  held in reset by either reset pin.

While the fabric logic is in reset, ``alloc_ready`` and ``rsp_valid`` are
low and beats at the lane pins are discarded. Once the reset has ended,
``alloc_ready`` stays low until software sets ``CTRL.ENABLE``. Software must
set it only when the controller has no response outstanding and the mesh has
returned every response credit from before the reset. Otherwise an old
response could complete a tag that the mesh has allocated again.

Receive reset
~~~~~~~~~~~~~

A lane is in reset while either reset pin is low. It enters reset at the
third rising edge of its own clock after a reset pin falls, and leaves it at
the fifth rising edge after both pins are high. It takes every beat presented
from the fifth such edge on. A beat presented at an earlier edge can be
discarded, so the controller sends none. A lane whose clock is stopped stays in reset until
its clock has run for those edges, however long ago the pins were released.
After each reset the controller runs every lane clock for at least five edges
with both reset pins high, even with nothing to send.

The fabric side sees a lane in reset from the second ``fclk`` edge after a
reset pin falls, even with the lane clock stopped, until the third ``fclk``
edge after the lane left reset. While
any lane is seen in reset:

- the lane's FIFO is empty and the decoder forgets its alignment,
- ``CTRL.ENABLE`` is cleared, so ``alloc_ready`` goes low,
- every allocated tag that is not yet complete is marked lost, and completes
  at once with status lost (see `Lost tags`_).

A beat already popped when a lane is seen in reset is applied before the lost
marking or dropped after it, as for a flush.

Software therefore sets ``ENABLE`` only when ``STATUS`` shows no lane in
reset. A receive reset alone leaves the tag table, the counters and the credits as
they were, apart from the lost tags. The decoder aligns the lanes afresh on
the first beats after the reset.

Allocation port
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``alloc_valid``
     - in
     - An allocation is offered.
   * - ``alloc_data[47:0]``
     - in
     - The allocation, fields below.
   * - ``alloc_ready``
     - out
     - The block takes an allocation. Registered.

An allocation is taken at every rising edge of ``fclk`` at which both
``alloc_valid`` and ``alloc_ready`` are high. ``alloc_ready`` is high exactly
when the fabric logic is out of reset and ``CTRL.ENABLE`` is 1, and follows
``ENABLE`` within two cycles. It does not depend on ``alloc_valid``, on the
tag table or on credits.

.. list-table:: ``alloc_data`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - tag
     - The tag, which is also the reassembly buffer line.
   * - 12:8
     - stream
     - Stream, 0 to STREAMS-1 (8 streams in this build).
   * - 13
     - unordered
     - 1: the response may be dispatched in any order. 0: it is dispatched in
       allocation order within its stream.
   * - 14
     - write
     - 1: a write, which completes on its NDR and carries no data.
       0: a read, which completes when its four chunks have arrived.
   * - 15
     - needs_completion
     - For a read, it also waits for an NDR. Ignored for a write.
   * - 27:16
     - requester_id
     - Returned in ``rsp_cmp``.
   * - 47:28
     - transaction_id
     - Returned in ``rsp_cmp``.

An allocation is refused, counted in ``ALLOC_ERR`` and otherwise ignored when
its tag is still allocated (including a tag that has completed and not yet
been dispatched), or when it is ordered and its stream is STREAMS or more. The
stream of an unordered allocation is returned as given, up to 31.

A tag is free from the cycle in which its response is on ``rsp_valid``, so an
allocation in that cycle or later is taken. Allocating it earlier is refused
and counted, except in the two cycles before ``rsp_valid``, where the outcome
is free.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rx0_data[159:0]`` to ``rx3_data[159:0]``
     - in
     - One beat share per rising edge of the lane's clock.

Lane K is sampled at every rising edge of ``rxclkK``. Its data is valid from
180 ps before to 180 ps after that edge at the pins. A lane carries at most
one beat per clock, and the four lanes carry the four shares of one beat, each
at its own clock and phase. Lanes can be up to one ``rxclk`` period apart.

.. list-table:: Lane word
   :header-rows: 1

   * - Bits
     - Field
   * - 127:0
     - data bytes 16K to 16K+15 of the beat (byte 16K+i in bits 8i+7:8i)
   * - 143:128
     - byte parity, bit 128+i for data byte i of the lane
   * - 159:144
     - header share K

Byte parity is even: the parity bit is the XOR of the eight bits of its byte.

.. list-table:: Header share
   :header-rows: 1

   * - Bits of the share
     - Field
   * - 0
     - share valid: the lane carries a beat at this edge
   * - 4:1
     - sequence number, counting beats modulo 16, the same on all lanes
   * - 5
     - share parity: even parity over the whole 16-bit share
   * - 15:6
     - header payload bits 10K+9 to 10K (payload below)

A lane word whose share valid bit is 0 is an idle cycle and is not stored.

The 40 payload bits of a beat describe at most one data transfer and two
NDRs:

.. list-table:: Header payload
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - data valid
   * - 8:1
     - data tag
   * - 12:9
     - chunk mask: bit K set means that lane K's 16 bytes are chunk K
       (line bytes 16K to 16K+15) of the data tag
   * - 13
     - poison
   * - 14
     - NDR 0 valid
   * - 22:15
     - NDR 0 tag
   * - 26:23
     - NDR 0 opcode
   * - 27
     - NDR 1 valid
   * - 35:28
     - NDR 1 tag
   * - 39:36
     - NDR 1 opcode

NDR opcodes 0 to 3 are completions (Cmp, Cmp-S, Cmp-E and Cmp-M). The block
treats the four alike. Opcodes 4 to 15 are not expected by any tag.

Alignment and beat errors
~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder pops one share from each lane when all four lanes hold one. If
all four sequence numbers agree, the shares form one beat.

After a reset, and after a realignment, the lanes are unaligned. While
unaligned, a lane whose sequence number is behind another lane's (by 1 to 7,
modulo 16) is popped alone and its share is discarded, until the four agree.
The first agreeing beat aligns the lanes and is used. Shares discarded this
way are not counted.

While aligned, a set of shares whose sequence numbers disagree is discarded
whole and counted in ``ALIGN_ERR``. When four such sets in a row show the same
offsets (each lane's sequence number minus lane 0's), the lanes become
unaligned again and realign as above.

A beat in which any share fails its parity is discarded whole and counted in
``HEADER_ERR``. The shares' sequence numbers still count for alignment.

Each lane's FIFO holds 8 shares. At the full lane rate it never holds more
than 6, because the fabric clock is faster than the lane clock. If a lane
writes a ninth share before one is popped, that lane's bit in
``STATUS.OVERRUN`` is set and the lane's data is no longer trusted until the
next reset.

Data and NDRs
~~~~~~~~~~~~~

Within one beat the data transfer is applied first, then NDR 0, then NDR 1,
each seeing the tag state that the previous one left.

.. list-table:: Outcome of a data transfer
   :header-rows: 1

   * - Tag state
     - Outcome
   * - free, lost, or allocated as a write
     - dropped, ``DATA_ERR`` counted
   * - read, and some chunk in the mask has already arrived
     - dropped whole, ``CHUNK_ERR`` counted
   * - read, every chunk in the mask new
     - the chunks are written, and the tag marked as having them

A taken chunk whose bytes fail their byte parity marks the tag with an error
and is counted once per beat in ``PARITY_ERR``. A taken transfer with poison
set marks the tag with an error and is counted in ``POISON``. The data is
written either way.

.. list-table:: Outcome of an NDR
   :header-rows: 1

   * - Tag state
     - Outcome
   * - free or lost
     - dropped, ``NDR_ERR`` counted
   * - allocated, and the opcode is 4 or more, or the tag is a read without
       needs_completion, or its NDR has already arrived
     - dropped, ``NDR_ERR`` counted
   * - allocated, a write or a read with needs_completion, first NDR
     - the tag is marked as having its NDR

Each counter counts events, so two dropped NDRs in one beat add 2.

A read is complete when all four chunks have arrived and, if it has
needs_completion, its NDR. A write is complete when its NDR has arrived.

A response can reach the lane pins only after its allocation has been taken.
Data or an NDR for a tag that reaches the pins less than 16 ``fclk`` cycles
after the tag's allocation was taken may find the tag free. The controller
can never answer that fast.

Lost tags
~~~~~~~~~

A write of ``CMD.FLUSH`` and a receive reset mark every allocated tag that is
not complete as lost. A lost tag is complete at once. It keeps its place in
its stream and is dispatched like any other tag, with status lost. Data and
NDRs for it that arrive later are dropped and counted as for a free tag. Each
response sent with status lost is counted in ``LOST``.

A flush also clears ``CTRL.ENABLE``, so ``alloc_ready`` falls before any lost
tag is dispatched. Software sets ``ENABLE`` again once the controller has no
response outstanding. A beat that reaches the update stage in the cycle of a
flush may be applied before the flush, or dropped after it, and a tag
allocated in the last cycle of the flush's data phase or in the two cycles
after it may or may not be marked lost. The order is free in both.

Response port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rsp_valid``
     - out
     - A response is sent in this cycle. Registered.
   * - ``rsp_line[575:0]``
     - out
     - Line bytes 0 to 63 in bits 511:0 (byte b in bits 8b+7:8b) and their
       parity bits in bits 575:512 (bit 512+b for byte b). Registered.
   * - ``rsp_cmp[39:0]``
     - out
     - Completion fields below. Registered.
   * - ``rsp_credit``
     - in
     - One pulse returns one response credit.

.. list-table:: ``rsp_cmp`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - requester_id
     - from the allocation
   * - 31:12
     - transaction_id
     - from the allocation
   * - 36:32
     - stream
     - from the allocation
   * - 37
     - kind
     - 0: a line (read). 1: a write completion.
   * - 39:38
     - status
     - 0: good. 1: error (a parity error or poison in a taken chunk).
       2: lost. Lost wins over error. 3 is never sent.

For a read with status good or error, ``rsp_line`` holds the four chunks and
the parity bits that arrived with them. For a write completion and for every
lost tag, ``rsp_line`` is zero.

``rsp_line`` and ``rsp_cmp`` change only when ``rsp_valid`` is high, and keep
the last response while it is low. Before the first response after a fabric
reset their value is undefined.

Order
~~~~~

Ordered tags of one stream are sent in the order in which their allocations
were taken, and each only after it is complete. Unordered tags are sent in any
order once complete. The block sends at most one response per cycle, and only
while it holds a credit.

When more than one stream head and unordered tags are complete and credits
are held, a round-robin arbiter chooses among the STREAMS stream heads and the
unordered set, so that a waiting source is served within STREAMS+1 responses.
Within the unordered set, tags are taken in rotating order, starting after the
last unordered tag sent. A complete unordered tag is therefore sent within 256
turns of the unordered set, that is within 256 x (STREAMS+1) responses.

Without contention, the cycle counts are:

- A head-of-stream tag whose last piece (a read's last chunk, or the NDR
  that it waits for) reaches the lane pins at an ``rxclk`` edge raises
  ``rsp_valid`` within 16 ``fclk`` cycles of that edge, with credits held.
- Complete tags of one stream are sent on consecutive cycles while credits
  last and no other stream or unordered tag is ready. Otherwise the
  round-robin order interleaves the ready sources.

Credits
~~~~~~~

The block starts with 16 credits after a fabric reset. Sending a response
takes one, and each cycle in which ``rsp_credit`` is high returns one. Both
can happen in one cycle. With no credit the block sends nothing, and resumes
in the cycle after a credit returns, or later.

From a fabric reset until ``CTRL.ENABLE`` first becomes 1, ``rsp_credit`` is
ignored and the count stays at 16. A write that leaves ``ENABLE`` at 0 arms
nothing. Credits owed by the mesh for responses sent before the reset are
thereby never counted twice. While the block is enabled, the mesh must never
return more credits than responses it has received, so the count never
exceeds 16.

The mesh returns a credit at most 8 ``fclk`` cycles after the cycle in which
it saw ``rsp_valid``. With that latency the credit loop is at most 12 cycles
and 16 credits keep the port at one response per cycle.

AHB-Lite port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - AHB-Lite slave inputs. ``ahb_hready`` is the bus's HREADY.
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - AHB-Lite slave outputs. Registered.

The slave follows AHB-Lite. It samples an address phase at every rising edge
of ``fclk`` at which ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are
high. Each transfer then has a data phase of at least two cycles:
``ahb_hreadyout`` is low in the first and high in the last. A read's data
stands on ``ahb_hrdata`` in the last cycle. Outside that cycle ``ahb_hrdata``
is zero.

A transfer must be a word (``ahb_hsize`` 2) at a word address. Any other size,
an unaligned address or an address not in the register map gets an ERROR
response (``ahb_hresp`` high in both cycles) and has no effect.

The slave samples address phases even while the fabric logic is in reset, and
holds ``ahb_hreadyout`` low in the data phase until the reset has ended. So an
access whose address phase falls in the first cycle after ``rst_n`` rises
completes normally, after the reset. A write whose first data-phase cycle
falls in the fabric reset takes effect when the reset has ended. An earlier
one is cleared by the reset. ``ahb_hready`` can be low while another slave's
data phase waits. An address phase is then not sampled, as AHB-Lite requires.

A read returns the register as it stands in the first cycle of its data
phase.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - CTRL
     - read, write
     - bit 0 ENABLE. Reset 0. Cleared by a flush and by a receive reset.
   * - 0x004
     - CMD
     - write
     - bit 0 FLUSH: writing 1 flushes. Reads as 0.
   * - 0x008
     - STATUS
     - read (a write is ignored)
     - bits 4:0 credits held and bit 5 credit return armed (see `Credits`_),
       bits 11:8 lanes seen in reset (bit 8+K for lane K), bit 12 lanes
       aligned, bits 19:16 OVERRUN (bit 16+K for lane K, sticky, cleared by
       a fabric reset), bits 27:24 FIFO_PEAK, the most shares that any lane
       FIFO has held since the fabric reset, as the fabric side counts them
   * - 0x010
     - ALLOC_ERR
     - read, write
     - allocations refused
   * - 0x014
     - DATA_ERR
     - read, write
     - data transfers for a free, lost or write tag
   * - 0x018
     - CHUNK_ERR
     - read, write
     - data transfers with a repeated chunk
   * - 0x01C
     - NDR_ERR
     - read, write
     - NDRs dropped
   * - 0x020
     - PARITY_ERR
     - read, write
     - taken data transfers with a byte parity error
   * - 0x024
     - POISON
     - read, write
     - taken data transfers with poison
   * - 0x028
     - HEADER_ERR
     - read, write
     - beats discarded for share parity
   * - 0x02C
     - ALIGN_ERR
     - read, write
     - share sets discarded for disagreeing sequence numbers
   * - 0x030
     - LOST
     - read, write
     - responses sent with status lost

``STATUS`` bit 12 is set at the edge that pops the first agreeing set of
shares, and cleared at the edge that pops the fourth disagreeing set in a row,
or within two edges of a lane being seen in reset.

Counters are 16 bits wide in bits 15:0, and stop at 0xFFFF. A write to a
counter subtracts the written value (``ahb_hwdata`` bits 15:0) from the count,
and the result stops at 0. The events of the cycle in which the write takes
effect are added after the subtraction, and the sum again stops at 0xFFFF.
Software that writes back the value that it read therefore takes off only
the events that it has seen. A total is exact only while the count stays
below 0xFFFF. Events that arrive while it stands at 0xFFFF are lost, also
between the read and the write-back, so a total is a lower bound once a read
comes within one read period's events of 0xFFFF. Writing 0xFFFF clears a
counter, apart from the events of that cycle. Unused bits read as zero and
ignore writes.

A beat's events are counted within 16 ``fclk`` cycles of the ``rxclk`` edge
at which its last share reaches the pins.

The write takes effect at the edge that ends its data phase, so a read whose
address phase is that last data-phase cycle already sees the new count. For
example, ``NDR_ERR`` reads 5. Three more NDRs are dropped before software
writes 5 back, and two more in the cycle in which the write takes effect. The
count is then 5 + 3 - 5 + 2 = 5, the eight events less the five that software
has read. A write of 9 to a counter at 7 leaves 0, and a write of 1 to a
counter at 0xFFFF leaves 0xFFFE.

A write to ``CTRL`` in the same cycle as a flush or a receive reset leaves
``ENABLE`` at 0.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - 0 in functional mode. 1 in scan shift and capture: every lane's logic
       is clocked from ``fclk``.
   * - ``scan_en``
     - in
     - 1 shifts the scan chains, and opens every clock gate.
   * - ``scan_in[19:0]``
     - in
     - Chain inputs.
   * - ``scan_out[19:0]``
     - out
     - Chain outputs. Zero in the RTL, and driven by the chains in the
       netlist.

There are 20 chains, two in each lane and twelve on the fabric clock. Each is
shifted at up to 200 MHz from ``fclk`` with ``test_mode`` and ``scan_en``
high. The scan flops have an inverting output, so a chain's output is the
inverse of its input after an odd number of flops. The specification gives
each chain's length.

Collisions at a glance
----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Allocation of a tag that is allocated, or complete and not yet sent
     - Refused and counted in ``ALLOC_ERR``.
   * - Allocation of tag T before T's response is sent
     - Refused and counted, except in the two cycles before ``rsp_valid``,
       where the outcome is free.
   * - Repeated chunk
     - The whole transfer is dropped and counted in ``CHUNK_ERR``.
   * - NDR that the tag does not expect
     - Dropped and counted in ``NDR_ERR``.
   * - Data and NDRs for one tag in one beat
     - Applied in slot order: data, NDR 0, NDR 1.
   * - Flush during traffic
     - Incomplete tags become lost, complete ones keep their status. A beat
       meeting the flush in one cycle is applied before or after it.
   * - Credits at zero
     - Nothing is sent. Complete tags wait.
   * - Credit returned in the cycle of a send
     - The count is unchanged.
   * - First cycle after each reset
     - AHB-Lite: the access completes after the reset ends. Allocation:
       ``alloc_ready`` is low until ``CTRL.ENABLE`` is set. Response:
       ``rsp_credit`` is ignored until then. Lanes: beats from the fifth
       lane clock edge on.
   * - Lane clock stopped right after a share
     - The share waits in the lane until the next edge, and a reset discards
       it.
   * - Lane clock stopped during its reset
     - The lane stays in reset, and so does the fabric side's view of it,
       until its clock has run the five edges of the receive reset with both
       reset pins high.
   * - Read and write of one macro word at one edge
     - Not visible at the pins: the block relies only on the half of the word
       that is not written.
