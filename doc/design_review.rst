Jaslo-RRU design review
=======================

Before design work began, the architecture plan was reviewed by reviewers who
were given only the requirements and the plan, and any later change to the
architecture gets the same review. Rows R2-1 to R2-4 come from a second review
of the plan, and rows starting with S from the writing of the specification.
Rows R3-1 to R3-8 come from the review of the order engine's third stream
slot, a change made after RTL freeze, by one reviewer who was given only the
requirements and the changed specification.
Every fix is in the Jaslo-RRU specification and, where it shows at the pins,
in the Jaslo-RRU interface.

The last column gives what covers each finding and what it showed. Testbench
results come from ``signoff run signoff/rru.toml --only lock,design,bench`` on
the frozen RTL of commit 18fa3bf, with the testbench that holds the directed
unordered-rotation, flush and receive-reset cases, run on 2026-12-21. All
twelve runs ended with ``BENCH PASS``. Model results come from ``make model`` and
``make model-variants`` on the same day, and the models and their variants
are described in Jaslo-RRU protocol models. Layout figures are quoted from the
run record named in the row.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The read pointer was carried back to each lane's writer. With both
       crossings at their 900 ps bound, lanes one rxclk apart and the worst
       fclk phase, a slot was free again only 8.6 ns after it was written, so
       beat n+8 found the FIFO full. It was dropped and its stream stalled
       for good.
     - serious
     - Only the Gray write pointer crosses, and the writer never checks for
       room. An entry is popped within 4.7 ns of the leading lane's write,
       5.7 ns with a late synchroniser, so at most 6 of the 8 entries are in
       use. The read side flags an overrun when its 4-bit pointers are more
       than 8 apart.
     - The lanes run passes with no overrun at the full lane rate over five
       sets of lane phases, ``FIFO_PEAK`` 3 of the 6 allowed, and the
       overrun bit set by a forced ninth share in each lane. The 900 ps
       crossing delay is not simulated, and the Gray pointer check held it on
       the routed database (run record "First full sign-off run").
   * - DR2
     - ``rx_rst_n`` was asserted while a head tag had two chunks in the
       buffer and two in the FIFOs. The tag never completed, its stream
       blocked and the mesh could never reuse it. Any dropped beat did the
       same.
     - serious
     - A receive reset and a flush mark every incomplete tag lost. It
       completes at once with status lost, and late beats for it are counted
       as for a free tag.
     - The rx_reset run passes, sending every tag part received at the reset
       as lost and draining every stream, and the message model finds no
       error in 2,404,323 states. The run also drops ``rx_rst_n`` halfway
       through a burst of chunk beats for part-received tags, so that some of
       those beats are still in the lane FIFOs and at the pins. All 32 tags
       are sent lost, and their late chunks and NDRs after the release add
       exactly 16 to ``DATA_ERR`` and 16 to ``NDR_ERR``. Each stream then
       takes the same tags again and sends them good.
   * - DR3
     - Tag 0x12 was still outstanding at the controller when ``rst_n``
       pulsed. The mesh allocated 0x12 again right after the reset, and the
       old beats completed it with good status.
     - serious
     - After a fabric reset ``alloc_ready`` stays low until software sets
       ``CTRL.ENABLE``, which it does only when the controller has nothing
       outstanding.
     - The fabric_reset run passes. Beats for tags allocated before
       ``rst_n`` keep arriving after it and are dropped and counted, an
       allocation offered in the first cycle after release is not taken, and
       ``alloc_ready`` stays low until ``ENABLE`` is written (checked every
       cycle).
   * - DR4
     - ``rxclk1`` was stopped during ``rx_rst_n`` with its write pointer
       at 6. The read side left reset, followed the stale pointer and popped
       six old shares. When the clock restarted, the pointer jumped from 6
       to 0 and changed two Gray bits at once.
     - serious
     - Each lane's reset synchroniser output, low at once and high only
       after two lane clock edges, crosses into fclk and holds the lane's
       read side in reset.
     - The clock_stop run passes with lane 1 stopped before ``rx_rst_n``
       falls and lane 2 stopped during it. STATUS shows the lane in reset and
       ``ENABLE`` cannot be set while the clock is stopped, and after the
       restart no stale share is popped (counters and responses match the
       model).
   * - DR5
     - An AHB-Lite write in the first fclk cycle after ``rst_n`` was sampled
       while the slave was still in reset, and completed with OKAY without
       effect. A beat sent right after ``rx_rst_n`` was kept by some lanes
       and dropped by others.
     - serious
     - The slave registers every address phase and holds
       ``ahb_hreadyout`` low until its reset has ended. The lanes take beats
       from the fifth lane clock edge after release, as the interface
       states.
     - The fabric_reset run passes with an AHB-Lite read and a ``CTRL`` write
       in the first cycle after ``rst_n`` rises, each held until the reset
       ended and then completed, while an allocation offered then is not
       taken and returned credits are ignored. The rx_reset run passes with a
       beat at the fifth lane edge after release, which is taken and counted.
   * - DR6
     - Stream 3 had head 0x10 and next head 0x20, which was also its tail.
       The prefetch read link word 0x20 at the edge at which the append of
       0x30 wrote it, got 0x47 from the word's previous life (now in
       stream 9), sent 0x47 out of order and lost 0x30.
     - serious
     - Each append's tail is compared with the address of the link read in
       flight and with the tag entering the next-head slot, and the append
       wins over the macro's data.
     - The cycle model finds no error in 179,250 states, and its variant
       without the append rule fails on a read of an undefined link half. The
       collisions run passes with an append swept over 12 cycles around the
       link read of its tail and around its stream's dispatch, every line in
       order with its own IDs. With three slots the hazard moved to the third
       slot and the read data in flight (R3-4): the five-tag cycle model
       finds no error in 392,796 states, and its variants without either
       compare fail on a read of an undefined link half.
   * - DR7
     - The lanes bring at most one line per rxclk, 0.941 lines per fclk
       cycle, so one line per fclk cycle cannot be shown on arriving
       traffic.
     - serious
     - The dispatch rate is measured while a backlog of 256 complete lines
       drains. The full-rate phase shows that no beat is dropped.
     - The workload run passes and prints ``FIGURE lines_per_kcycle 1000``
       for the drain of 256 lines. Its full-rate phase of 2,000 lines kept
       at least 0.97 beats per ns on the lanes, and every line came back.
   * - DR8
     - With tags A, B, C and D complete in one stream, C is known only at
       the link macro's output, 240 ps into the cycle in which B is sent.
       Without a bypass the stream sends only every other cycle.
     - serious
     - The macro's read data feeds the next-head slot, its ready bit through
       the status lookup and the next link read address in the same cycle
       (about 400 ps and 480 ps), and the link macro is placed beside the
       order engine.
     - The workload run sends one 64-line stream on 64 consecutive cycles
       (checked, passes). The path came to -37.6 ps routed in the first
       sign-off run and to +0.6 ps after placement and -20.1 ps routed in the
       clean build, where it is one of several 256-tag lookups still short at
       SS (run record "Clean build and second sign-off"). On the signed-off
       database after the ECO and threshold swaps it is the worst endpoint,
       at -20.4 ps at SS (run record "Threshold swaps applied without
       rerouting, and the recorded sign-off"). The third stream slot (rows
       R3-1 to R3-8) removed the path: the placement, global-route and final
       reports find no path from the read data to a ready flop, and the
       lookup register reaches the ready flops with +16.8 ps extracted at SS
       (run record "Link read one slot ahead"). On the signed-off database
       of the release build (commit 2072bc7) it reaches them with +18.9 ps,
       and sign-off passes (run record "Release build from a clean
       checkout: make signoff, SIGNOFF PASS").
   * - DR9
     - The static drop was planned on a third of the real macro power. The
       macro's Liberty charges 1.345 pJ on every edge of both clocks, 5.7 mW
       a macro at 1.0625 GHz, and sign-off adds 2 mW a macro. The block then
       dissipates over 150 mW in 0.028 mm2.
     - serious
     - Each macro port's clock is gated by its enable in the wrapper. Bumps
       are modelled as points over each pad, each rail's bumps no more than
       50 um apart, and the M8 and M9 straps are sized from the first power
       figure.
     - Sign-off's power and ir checks passed on the first routed database
       with 119.7 mW on the workload (84.5 mW in the macros) and a static
       drop of 1.15% (8.0 mV) on VDD and 1.77% (12.4 mV) on VSS, estimates
       on the macros' typical-only model (run record "First full sign-off
       run").
   * - DR10
     - Lanes, decoder, tag table and AHB-Lite came to about 7,000 um2 of
       cells in the 9,200 um2 above the west macros, 76% at the start,
       against 17% in the east half.
     - serious
     - The tag table moves beside the order engine in the east half, which
       also shortens the link-to-ready path.
     - Regions came to 50.9% to 55.8% after detailed placement with the
       fences released (run record "Fences released before legalisation"),
       and to 52.4% to 58.8% in the clean build, with the line buffer's
       write enable registers in the core region.
       The floorplan check in CI fails any region above 75%.
   * - DR11
     - The 3-bit beat sequence number had no protection. One corrupted
       number made the other lanes pop alone and joined headers from two
       beats, and numbers 8 beats apart looked aligned.
     - minor
     - Each share carries its own parity bit and a 4-bit sequence number.
       Lanes align freely only after a reset. Later, a disagreeing beat is
       dropped whole and counted, and the lanes realign only after the same
       offsets on 4 beats in a row.
     - The errors run passes with two beats dropped for share parity, three
       disagreeing sets counted, realignment after four sets with one offset,
       and a new offset restarting that count. It then injects 194 random
       errors of every kind into random traffic, and every counter matches
       the model.
   * - DR12
     - The ID and link macros see a read and a write of one word at one edge
       in normal traffic. Allocating tag 6 while sending tag 7 reads and
       writes ID word 3 together.
     - minor
     - The design uses only the half of the word that is not written, and
       the macro model returns the written bits inverted. An append in the
       cycle of its stream's dispatch goes into the freed slot.
     - The collisions run passes with the partner tag of an ID and link word
       allocated over 12 cycles around the other's dispatch, against the
       macro model that inverts written bits. The cycle model, which makes
       the written half undefined, finds no error.
   * - DR13
     - ``rsp_cmp`` carries the stream, but nothing kept it for unordered
       tags.
     - minor
     - An unordered allocation writes its stream into its own link
       half-word, and its dispatch reads it back.
     - Every run checks all ``rsp_cmp`` fields of each response against the
       model. The unordered run passes with 2,600 responses, 60% of the
       allocations unordered with streams up to 31.
   * - DR14
     - With registered ports on both sides and the mesh returning credits
       8 cycles after a response, a credit is back in use 12 cycles after it
       was taken. Eight credits then allow 8 lines in 12 cycles.
     - minor
     - The block starts with 16 credits, and the interface states the
       mesh's return latency of at most 8 cycles.
     - The credits run passes, sending one 48-line stream on consecutive
       cycles with each credit returned 8 cycles after its response, and
       exactly 16 responses on 16 withheld credits. The workload drain at that
       latency gives 1,000 lines per 1,000 cycles.
   * - R2-1
     - After a flush or a receive reset, an old response completed a reused
       tag with wrong data. Tag 9 was marked lost and freed by a flush, the
       mesh allocated it again for address B, and the controller then
       returned the data for address A.
     - serious
     - A flush and a receive reset clear ``CTRL.ENABLE``, so ``alloc_ready``
       falls before any lost tag is sent. Software enables again only when
       the controller has nothing outstanding.
     - The errors run reads ``ENABLE`` as 0 after a flush in mid-traffic and
       after a flush of all 256 tags, the rx_reset run during the receive
       reset, and either fails if a lost tag is sent while ``alloc_ready`` is
       high. Both pass, and the message model's variant without the rule
       fails.
   * - R2-2
     - A fabric reset alone created response credits. The mesh still owed 10
       credits when the block restarted with 16, so the count reached 26.
     - serious
     - The count is held at 16 and ``rsp_credit`` is ignored until
       ``ENABLE`` is first set after the reset. Software enables only after
       the mesh has returned every credit from before the reset.
     - The credits run passes with six credits owed across ``rst_n``
       returned before ``ENABLE``, STATUS at 16 and not armed, then exactly 16
       responses on withheld credits. The fabric_reset run passes with 12
       credits owed across its reset, and both message model variants fail
       as expected.
   * - R2-3
     - The fabric reset asserted asynchronously into synchronously reset
       flops that drive the running mesh, so ``rsp_valid`` and
       ``alloc_ready`` could go metastable.
     - serious
     - The output of the fclk reset synchroniser passes through two plain
       fclk flops before any synchronous reset, so the assertion is
       synchronous too.
     - The two plain flops are in the RTL, and sign-off's crossings check
       passed with its reset entry (run record "First full sign-off run").
       Metastability cannot show in simulation, so the fabric_reset run only
       shows that ``rsp_valid`` and ``alloc_ready`` stay defined and correct.
   * - R2-4
     - The unordered pick took the lowest complete tag first, so under
       sustained congestion a complete unordered tag could wait forever.
     - serious
     - The unordered pick rotates over the tags, starting after the last
       unordered tag sent. The interface states the waiting bound.
     - The unordered run passes with the model checking the rotation at every
       unordered send. The longest unordered wait was 451 responses (bound
       2,304) and the longest wait of a source 6 responses (bound 8).
   * - R3-1
     - Stream 3 holds A in the head slot with half its chunks and B behind
       it. A flush marks both lost, and no completion compare ever names
       them, so as the change was first written A's ready bit stayed 0 and
       the stream never moved again.
     - serious
     - The specification now states the retire. One cycle after the lost
       bits are set, a registered retire sets the ready bit of every tag in a
       slot, ORed with the lookup and the compare, so a fresh tag looked up
       in the marking cycle is covered as well. An allocation checked in the
       marking cycle is marked lost too.
     - The cycle model's retire variant fails on "ready bits only for
       complete tags". The collisions run passes with ``CMD.FLUSH`` at 17
       offsets and ``rx_rst_n`` at 6 offsets across a back-to-back drain of
       12 tags, every tag sent in order, the incomplete ones lost with a zero
       line. The retire and the compare ORed into a fresh slot's ready bit
       cannot be seen at the ports, because the lookup already holds what
       they add: three faults that drop them pass every run.
   * - R3-2
     - A beat for head tag A is in the update stage in the cycle of a flush
       that marks A lost. Its line write still lands one edge later, and the
       text said that a write to a lost tag is dropped.
     - minor
     - The write lands one edge after the marking, and the retire makes A
       ready one edge after that, so its line is read no earlier than one
       edge after the write. A lost tag's ``rsp_line`` is zero at the port,
       so the written chunks are never seen. The interface already leaves
       such a beat free to be applied before or after the flush.
     - The collisions run sends the sixth tag's last chunk 9 to 2 cycles
       ahead of each flush and accepts only the two outcomes of the
       interface. Both were seen.
   * - R3-3
     - Slots A, B and C, with D and E in the link macro. A is sent while X
       is appended. The memories section put X into "the freed slot", ahead
       of D and E, while the slot rules put it behind E.
     - minor
     - The memories section now refers to the slot rules, and the case of a
       tail that is the head being sent is stated.
     - The collisions run drains streams of 4, 5 and 6 tags with one more
       allocation swept over 13 cycles, every line in allocation order.
   * - R3-4
     - A list of exactly A, B and C: when A is sent, the text had the link
       macro read for C's successor, which returns C's link half from an
       earlier life.
     - minor
     - Read data is used only when its read was made for a tag that was not
       the tail. A read made at read data that is itself the tail is not
       suppressed, because the compare would reach the read port's clock
       gate, and its data is dropped.
     - The cycle model's append and arriving variants fail on a read of an
       undefined link half. The collisions run's append sweep covers the
       tail in each slot and as read data in flight.
   * - R3-5
     - Unordered tag U completes at one edge and its line is written at the
       next. If the pick were taken straight from the status flops, U could
       be read at the same edge as its write.
     - minor
     - The specification states that the unordered pick is registered as the
       candidate, so U is sent no earlier than the second cycle after its
       status completes.
     - The unordered run passes, and the collisions run completes two
       unordered tags at 17 offsets of a stream's drain.
   * - R3-6
     - The removed path had 390 ps left in the estimate and missed by 20 ps
       routed, so the table's margins were not supported, and the read
       port's clock gate enable and the arbiter's path to the read address
       were missing.
     - minor
     - The table now holds both missing paths and the removed path with its
       routed result, and every stage report gives the loop's slack.
     - The placement, global-route and final reports write the link read
       loop lines (run record "Link read one slot ahead").
   * - R3-7
     - The memories table, the units table, the measured figures and the
       description of the cycle model still described the two-slot design,
       and no test aimed at the new hazards.
     - minor
     - Text updated. The collisions run gained sweeps for an append meeting
       the tail, a completion around a fresh tag, the retire, and two
       streams and unordered tags sharing the link read.
     - The collisions run passes on the new RTL, and seven hand-made faults
       of the new slots that passed the old run fail it.
   * - R3-8
     - Streams 3 and 5 each hold three complete tags. The round-robin
       arbiter sends 3, 5, 3, 5, while the text promised consecutive cycles
       for each stream.
     - minor
     - The specification and the interface now add the condition that no
       other source has a ready head.
     - The workload run sends a 64-line stream on 64 consecutive cycles,
       and the collisions run checks that a stream with a complete head is
       never left idle while others interleave.
   * - S1
     - Found while writing the specification. Each lane's reset asserted
       asynchronously into the lane's synchronously reset write pointer, the
       same shape as R2-3. A pointer flop could change late or change two
       Gray bits, and the read side could pop stale shares in the one or two
       fclk cycles before it saw the lane in reset.
     - minor
     - The lane's reset synchroniser output passes through two plain lane
       clock flops before the lane's synchronous resets. The read side is
       held in reset by the undelayed output, so a stopped lane clock still
       stops the read side at once. Beats are taken from the fifth lane edge
       after release.
     - The rx_reset run passes with a beat taken at the fifth lane edge after
       release, and the clock_stop run with the read side held while a lane
       clock is stopped. Sign-off's crossings check passed with the lane reset
       entry (run record "First full sign-off run").
