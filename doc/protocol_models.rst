Jaslo-RRU protocol models
=========================

The ordering and replay rules of the block were checked by two Murphi
models before the order engine's RTL was written. The message model follows
allocations, responses and credits between the mesh, the block and the
controller, and treats every message that a tag's state does not expect as an
error unless the Jaslo-RRU interface counts it as dropped. The cycle model
follows the order engine edge by edge, with the tag status, the stream slots
and the ID and link macros, and with only the stalls and bypasses that the
RTL has. Both check ownership, data, order and deadlock at the smallest size
at which requests collide.

``make model`` builds both with rumur into ``build/model`` and fails if either
finds an error or runs past five minutes. ``make model-variants`` switches off
one rule at a time, as described by the files ``tests/cases/model_*.sed``, and
fails unless each variant fails with the error that its file names. Neither
runs in CI.

Message model
-------------

The block keeps each tag's status (allocated, ordered, stream, kind, chunk,
NDR seen, lost), one queue per stream and its credit count. The mesh and the
controller are the environment:

* The mesh allocates any tag that it does not hold, ordered in a stream or
  unordered, as a read, a read that waits for its NDR, or a write, while
  ``CTRL.ENABLE`` is set. It expects every response in stream order, has room
  for as many responses as there are credits, and frees a buffer and returns
  its credit in one step.
* The controller holds the request of each tag's current allocation and at
  most one left over from an earlier allocation. It sends chunks and NDRs in
  any order. The rest of a request can be lost on the way (a beat dropped for
  a header or alignment error), and a left-over request can be abandoned.
* Software flushes at any time, and sets ``ENABLE`` only when the controller
  has nothing outstanding and, after a fabric reset, when the mesh has
  returned every credit.

A flush and a receive reset mark every incomplete tag lost and clear
``ENABLE``. A receive reset also moves the controller's requests to the
earlier-allocation slot, since their beats may still come after the reset.
A fabric reset clears the block and the mesh's view of its tags and leaves
the controller's requests and the mesh's held responses as they were. Rather
than a rule, every state after a fabric reset is a start state: each tag may
have a left-over request of any kind, and the mesh may hold 0 to 2 responses.
A fabric-reset rule would let every path drain the block by resetting it, and
the deadlock check would then pass for any design.

The checks are these:

* ownership: the block never refuses an allocation that the mesh believes
  legal, and never sends a tag that the mesh does not hold,
* data: a chunk or NDR of an earlier allocation is never taken by the
  current one, and one of the current allocation is never dropped,
* order: ordered tags leave each stream in allocation order,
* room: the mesh never receives a response without a free buffer,
* deadlock: from every state there is a path on which every allocated tag is
  sent (a rumur liveness property).

The size is 4 tags and 2 streams, both symmetric, 2 credits, and one chunk
per line. One chunk is enough for a repeated chunk and for data of two
allocations meeting in one line. With two chunks the search passed 15
million states without finishing in five minutes.

Cycle model
-----------

Each rule is one ``fclk`` cycle. The environment picks an allocation at the
check stage (any tag, ordered in stream 0 or 1, or unordered, with a tag that
the mesh still holds to be refused), an outcome of the update stage (nothing,
a flush, or one or two tags completing), and a credit return. The block's
state is the RTL's registers: the allocated, ordered, done and lost bits, the
registered completions, the retire flag, each stream's head, next head and
tail with their ready bits and the flag of a link read in flight, the
unordered candidate and the last unordered tag sent, the arbiter's last
grant, the credit count, the response stage, and both macros with their read
data and half registers. The combinational logic of one cycle is written out in the order
of the RTL, including the bypass of the link data into the next-head slot,
the status lookup of that data and the link read address taken from it.

The macros follow the same-word rule. A half written at the edge of a read
of the same word reads as undefined. At the end of every cycle, each half
that a correct design never reads again is made undefined:
a link half whose tag is the head or the tail of its stream, or free, and an
ID half after its response. Any use of a stale word is then an error of the
checker (read of an undefined value). The same is done for the flops that
the RTL does not reset, so a data flop used before it is written is an error
too.

Besides ownership, data (the IDs and the stream carried by each response),
order and the credit bound, the cycle model checks these invariants:

* a slot's ready bit is set only for a complete tag, and is set by the end of
  the cycle after the tag completes, in whichever slot it sits,
* a complete unordered tag is the candidate by the end of the next cycle,
* an unordered tag that has been complete for a whole cycle is not passed
  over, counting the rotation from the last unordered tag sent,
* a tag is dispatched only when complete.

Deadlock is again a liveness property: from every state the block can drain.
Fabric reset is handled with start states as in the message model, with the
mesh owing 0 to 2 credits.

The RTL later split two lookups for timing: both link halves are looked up
before the half is chosen, and the link data is compared with the tail of
the one stream that waits for it. Neither changes the behaviour from cycle
to cycle.

The size is 3 tags (tags 0 and 1 share a macro word, tag 2 has one to
itself), 2 streams and 2 credits. Two credits let one stream send on two
consecutive cycles, which is the case that uses the bypass. With a fourth
tag the search had passed 1.2 million states after four minutes with its
queue still growing, so the second shared word is left out.

Run figures
-----------

Both models were run with rumur 2025.02.02, three threads, the generated C
compiled with ``-O2 -mcx16``. The times are the spread over two runs each.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time
     - Result
   * - message
     - 4 tags, 2 streams, 2 credits, 1 chunk
     - 2,404,323
     - 17,996,833
     - 122 s to 134 s
     - no error
   * - cycle
     - 3 tags, 2 streams, 2 credits
     - 179,250
     - 7,904,822
     - 168 s to 176 s
     - no error

About three quarters of each run is the liveness check, which rumur does on
one thread after the search.

What the models decided
-----------------------

These choices came out of building the models, and the variants show what
happens without the first four.

* Software sets ``ENABLE`` after a flush, a receive reset or a fabric reset
  only when the controller has nothing outstanding. Without it, data or an
  NDR from a tag's earlier allocation completes its new one (variant
  ``model_messages_reenable``).
* After a fabric reset the credit count is held at 16 and ``rsp_credit`` is
  ignored until ``ENABLE`` is first set, and software sets ``ENABLE`` only once
  the mesh has returned every credit. Either half alone lets the mesh receive
  a response it has no room for (variants ``model_messages_credit_hold`` and
  ``model_messages_credit_wait``).
* An append whose old tail is the tag moving into the next-head slot, held or
  arriving as link data, goes into that slot directly. The link read of that
  tag is still issued and its data is ignored, because the append writes the
  same half at the same edge (variant ``model_order_engine_append``, row DR6
  of the Jaslo-RRU design review).
* An allocation checked in a cycle of lost marking is marked lost itself.
  The order engine sets the ready bit of every tag in a slot one cycle after
  a marking instead of looking each one up, so an unmarked new tag would be
  sent without its data (variant ``model_order_engine_lost``).
* An update in the cycle of a marking is applied first, so a tag that it
  completes is not lost.
* Kind and status of a response are read from the status flops one cycle
  after dispatch. A new allocation of the freed tag is checked no earlier
  than that cycle and changes the flops only at its end.
* The unordered candidate is held in a register and picked again every
  cycle, counting from the last unordered tag sent. In the cycle in which the
  candidate is sent, the next one is picked after the candidate itself, which
  is still complete in that cycle and is left out. A candidate that is picked
  once and then held until its turn lets a tag that completes meanwhile be
  passed over, which breaks the rotating order of the Jaslo-RRU interface,
  section "Order". The top-level testbench's unordered run found this first, and
  the rotation check above was added to the cycle model to reproduce it.
* A credit is taken at dispatch, two cycles before ``rsp_valid``.
* An append to a stream whose tail is its head still writes the tail's link
  half. The model shows that the half is never read.

Testbench cases
---------------

Each counterexample found while building the models is written below as a
testbench case. The expected outcome is what the pins show with the rules in
force. The last column names the testbench run that holds the case.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected at the pins
     - Run
   * - Old data after a reset
     - ``rst_n`` pulsed while the controller still owes data for tag T.
       The old beats for T arrive after the reset ends. Software waits for
       the controller and sets ``ENABLE``, and the mesh allocates T again.
     - The old beats count ``DATA_ERR`` and nothing is sent for them. T's
       response after the new allocation carries only its new data and IDs.
     - fabric_reset
   * - Credits owed across a reset
     - ``rst_n`` pulsed with one and with two responses not yet credited.
       The mesh returns those credits after the reset, before ``ENABLE``.
     - ``STATUS`` shows 16 credits and return not armed until ``ENABLE`` is
       set. With credits then withheld, exactly 16 responses are sent.
     - credits
   * - Append meets the link read of its tail
     - Stream s holds 0x10 (head) and 0x20 (next head and tail). 0x10
       completes, and the allocation of 0x30 in stream s is taken one edge
       after 0x10's last update, so that it is checked in the cycle in which
       0x10 is dispatched. Then 0x20 and 0x30 complete.
     - 0x10, 0x20 and 0x30 are sent in that order, each with its own IDs.
     - collisions
   * - Append meets link data in flight
     - Stream s holds A, B and C, with C only in the link macro, and B is
       complete. A completes, and the allocation of D in stream s is checked
       in the cycle after A is sent, when B is sent and C arrives from the
       macro.
     - A, B, C and D are sent in order, A and B on consecutive cycles.
     - collisions
   * - Unordered tag completing while the candidate waits
     - Every stream head is complete and credits are held, so that the
       unordered set waits up to ``STREAMS`` responses for its turn. Unordered
       tags 0x54 and 0x59 are complete, 0x54 is sent, and then 0x58
       completes while 0x59 waits.
     - 0x58 is sent before 0x59.
     - unordered (which first found the fault on random traffic)
   * - Allocation in the cycle of a flush
     - An ordered tag is allocated at one of the edges around the data phase
       of a ``CMD.FLUSH`` write, one sub-case for each edge, so that in one of
       them its check meets the lost marking.
     - The tag is either sent with status lost and a zero line, or sent with
       status good after its four chunks. It is never sent good without
       them, and its stream moves on in both cases.
     - collisions

What the models leave out
-------------------------

* The update stage's slot order inside one beat (data, NDR 0, NDR 1 on one
  tag), parity errors, poison and NDR opcodes of 4 or more. None of them
  changes whether a tag completes. The cycle model sees only which tags
  complete in a cycle.
* More than one left-over request per tag in the message model. A second
  reset drops the older one.
* The exact windows that the interface leaves free: an allocation in the two
  cycles before ``rsp_valid`` and in the two cycles after a flush. The cycle
  model allows allocations in every cycle after a flush, which covers them.
* ``CTRL.ENABLE`` falling after a flush in the cycle model, and a flush in the
  same cycle as a completion.
* A receive reset as a level over several cycles. The message model marks
  once, and the cycle model repeats flush cycles.
* The line buffer, the lanes and the decoder.
* The bound of ``STREAMS`` + 1 responses for a waiting source. Deadlock is
  checked, fairness is left to the testbench.
