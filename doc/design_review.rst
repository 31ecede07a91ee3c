==========================
Crevasse-ACU design review
==========================

Before design work started, the plan was checked against the requirements
alone by working concrete cases through it step by step: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Only faults that could be shown
with a failing case were kept. Each was fixed in the plan before the RTL was
written, and each fix is part of the specification.

Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 32 10 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1. Entry e holds record A. Request B merges into e, and e times out (or
       is chosen as victim) while B is between its operand read and its
       write. A close that reads the operand row in the first free cycle gets
       A alone, so memory never receives B's operand while B still gets a
       fetched value.
     - high, silent lost update
     - Every close passes down the lookup pipeline as its own operation,
       leaves OPEN at its lookup and reads the operand with same-entry
       forwarding.
     - ``+test=review``: TIMEOUT 1, 2 and 3 under bursts of merges with gaps
       of 0 to 3 cycles (a timeout close needs a lookup slot), and a victim
       close with a merge in flight. The pipeline model.
   * - 2. One request to an idle slice. Its entry goes FREE when the scan
       reads the last record, every idle term then holds, and the gate blocks
       the edge that would write the response. The response waits for the
       next request to the slice, forever if none comes.
     - high, hang
     - The gate enable includes every pipeline, close, scan and update stage
       valid, and an entry is freed only when its last response is in the
       output queue.
     - ``+test=review``: a single request to an idle slice. Every run checks
       at its end that each request was answered.
   * - 3. Word 1 hashes to slice 1, set 0, tag 0. One layout serves all eight
       slices and a parameter cannot differ, so the slice rebuilds the low
       byte without its index and the update goes to word 0.
     - high, wrong memory word
     - Input ``slice_index[2:0]``, tied off for each instance at the top.
     - ``+test=review``: words 0 to 255 and every set of every slice. The
       fabric model checks the address of every update in every run against
       the requests that it combines.
   * - 4. With the gate enable registered from the queue, the first request
       to an idle slice reaches its tag SRAMs one edge late and merges in
       eight cycles. A reserved repeater stage on the bus adds another.
     - medium, latency target
     - Latency is counted in edges from the accepting edge, the gate opens
       from the ungated input register in time for edge 3, and no repeater
       stage is planned, which gives six cycles.
     - ``+test=review``: acceptance to update from a gated and from a running
       slice. The latency script, from both.
   * - 5. Five addresses in one set (A, A ^ 0x0101, A ^ 0x0202, A ^ 0x0303,
       A ^ 0x0404). The fifth waits about 60 cycles for a way, its slice's
       credits run out, the next request for it blocks the single FIFO head,
       and no slice receives anything. Models of the plan gave 800 to 985
       requests accepted per 1000 cycles.
     - high, throughput target
     - The request buffer runs as eight queues of 16 rows in the same three
       SRAMs, and any head whose slice has a credit is issued.
     - ``+test=review``: those five addresses under spread traffic, at least
       990 requests accepted in 1000 cycles. ``+test=workload``: the
       throughput figure.
   * - 6. The credit is spent at edge 1, the slot frees at edge 3 at the
       earliest and the credit is usable at edge 5. A waiting request or a
       repeater stage makes the loop five or six cycles, and with four
       credits one slice accepts 0.8 or 0.67 requests per cycle.
     - medium, merge rate
     - A 6-entry input queue with six credits.
     - ``+test=merge``: bursts of 16 back-to-back requests to one address for
       each opcode, with ``req_ready`` never low, four full entries and one
       merge per cycle.
   * - 7. The update FIFO pointers stand at 5 and the slice is gated. A memory
       reset clears the MEM_CLK side to 0, but the core-side pointer needs a
       gated edge to take its synchronous reset. After release the memory
       side resends five old updates, and the response FIFO yields phantom
       responses.
     - high, repeated atomics and false responses
     - The gate is held open while a core or memory reset of the slice is
       asserted or clearing.
     - ``+test=review``: each reset alone on an idle, gated slice, followed by
       traffic. The fabric model fails an update that matches no request, and
       the response monitor a response that matches none.
   * - 8. Entry e holds three records when a memory reset starts. The fourth
       fills it, the rule that open entries stay open keeps it matchable, and
       the fifth writes row 2e+2 of bank 0, which is record 0 of entry e+1,
       while the 2-bit count wraps.
     - high, misrouted and lost responses
     - An entry with ``COMBINE_DEGREE`` records is never matched, and an
       entry that closes while the memory side is down completes with error
       responses.
     - ``+test=review``: a memory reset with a hot address in traffic. The
       message model.
   * - 9. The plan took 130 ps for a slice tree. ICGx1 and three or four
       BUFx12f levels at SS give 180 to 280 ps, and with the 320 ps trunk the
       far slices reach 500 to 600 ps, up to 620 ps with stock wire settings.
     - high, insertion target
     - A trunk of LVT BUFx16f on double-width M6 and M7 (about 230 ps),
       ``core_clk`` at the west end of the slice's south edge, the slice
       latency measured by a clock tree run on the placed slice before the
       top is built, and early offsets in preference to late ones.
     - The slice clock tree run in the trial netlist, and the insertion
       script at every level after the tree. With the slice tree built from
       its sinks, run 31 reads 491.5 to 565.7 ps flat at SS.
   * - 10. The record SRAMs stand flush with the west, east and north edges,
       so a 2 um ring and the tap halo fall outside the slice, into the top's
       M6 margin.
     - low
     - No rings on the record SRAMs. M5 straps cross their M4 supply pins.
     - The slice's power grid stage and the grid check of the slice's
       sign-off run.

Two observations changed the plan without being faults. The center channel
was estimated at 81% of its M4 and M6 tracks, so the event lines and scan
wires were moved to the margins beside the die edges, which leaves the center
channel about 60% full. The ASAP7 behavioural model of fakeregfile_128x64 has
one port where its LEF and Liberty have two, and the fakeregfile models OR the
write data into the row, so the project simulates its own SRAM models behind
the wrappers.

Further cases
=============

The plan with these fixes was checked again in the same way, against the
links between clock domains and levels, the queues of the top and the port
budgets. Every case below held for the plan and was fixed in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 26 26

   * - Failing case
     - Severity
     - Status
     - Fix
     - Covered by
   * - A. Credits granted to a link end that is still in reset are lost. A
       slice leaves reset first and grants its six input credits while the
       top is still in reset, and the top, once out of reset, starts with
       none and never sends to that slice. The same holds for the memory
       channels when the fabric and the block leave reset apart.
     - high, hang
     - held, fixed
     - Every link has an up level from each end. Credits are granted and
       counted only while both are high, and both ends forget them when
       either falls (*Crevasse-ACU at its ports*, section Credit links and up
       levels).
     - ``+test=channel``: the fabric end released 20 cycles after the block's
       end and the other way round, then ``mem_rst_n`` pulsed alone with the
       fabric running, each followed by traffic that must be answered.
   * - B. After a memory reset, an old response completes a reused entry.
       Entry e sends an update and waits. The memory reset completes e with
       errors and frees it, a new request reuses e, and the fabric's response
       to the old update then arrives and completes the new entry with the
       wrong old value.
     - high, wrong fetched values
     - held, fixed
     - The fabric discards its unanswered updates when the channel goes
       down, and the slice drops every response while its end is down and
       completes every WAIT entry with errors before the channel comes up
       again (*Crevasse-ACU at its ports*, section The block's end of a
       channel).
     - ``+test=channel``: a 200-cycle round trip and ``mem_rst_n`` alone at
       each of several cycles before the old response, then a request that
       reuses the entry and must get no error. ``+test=sweep`` moves each
       reset across the cycles around a memory response.
   * - C. Port budgets omit insertion delay. The plan did not say from which
       clock arrival the port budgets count. Counted from the pin, the
       egress flops at about 450 ps of insertion leave 611 - 450 = 161 ps of
       the response port's budget for clock to output and the route to the
       west edge.
     - medium, port timing
     - held, fixed
     - Port budgets count from the mean clock arrival at the port registers,
       which stand in the balanced tree within 30 ps of the mean, because the
       NIC's clock spine is balanced to the block's insertion delay at
       integration (this plan, section Timing budgets).
     - Sign-off's timing and clocks checks after the clock tree.
   * - D. Bypass starves a queued request. Slice 0's queue holds a request
       while a stream to slices 1 to 7 arrives at one per cycle. If an
       arriving request may bypass whenever its own queue is empty, every
       cycle's issue slot goes to the stream and slice 0's head waits as long
       as the stream lasts.
     - medium, unbounded wait
     - held, fixed
     - A queued head whose slice has a credit has priority. An arriving
       request bypasses only when its own queue is empty and no queued head
       can issue (this plan, section Top datapath).
     - ``+test=starve``: slice 0's queue loaded behind a full set and a
       stream to slices 1 to 7. Each queued request must issue within 16
       cycles of the later of its own issue time without the stream and its
       predecessor's issue, since round-robin delays add up down the queue.

Input queue change
==================

The change of the slice input queue, in which a waiting request holds back
only its own set, was reviewed after RTL freeze in the same way, from the
requirements, the change and the specification as built. Five faults were
shown, and each fix is part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 32 10 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11. Set 9 has no FREE way. A (set 9) closes a victim and is sent
       back. By the new issue rule alone nothing in the queue sees a way of
       set 9 free up, so A never issues again and set 9 stays blocked. By
       the rule as built, A is issued again in the cycle after every
       send-back and squashes another set's issue every other cycle, for up
       to 68 cycles.
     - high, hang or no gain
     - One FREE-way bit per set from the entry flops, registered a cycle
       ahead, wakes the request that holds the set. A request is never
       issued again merely because it was sent back.
     - ``+test=blocked_set``: one set full of OPEN entries and traffic to
       other sets behind it. The other sets merge at one per cycle and the
       waiting request completes. The pipeline model with two sets, and its
       first draft without the wake-up bit.
   * - 12. A (word H, fetch-add) is sent back in cycle n, and C (word H,
       fetch-add) enters a slot at edge n with its flag taken before A's was
       set. C issues first and opens the entry, and A then receives a value
       that includes C's operand although it was accepted first. In the
       mirror case E (set 9) enters blocked at the edge at which A succeeds,
       nothing clears its flag, and the set's requests fill the slots for
       good.
     - high, wrong fetched value, hang
     - An arriving request takes the same next-state rule as a waiting slot.
     - ``+test=arrival_race``: a same-word arrival in the cycle of a
       send-back and in the cycle of a success, with the fetched values
       checked against the serial order. The pipeline model and its two
       first drafts of the arrival's flag, and the reference model's cases
       of the issue order.
   * - 13. Sets 20 and 9 each hold four OPEN entries. B (set 20) closes its
       victim and is sent back, which sets the slice's single victim flag,
       so A (set 9) is sent back next with nothing closed. Its set frees a
       way only after an expiry and a round trip, about 108 cycles at
       TIMEOUT 32 and 387 at 255. A send-back for want of update FIFO room
       behaves the same way.
     - medium, throughput and a late update
     - A victim flag per slot, set at a send-back that closed a victim and
       cleared when the lookup succeeds. A request sent back with nothing
       closed for want of room is woken when the update FIFO has room.
     - ``+test=two_victims``: two full sets in one slice at TIMEOUT 255,
       with each victim's update leaving within the round trip. The
       pipeline model and its first draft with one victim flag.
   * - 14. A credit leaves the top's counter at edge 0 or 1, and its slot is
       written at edge 2, freed at edge 4 and counted again at edge 5, so at
       a hot slice's peak two or three credits are out beyond the occupied
       slots. With the queue sized by occupancy and a margin under three,
       the counter reaches zero and the request goes to the top's queue,
       whose backlog never drains at one request per cycle.
     - medium, throughput target
     - The need is measured from the lowest value of the top's credit
       counter with a deep queue (12 credits under the workload). The
       slice's fixed outline bounds the depth at 10, below that need, so
       the margin is taken on the throughput: depth 8 already meets the
       goal (*Crevasse-ACU plan*, section Sizes and margins).
     - The measurement in the run record *Slice input queue depth*, and the
       throughput figure of ``+test=workload`` at seeds 1 to 6. Partly
       fixed: a hot slice's counter still reaches zero for up to 82
       slice-cycles in a workload run.
   * - 15. The pipeline model had one set and the message model one set of
       two ways, so the oldest request whose set is not blocked was the old
       rule there, and faults 11 to 13 need two sets. The ports
       specification's row for one set with different addresses still said
       that the later requests of the slice wait, so a bench written from it
       would check the old rule.
     - medium, rule unchecked
     - A second set of one way in the pipeline model, with an arrival at
       every edge, cut elsewhere to keep ``make model`` under five minutes,
       and that row amended.
     - ``make model`` (about 4 minutes in all) and ``make -C model
       first_drafts``, whose four first drafts of the change each give
       their counterexample (*Crevasse-ACU models*, section
       Counterexamples).

On reading, the review held the tag row, entry state and operand forwarding
across a request of another set, the squash of a request of the same set
issued at a send-back, the timeout close's priority slot, credit return with
slots freed out of order, the clock gate and busy level with only blocked
requests queued, the wake-up by error completions while the channel is down,
a core reset in mid-wait, combining disabled while requests wait, every slot
blocked (a stall, not a deadlock), the scan, and the slot selection's timing
into the tag SRAM address (an estimate).

Spare cells and the metal-only change stage
===========================================

Release 1.1 gives both levels spare cells, a stage for metal-only changes
and margins on the sign-off figures. That work was reviewed in the same way,
from the requirements, the plan, release 1.0 as built and the rules of the
sign-off command. Five faults were shown. Each fix is part of release 1.1,
and each row stays open until the run or test that covers it has been made.

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 26 26

   * - Failing case
     - Severity
     - Status
     - Fix
     - Covered by
   * - 16. A spare flop on CORE_CLK that carries ``dont_touch`` before the
       clock tree is built stops the slice's own tree stage, which reconnects
       every sink, and the top's tree builder as well (ODB-0370). A spare
       flop left without a clock fails sign-off's constrained check, in the
       early run of CI too, and scan stitching stops on a flop that has no
       clock.
     - high, the flow stops
     - closed with release 1.1: the tree stages of both levels ran with
       their spares in run 35 (952 in the slice, 690 in the top), and both
       levels' sign-off ended in SIGNOFF PASS with them, the constrained
       check included (record *Release 1.1*)
     - The spares are created after global placement and scan stitching,
       with their inputs tied. Only the spare gates get ``dont_touch``. The
       spare flops are clocked as ordinary sinks of the tree, and their
       places are held by their placement status.
     - The clock tree stage of both levels, and ``signoff run --early`` on
       both levels in CI.
   * - 17. A bench run that forces the top's core-reset synchronizer to
       release late cannot count at sign-off. The sign-off bench may not
       reach inside the design, the design description of each level already
       lists twelve runs, the most that sign-off takes, an extra bench does
       not count at a release, and the gate-level run has no synchronizer
       name to force.
     - medium, the design check fails at both levels
     - closed at 72fb1d4
     - The late release of the top's core-reset synchronizer is a project
       test outside the sign-off bench, and the testbench notes cite it as
       the evidence for the ``link_in_up`` mutant. A new run that uses only
       the ports is chained onto an existing run.
     - The late core-reset project test in ``tests/``, which the testbench
       notes (*Appended tests and surviving mutants*) cite, run in CI and
       seen to fail with the mutant applied.
   * - 18. The GDS does not rebuild byte for byte, because the stream step
       writes a time stamp. The GDS files of runs 30 to 32 differ in their
       time stamps alone (record *Clean sign-off run*). A GDS checksum kept
       with the release fails on every rebuild, and the metal-only change
       would then take its base database for lost.
     - medium, false alarm on the base of the metal-only change
     - closed at both levels: the GDS is streamed without time stamps, run
       36 rebuilt the slice and run 38 the top, and every netlist, DEF and
       GDS equals run 35's recorded checksums, as does the slice's database.
       The top's database holds object ids in thread order and differs in
       370 bytes, so a database is compared through the DEF written from it
       (record *Release 1.2*)
     - Checksums of the final netlists, DEF files and databases are
       recorded with the exact ``make`` command. The GDS is compared by a
       layout XOR, or streamed without time stamps before the release
       build.
     - The clean release run, whose final netlists, DEF files and databases
       are compared with the recorded checksums and whose GDS is compared by
       a layout XOR.
   * - 19. On the routed database slew is repaired only by the ECO's load
       split, which picks nets over the Liberty limit of 0.32 ns, so a net
       at 0.30 ns is never picked and an aim under the limit is missed
       without a cause. The top's worst pin stayed at 0.3171 ns in run 32.
       An aim written into the committed SDC would turn an allowed miss into
       a sign-off failure. Release 1.0 repaired the slice's hold with a
       10 ps margin, and sign-off still read +3.3 ps at FF on the
       ``scan_in[0]`` port path.
     - medium, margin aims missed with no cause named
     - closed at the slice, open at the top: in run 35 the slice reads
       0.2807 ns and +11.9 ps at FF, and the top +10.6 ps at FF but
       0.3131 ns of slew. The top's miss now has a named cause: the last ECO
       round's reroute lengthened a net that the round had judged at its
       earlier extraction (record *Release 1.1*, section Causes of the top's
       missed aims). A round that reads the last extraction is not made
     - The ECO session splits nets over 0.29 ns, and the committed SDC keeps
       the specification's limits. The hold margin is set from the measured
       gap between the flow's hold repair and sign-off on that port path.
     - Sign-off's electrical and hold figures of the clean run, with the
       ECO's split threshold at 0.29 ns.
   * - 20. An incremental route of the changed nets moves other wires too.
       The router also moves neighbouring nets and clock trunks, marking
       wires FIXED does not stop it, and an ECO route can stop on nets that
       were not touched (DRT-1231). A ``[frozen]`` table that keeps the base
       layers, pins and outline compares cells and fill, not wires, so a
       change of one net could move other wires unseen.
     - medium, a change claimed as one net
     - closed with release 1.1: the trials on run 34's slice and on run
       35's, release 1.1's slice, each rerouted 4 nets and no untouched net,
       and their frozen checks passed (record *Release 1.1*)
     - In a scratch session read from the DEF, the other nets are held as
       special wires, the changed nets are routed, their wiring is spliced
       back, and the nets that the router names are rerouted. The trial
       change's ``[frozen]`` table names the layers that must stay.
     - The trial change's sign-off run, with its count of rerouted nets in a
       run record.

Drain register and revision 2, a metal-only change of the top
=============================================================

Release 1.2 adds the DRAIN register, BUSY bit 8 and revision 2 of the
identifier as a metal-only change of release 1.1's top. The change was
reviewed from the requirements, its change note, the specification and RTL
as released, the metal-only change stage and the sign-off command's rules.
Three serious and four minor faults were shown, and each fix is part of
release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 26 26

   * - Failing case
     - Severity
     - Status
     - Fix
     - Covered by
   * - 21. BUSY reads 0 while the top still holds responses. With 100
       requests outstanding and ``rsp_ready`` held low, every slice can read
       idle while up to about 120 responses wait in the top's response FIFO,
       collector and egress register, and a core reset then loses them.
     - high, lost responses
     - closed in run 39: the changed top's bench passes the drain with
       ``rsp_ready`` held low, on the RTL and on the final netlist
     - BUSY bit 8 ``top_busy``, the OR of the top's request and response
       occupancy on spare gates. The two terms left out are covered by the
       ingress register and by the slices' credits (specification, section
       Release 1.2 on spare cells).
     - The testbench's ``drain_stall`` test, and its check at every BUSY
       read of a drain that a 0 comes with nothing outstanding.
   * - 22. A drain bit in CONTROL stops the port under release 1.1's
       software, which writes 0xFFFFFFFF to CONTROL and expects 1.
     - high, a hang under existing software
     - closed in run 39
     - ``drain`` is bit 0 of DRAIN at 0x0010, which release 1.1 read as 0.
     - The release 1.1 CONTROL test, unchanged in the patched testbench,
       and its ``drain_register`` test, with 0x0010 out of the unmapped
       list.
   * - 23. A load split of a channel net cannot keep the frozen layers,
       since a net that gains or loses a pin loses all its wiring, and the
       worst-slew net runs on M4 and M6.
     - high, frozen or setup fails
     - closed in run 39: the slew aim is left to the next base release, and
       the change's frozen check passes with V4 to M7 kept. Run 39's route
       left 21 corner-spacing markers on M2 and M3, which sign-off's routing
       and DRC checks failed; the stage now checks each splice with the
       router's rules and lengthens the router's patches that form such
       markers (run 43, record *Release 1.2*)
     - The slew aim is not part of the change. The kept layers are derived
       from the removed and the new wiring of every changed net, and the
       stage reports both.
     - The change's stage report and its ``frozen`` check.
   * - 24. The checksum gate rests on a top rebuild that has never been
       made, so a difference in the top would stop the change inside
       ``make signoff``.
     - medium
     - closed in run 38: the top was rebuilt, and its netlist, DEF and GDS
       equal release 1.1's. Its database differs in id order alone, and the
       gate compares databases through their DEF (record *Release 1.2*)
     - Rebuild the top once in an empty folder before the change, and mend
       any cause of difference first.
     - Runs 37 and 38, in record *Release 1.2*.
   * - 25. The restitched chain changes polarity as well as length, since
       SDFHx1 has only QN.
     - low
     - closed: the shift simulation of the changed netlist passed every
       chain, with chain 24 at 2,098 flops and its output true and chain 25
       at 2,095 and inverted, as the hand-off's scan description of run 43
       gives them; that hand-off read back every view (record *Release
       1.2*)
     - The chain's new length and inversion count go into the hand-off's
       scan description, which is traced from the netlist.
     - The scan shift check on the changed top, and the hand-off's
       ``acu_scan.txt``.
   * - 26. "The second edge after the write" is ambiguous, and a test
       written from it could allow a request at edge n+2.
     - low
     - closed
     - Edge n is the edge at which ``drain`` becomes 1, the last request
       can be taken at edge n+1, and none later.
     - The testbench's mid-traffic ``drain`` test, which fails on a design
       that takes a request at edge n+2, and the reference model's edge
       tests.
   * - 27. Pairs of INVx4 are not at hand in the link clusters.
     - low
     - closed, moot: the change makes no slew split
     - None needed.
     - Not applicable.
