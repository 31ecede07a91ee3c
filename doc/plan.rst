==================
Crevasse-ACU plan
==================

Crevasse-ACU is the target-side atomic combining unit of a 400 Gb/s NIC, built
in ASAP7 with CORE_CLK at 850 MHz (1176 ps) at SS, 0.63 V, 100 C. Fetch-add,
AND, OR and unsigned min requests arrive at one per cycle on a 160-bit stream.
Each request is hashed by address onto one of eight identical slices. A slice
merges requests to one address into one entry of a 4-way, 32-set combining
buffer, sends one update per entry to memory over its own channel, and
rebuilds every requester's fetched value from the returned old value with an
exclusive prefix scan. The top collects the responses onto one 104-bit stream
and holds the registers behind a request and acknowledge port.

The formats, the hash, the protocols and the outcomes at the ports are
specified in *Crevasse-ACU at its ports*. This plan gives the structure
behind them, the physical plan, and the derivation of its sizes.

Levels and parameters
=====================

.. list-table:: Levels
   :header-rows: 1
   :widths: 26 14 14 12 8 10

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
     - Routed to
   * - slice, hardened
     - ``acu_slice``
     - ``u_slice0`` .. ``u_slice7``
     - 40,624 each (42,117 in the final layout)
     - 7
     - M6
   * - top
     - ``acu``
     - 1
     - 22,534 own (31,832 in the final layout)
     - 5
     - M7

The planned cells are each level's synthesized standard cells at
``COMBINE_DEGREE`` 4, SRAMs and slices not counted, as sign-off reports them
for run 32. Beside them stand the standard cells of run 32's final layouts,
which add the flow's buffers and, at the top, the link anchors. The size is
derived in section Sizes and margins, Cells. The eight slice instances are
written out one by one in the top, without a generate loop, so that their
physical names stay plain. One hardened layout serves all eight.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 34 14 38

   * - Clock
     - Ports
     - Period (func)
     - Domain
   * - CORE_CLK
     - ``core_clk`` (top and slice)
     - 1176 ps
     - all datapaths, SRAMs and the register file
   * - MEM_CLK
     - ``mem0_clk`` .. ``mem7_clk`` at the top, ``mem_clk`` at the slice
     - 1000 ps
     - memory side of each channel
   * - REG_CLK
     - ``reg_clk`` (top only)
     - 5000 ps
     - register port interface

The eight memory clock pins carry one clock, MEM_CLK, delivered in phase by
the memory fabric. The three clocks are asynchronous to one another. The modes
are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 by case analysis
and all three clocks run at 10 ns.

``COMBINE_DEGREE`` is the number of records per entry, a parameter of
``acu_slice`` with default 4 and legal values 2 to 4. It is never overridden
at the instance.

Slice ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 7 7 12 46

   * - Port
     - Dir
     - Width
     - Edge (own frame)
     - Use
   * - ``core_clk``
     - in
     - 1
     - south, west end
     - CORE_CLK
   * - ``mem_clk``
     - in
     - 1
     - north
     - MEM_CLK
   * - ``core_rst_n``, ``mem_rst_n``
     - in
     - 1
     - south
     - raw reset pins, synchronized inside
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - north
     - chains 0 and 1 on CORE_CLK, chain 2 on MEM_CLK
   * - ``in_valid``, ``in_data``
     - in
     - 1, 158
     - south
     - request link from the distribution register
   * - ``in_credit``
     - out
     - 1
     - south
     - one pulse per free input queue slot, D in all
   * - ``in_up``
     - in
     - 1
     - south
     - the top's core side is out of reset
   * - ``out_valid``, ``out_data``
     - out
     - 1, 104
     - north
     - response link, format of ``rsp_data``
   * - ``out_credit``
     - in
     - 1
     - north
     - pulse from the top's 2-entry skid buffer
   * - ``out_up``
     - out
     - 1
     - north
     - the slice's core side is out of reset
   * - ``mem_req_valid``, ``mem_req_data``, ``mem_req_credit``, ``mem_req_up``
     - out, out, in, out
     - 1, 128, 1, 1
     - north
     - update link of the memory channel
   * - ``mem_rsp_valid``, ``mem_rsp_data``, ``mem_rsp_credit``, ``mem_rsp_up``
     - in, in, out, in
     - 1, 72, 1, 1
     - north
     - response link of the memory channel
   * - ``cfg_combine_enable``
     - in
     - 1
     - south
     - quasi-static, from the register file
   * - ``cfg_timeout``
     - in
     - 8
     - south
     - quasi-static, 1 to 255
   * - ``slice_index``
     - in
     - 3
     - south
     - tied off for each instance at the top
   * - ``stat_open``, ``stat_merge``, ``stat_update``, ``stat_timeout``
     - out
     - 1
     - north
     - one-cycle CORE_CLK event pulses
   * - ``stat_busy``
     - out
     - 1
     - north
     - level, the registered clock gate enable

The slice request ``in_data`` is the request without its reserved bits, with
the set in bits 157:153 above it. Every slice output comes from a flop, and
every slice input is registered at or near the slice boundary, except the
``cfg_*`` inputs and ``slice_index``, which are quasi-static. The slice needs
its own index to rebuild the low address byte of an update, and one layout
serves all eight instances, so the index is an input and not a parameter.

Top datapath
============

#. The ingress register takes the request with a skid buffer behind it, so
   that ``req_ready`` comes from a flop.
#. The hash selects the slice and set. The request buffer, three two-port
   128x64 SRAMs side by side (158 of 192 bits used), runs as eight queues of
   16 rows, one for each slice. Each cycle at most one request enters the
   distribution register. A queued head whose slice has a credit has
   priority, so an arriving request bypasses its queue only when that queue
   is empty, no queued head can issue in the cycle and no queue read is in
   progress. Otherwise it is written to its queue. Heads issue round-robin
   over the queues whose slice has a credit, so a slice that waits for a free
   way holds back only its own traffic. ``req_ready`` falls only when the
   queue of the request in the ingress register cannot take it.
#. The distribution register drives one 158-bit bus with a one-hot valid east
   along the center channel, shared by all eight slices. The top holds D
   credits for each slice, one for each slot of the slice's input queue.
#. The response collector ends each slice's response link in a two-entry
   skid buffer. A round-robin arbiter moves one response per cycle into a
   collector register and from there into the response FIFO (128 rows of 104
   bits in two 128x64 SRAMs, bypassed when empty) and on to the egress
   register. The skid buffers lie along the response links and the FIFO in
   the west region, so the path between them is split by the collector
   register. The collector sends only while a registered room flag from the
   FIFO is high, which the FIFO keeps while more than eight rows are free, so
   that every response it sends is taken. A credit returns to the slice when
   its response leaves the skid buffer.
#. The register block registers the port on REG_CLK and passes each access to
   the core-domain register file by a four-phase request and acknowledge
   through two-flop synchronizers, with address and data held stable. The
   register file drives ``cfg_combine_enable`` and ``cfg_timeout`` to every
   slice and counts the slice events and the requests issued to each slice.
   The event pulses are registered at the counters before the increment,
   since they come from flops in slices up to 500 um away.

Order for one address is kept through the top, because an address maps to one
slice and each queue is a FIFO.

Links between top and slices
----------------------------

Both links of each slice follow the credit rule of *Crevasse-ACU at its
ports*, section Credit links and up levels. The top drives ``in_up`` (one
level for all slices) and each slice drives ``out_up``, both from flops that
rise once the driving side's core logic is out of reset. Each side registers
the other's level before its credit logic reads it (the slice ``in_up``, the
top each slice's ``out_up``), because the level crosses up to 500 um of the
die; a slice's first credit pulse leaves its flop one cycle after the slice
sees both levels high, when the top's copy is high too. The slice input queue
grants D credits and the top's skid buffer 2. Because a credit is counted only
while both levels are high, no request or response reaches logic that is in
reset, and the order in which top and slices leave reset is free.

Slice pipeline
==============

Latency is counted in CORE_CLK edges. Edge 0 is the edge at which
``req_valid`` and ``req_ready`` are both high and the ingress register loads.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Edge
     - Register or memory loaded
     - Work in the cycle before it
   * - 0
     - ingress register
     - port
   * - 1
     - distribution register
     - hash, queue bypass, credit check
   * - 2
     - slice input register (D-slot queue, ungated clock)
     - 600 um of buffered bus
   * - 3
     - tag SRAMs latch the set
     - set address from the input register
   * - 4
     - tag write, decision register
     - four compares on tag, opcode and state OPEN, victim choice, forwarding
   * - 5
     - operand SRAM latches the entry, record written to its bank
     - entry address
   * - 6
     - combined operand written
     - operand read-modify-write with same-entry forwarding

The uncontended path from acceptance to merge is six cycles against the
specification's limit of seven, from an idle slice as well, because the clock
gate opens from the ungated input register in time for edge 3. No repeater
stage is planned on the distribution bus. One would make the path seven
cycles, which is the limit.

Lookup and combine
------------------

The tag lookup and the combine are each a one-cycle loop, so that
back-to-back requests to one set, or to one entry, are handled at one per
cycle. The lookup reads the four tag rows of the set, compares tag, opcode and
state OPEN in every way, chooses the way, and writes the row back in the next
cycle. A request in the following cycle that reads the same set takes the row
being written from the decision register instead of the SRAM, since a read
during a write of the same row returns the old row. The combine reads the
entry's combined operand, applies the operation and writes it back, and
likewise forwards the value being written to a request of the same entry in
the next cycle.

A miss takes a FREE way. If no way is FREE, the oldest OPEN way of the set is
closed as victim, and the request is sent back to wait for a way (section
Closes). A request whose address matches an OPEN entry with another opcode
closes that entry and opens a new one. An entry that holds
``COMBINE_DEGREE`` records is never matched. The ages and the entry states
(FREE, OPEN, WAIT) of all 128 entries are also kept in flops, for the
timeouts, the victim choice and the channel-down sweep, with the opening order
of the four ways of each set for the victim choice. Ages are kept against a
shared 4-bit epoch counter that advances every P cycles, with P taken from
``cfg_timeout`` in the steps that *Crevasse-ACU at its ports* states. An
opening stores a 4-bit deadline in the entry, the epoch plus
``ceil((cfg_timeout - 1) / P) + 1``, which is never more than 15 epochs ahead,
and the entry expires when the epoch reaches it. It thus expires between
``cfg_timeout`` and ``cfg_timeout + 2P`` cycles after it opened, always at the
same cycle for P = 1. A flag, cleared at the opening, keeps the entry expired
after the epoch has moved past its deadline.

Requests enter the lookup from the input queue, whose D slots (section Sizes
and margins) free out of order, each when the lookup of its request
succeeds, with one credit returned to the top for each freed slot. At each
edge the queue issues the oldest request that is neither in the lookup stage
nor blocked. A set is blocked from the send-back of one of its requests until
that request's lookup succeeds. The request that was sent back holds its set,
and the later requests of the set wait behind it and issue after it in
arrival order. Requests of other sets keep issuing, in arrival order among
themselves. Requests of one address, and of one set, thus reach a successful
lookup in arrival order, and the order between sets is free, as it already is
at the response port. A request that issues at the edge at which a request of
its set is sent back is squashed and keeps its slot. A request of another set
issued at that edge goes on.

Each slot keeps a blocked flag, computed a cycle ahead from the send-back,
the success and the arriving request's set against the sets of the waiting
slots, so that the choice of the next slot and its set address into the tag
SRAMs at edge 3 start from flops. A slot's flag is set at the edge at which a
request of its set is sent back, and cleared at the edge at which the request
holding its set succeeds. A request written into a slot takes the same rule
in the same cycle. It is blocked if its set has a send-back in that cycle, or
if its set is held by a request that does not succeed in that cycle. A flag
taken from the slots alone, before that cycle's send-back or success, lets a
request of the word overtake the one sent back, or leaves the new request
blocked with nothing to release it.

Closes
------

An entry closes when it holds ``COMBINE_DEGREE`` records, when its age
expires, when it is chosen as victim, when a request with another opcode
matches it, or at once when ``cfg_combine_enable`` is 0. Every close passes
down the lookup pipeline as an operation of its own. A close for a full entry
travels with the request that fills it. A victim or mismatch close is made in
the lookup slot of the request that causes it, and that request is sent back.
A pending timeout close takes the next lookup slot ahead of any request, so a
slice that receives a request in every cycle still closes the entry, at the
cost of one slot for each timed-out entry. The next timeout is picked only
once the previous timeout close has left the decision register, so at most
one is in flight. The close takes the entry out of OPEN at its lookup, so
that no later request merges into it, and it reads the combined operand in
the operand stage with same-entry forwarding, so that it carries every
earlier merge. It then pushes the update into the update FIFO, or, while
``chan_down`` is high, marks the entry to complete with error responses.

A request is also sent back when its set has neither a FREE nor an OPEN way,
and when the update FIFO has no room for a close that its lookup needs. A
request that is sent back keeps its input queue slot and its credit, holds
its set, and looks up again once it is woken. It is woken by its set getting
a FREE way. The entry flops give one bit per set that is high while any way
of the set is FREE, and that bit, registered a cycle ahead, makes the request
holding the set eligible again. A request sent back with nothing closed
because the update FIFO had no room is woken instead when the update FIFO has
room again. Entries that complete with error responses while the channel is
down free their ways and wake waiting requests in the same way.

A request is never issued again merely because it was sent back, since each
such issue would take a lookup slot from another set while the way it needs
is still in use. A bit still high for a way that has just been opened costs
the waiting request one more send-back and nothing else.

Each slot keeps its own victim flag, set at a send-back that closed a victim
and cleared when the lookup of its request succeeds. A request whose flag is
set closes no further victim and waits for the way its victim frees. A
request of another set that finds no FREE way still closes its own victim, so
that its wait is one close-to-free time and not an expiry as well.

Storage
-------

.. list-table::
   :header-rows: 1
   :widths: 24 8 26 42

   * - Memory
     - Count
     - Use
     - Row
   * - fakeregfile_32x46 (two-port)
     - 4
     - one per way, 32 sets
     - address tag 40, opcode 2, record count 2, state 2
   * - fakeregfile_128x64 (two-port)
     - 1
     - combined operand, one row per entry
     - operand 64
   * - fakeram_256x128 (single-port)
     - 2
     - records
     - operand 64, request tag 15, source 24, 25 unused

The entry number is ``e = way * 32 + set``. Record ``i`` of entry ``e`` is in
bank ``i % 2`` at row ``2e + i / 2``. Each request writes one record and each
response reads one, so a bank sees two accesses per request. Merges write with
priority, and the scan reads the other bank.

Scan and output queue
---------------------

A memory response pops from the response FIFO and moves its entry, which must
be in WAIT, to the scan. The scan reads the records in arrival order, two per
cycle when both banks are free, forms the exclusive prefix (the old value,
then ``old op operand0``, and so on), and writes up to four responses into a
four-entry output queue in arrival order. The entry returns to FREE when its
last response is in the output queue. An error response from memory, or an
entry marked to complete with errors, gives every requester an error response
with value 0. The output queue drives the response link under the top's
credits.

Memory channel handling
=======================

The memory side of each slice (``acu_slice_mem``) runs on MEM_CLK and holds
both asynchronous FIFOs, each 8 deep with Gray pointers through two-flop
synchronizers. The update FIFO carries 121 bits (entry, opcode, word address,
combined operand) from the core side. The memory side pops it only while it
holds a request credit and sends the update on the channel with the rebuilt
word address in place. Memory responses enter the response FIFO, and the
memory side grants the fabric one response credit for each free slot.

The memory side keeps a ``down`` state, reset value 1. It is set while the
slice's memory reset is asserted, while its core reset (synchronized into
MEM_CLK) is asserted, or while ``mem_rsp_up`` is low. While it is set,
``mem_req_up`` is 0, the request credits are cleared, no update is sent,
every update in the update FIFO is popped and discarded, every arriving
response is dropped and no response credit is granted.

The memory side asks the core side for the handshake with a level
``down_request``, which is synchronized into CORE_CLK as ``chan_down`` (reset
value 1, on the ungated clock). ``down_request`` is set with ``down`` once the
synchronized ``chan_ack`` is low, and it clears when ``down`` clears, so that
every acknowledge answers the request that it sees. The core side answers with
the level ``chan_ack`` once it will push no further update, every entry in WAIT
has been marked to complete with error responses, and every response already in
the response FIFO has been popped and dropped. It then holds ``chan_ack`` high
until ``chan_down`` falls, so ``chan_ack`` rises and falls once for each
request. While ``chan_down`` is high, every entry that closes completes with
error responses instead of pushing an update, and every popped response is
dropped.

``down`` clears when all its causes are gone, the synchronized ``chan_ack``
is high, the update FIFO is empty as seen from MEM_CLK, and at least 16
MEM_CLK cycles have passed since ``down`` was set. ``mem_req_up`` rises once
the synchronized ``chan_ack`` has fallen again. A response credit or an update
is sent only in a cycle in which ``mem_req_up`` is high, since the fabric
counts each against the level of the same cycle. A response is accepted only
while the channel is up, and a popped response whose entry is not in WAIT is
dropped.

This handshake is what makes an old response unable to complete a reused
entry. The fabric discards its unanswered updates when the channel goes down,
the slice drops every response that arrives or waits while it is down, and
every WAIT entry is completed with errors before the channel can come up
again.

Resets
======

Each domain has an active-low reset pin. Every level synchronizes each reset
it uses with two flops in the target domain, and every flop is reset
synchronously, since the ASAP7 scan flops have no asynchronous reset. Each
asynchronous FIFO is cleared from both sides when either the core or the
memory reset of the slice is asserted, each synchronized into the side's own
clock. A side that clears passes its clear to the other side by a four-phase
request and acknowledge. Each side resets its pointers only while it sees the
other side clearing, so that neither side sees a pointer go back, and each
side reads as full or empty until the whole handshake has ended. The slice
clock gate is held open while a core or memory reset of the slice is asserted
and until both FIFOs have cleared, so that gated flops see the edges that
their synchronous reset needs.

The minimum lengths are 20 ns for ``core_rst_n`` and ``mem_rst_n`` and 40 ns
for ``reg_rst_n``, with the functional clocks running. The core reset must
cover the two-flop synchronizer (2 cycles), the opening of the clock gate
through its registered enable (2 cycles), and the synchronization of the core
reset into MEM_CLK that clears the memory side of the FIFOs (2 MEM_CLK
cycles), about 6 cycles of each clock. 16 cycles of each clock, or 20 ns,
leave more than twice that. The memory reset needs the same in the other
direction, and 20 ns give 20 MEM_CLK and 17 CORE_CLK cycles. The register
reset needs its synchronizer and one cycle to clear the port, 3 REG_CLK
cycles, and 40 ns give 8. The effects of each reset alone, and what the ports
show, are stated in *Crevasse-ACU at its ports*, section Resets and channel
down.

Scan and clock gating
=====================

The design has full scan with synchronous reset. The floorplan stage replaces
every flop of the synthesized netlist by its scan flop, and chains are
stitched by location after placement. A chain never mixes clocks. Each slice
has two CORE_CLK chains and one MEM_CLK chain, and the top has two CORE_CLK
chains and one REG_CLK chain and passes every slice chain straight to its own
pins, which gives 27 chains. The clock gates are ICGx1 cells behind the
``acu_clock_gate`` wrapper, with their test enable tied to ``scan_en``.

The MEM_CLK logic is ungated. The slice's CORE_CLK logic sits behind one clock
gate at the slice's clock root, except the input queue, the link credit
counters, the channel-down synchronizer and the busy logic, which are on the
ungated clock. The gate enable is computed in the cycle before each edge that
it passes, from the ungated input register and from busy flags that hold their
value while the gate is closed. It is high while any of these holds:

* a request in the input register or queue
* an entry OPEN or WAIT
* a valid in any lookup, operand, close, scan or update stage
* a response in the output queue, or a link credit not yet returned
* the memory side pending (its FIFOs not empty as seen from the core side, or
  its channel handshake not idle)
* a core or memory reset of the slice asserted or still clearing

The registered enable is the slice's ``stat_busy``. An entry is freed only
when its last response is in the output queue, so the gate cannot close
before that response is written.

Spare cells
===========

Both levels carry spare cells, so that a late functional fix can be made in
the metal layers alone. They are placed in clusters after global placement
and scan stitching (``flow/spares.tcl``), with every input tied low and no
net on any output, so they change no function and join no scan chain. One
cluster is a single row of LVT cells, the flavour of the design's flops and
of most of its logic, because a metal fix cannot change a cell's threshold
voltage and should see the delays of the logic that it replaces.

.. list-table:: One cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use in a fix
   * - ``inv``
     - INVx2
     - 2
     - inversion, or a pair as a hold delay
   * - ``inv_strong``
     - INVx4
     - 1
     - a stronger inversion or a load split
   * - ``buf``
     - BUFx4
     - 1
     - buffering a moved load
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - 2 each
     - gating a term, or any function from several
   * - ``and2``, ``or2``
     - AND2x2, OR2x2
     - 1 each
     - adding a qualifier or a term to an enable
   * - ``xor2``
     - XOR2x2
     - 1
     - a polarity or parity change
   * - ``aoi22``, ``oai22``
     - AOI22x1, OAI22x1
     - 1 each
     - a two-way select
   * - ``flop``
     - SDFHx1
     - 2
     - a new register stage
   * - ``tie_low``
     - TIELOx1
     - 1
     - ties every input of the cluster
   * - ``tie_high``
     - TIEHIx1
     - 1
     - a constant 1 for a fix, no net

A cluster is 7.776 um of one row, 2.10 um² (1.37 um² without its flops).
Instances are named ``spare_<cluster>_<kind>_<n>``, the tie cells
``spare_<cluster>_tie_low`` and ``spare_<cluster>_tie_high``, and the tie-low
net ``spare_<cluster>_low``. The gates and tie cells are ``dont_touch`` from
the start, the flops once the clock tree is built, and every spare is FIRM
after its first legalization, so that no later stage moves, sizes or buffers
it.

Placement
  Cluster centres lie on a square grid over each level's logic. A grid square
  gets a cluster when placed cells fill at least 20% of it and its centre is
  at least 3 um from any SRAM or slice. The slice's pitch is 13.5 um over its
  whole core, and the top's is 14 um over the west region, where its logic
  lies. The top also has a gates-only cluster at the centre of each column of
  slices on the north margin, the channel between the two rows and the south
  margin, where the links to the slices run. The links register only at
  their ends, so these clusters have no flops, which would stretch the top's
  register tree to the east end of the die.

Size
  The spares take about 2% of each level's standard-cell area, inside the 1.5
  to 2.5% that is usual for a block of this size. At one cluster for each
  13.5 to 14 um square of logic, every cell has a full mix within about 10 um,
  so that a fix adds only short M2 and M3 wires. A larger share would not
  fit the slice's fixed outline, whose design cells already fill 58.4% of the
  core at placement. The figures of each release are in the README.

Ties and outputs
  Every input of a spare gate, and the D, SI and SE inputs of a spare flop,
  are on the cluster's tie-low net. A fix takes the input that it uses off
  that net, and leaves the unused inputs on it. Outputs have no net until a
  fix gives them one.

Spare flops
  A spare flop is clocked as an ordinary sink of its level's tree, so that a
  fix finds it already balanced with its neighbours. In the slice, flops
  outside the memory-side fence are on the gated CORE_CLK, as are most of the
  slice's registers, and flops inside the fence are on MEM_CLK. At the top
  they are on CORE_CLK. A spare flop has no reset, because the kit's scan flop
  has none and the design resets synchronously through the D logic. It is on
  no scan chain, since it is placed after stitching with SE and SI tied low.

A metal fix that uses spares must also:

* use a spare flop only for logic of its clock. A register of the slice's
  ungated CORE_CLK logic (input queue, link credit counters, busy logic)
  needs the flop's CLK moved to a free-branch leaf net, and that branch's
  balance then checked again.
* give a new register a synchronous reset from a spare AND or NOR gate on
  its D input where the logic that it replaces has one.
* leave the scan chains as they are, or restitch one through the new flop's
  SI and QN in metal. A flop left off the chains is not tested by the scan
  patterns, and a restitched chain changes its length and inversion count,
  which the scan shift check and the test program must then be given.
* be timed again from extracted parasitics at every mode and corner, and pass
  sign-off with a frozen comparison against the release database. A hold miss
  can be mended only with spare inverter pairs and buffers, since no cell is
  added.

Release 1.2 on spare cells
==========================

Release 1.2 adds the DRAIN register, BUSY bit 8 ``top_busy`` and revision 2
of the identifier (*Crevasse-ACU at its ports*, section Draining the block)
in the metal layers of release 1.1's top, and in the same change returns each
response link's credit in the cycle in which its skid buffer slot frees. The
slice is not changed. The RTL and testbench changes are
``eco/acu_drain.patch`` and ``eco/acu_response_credit.patch``, which make
applies in that order to a copy of ``rtl/`` and ``tb/``, and the layout
change is ``eco/acu_drain.change``, which ``make top-metal-change`` applies to
the base top's final database. ``eco/map_drain.py`` writes the change file
from the base top's final netlist and DEF.

Function
  ``drain`` is a register of the register file on CORE_CLK, with a
  synchronous reset from the core reset, so the register reset does not
  reach it. Its value gates the D input of ``req_ready``, which is still the
  register that drives the port. ``top_busy`` is the OR of the top's
  occupancy: the ingress register, any request queue that holds a request,
  the distribution's queue read in flight, the two registers ``sent`` and
  ``sent_seen``, the collector's output register, and the response FIFO's
  stored rows, row read, staging entries and egress register.

Terms left out
  The skid register of the ingress is loaded only while the ingress register
  is full and not taken, and it empties into that register, so it holds a
  request only while the ingress register does. A response in one of the
  collector's skid buffers holds a credit of its slice's link, and that
  slice's BUSY bit stays 1 until the credit is back at the slice, which is
  after the response has moved on to the collector's output register. The
  testbench checks the whole rule at the ports: every BUSY read of 0 during
  a drain comes with no request outstanding and no response undelivered.

Handover to a slice
  A slice registers its BUSY bit from its clock-gate enable, which rises one
  cycle after a request lands in its input queue. A request that leaves the
  distribution register would otherwise be visible in no BUSY bit for two
  cycles, so ``sent`` holds the cycle in which a request leaves (a bypass or
  a queue read one cycle earlier), and ``sent_seen`` the cycle after it.

Response link credit
  A skid buffer grants a credit while its occupied and promised slots number
  fewer than two, and the slot that the collector takes in a cycle counts as
  free in that cycle. The credit register is then set at the edge at which
  the response leaves, and the loop is the four cycles of section Sizes and
  margins, Top skid buffer. Each link of release 1.1's netlist has one net
  for ``credit_next`` (or its inverse), which feeds the credit register and
  both ``granted`` registers. The change moves that net's loads to
  ``credit_next | (head_take & link_up & ~granted[1] & ~(tail_valid &
  granted[0]))``, which is the patched RTL's ``credit_next`` because
  ``head_take`` is high only with ``head_valid``. The arbiter's grant and
  these registers all lie in the collector's region.

.. list-table:: Function on spare cells
   :header-rows: 1
   :widths: 22 30 48

   * - Function
     - Spares
     - Existing nets used (RTL signal)
   * - DRAIN select
     - AND2, two NOR2, NAND2
     - ``_18287_`` (``access_address[15:6] == 0`` and bit 3 low),
       ``_16163_`` (bits 1:0 low), ``_15951_`` (bit 2), ``_00001_``
       (``~access_address[4]``), ``_15944_`` (bit 5)
   * - write enable and hold mux
     - NOR2, NAND2, inverter, AOI22
     - ``_00188_`` (``~access_pending``), ``_00187_`` (``~access_write``),
       ``_18378_`` (``access_wdata[0]``)
   * - ``drain`` register and its reset
     - flop, NOR2, inverter
     - ``_09148_`` (the core reset of the register file)
   * - read-back and ID bit 0
     - NAND2, inverter, OAI22 on the D input of ``cross_rdata[0]``
     - ``_16160_`` (``access_pending & ~access_write``), ``_16171_`` (read
       of ID), ``_06895_`` (release 1.1's read-data bit 0)
   * - ID bit 1
     - OR2 on the D input of ``cross_rdata[1]``
     - ``_16171_``, ``_06894_`` (release 1.1's read-data bit 1)
   * - ``req_ready`` gate
     - AND2 on the D input of ``req_ready``
     - ``_08343_`` (release 1.1's next ``req_ready``)
   * - ``sent`` and ``sent_seen``
     - two flops, three NOR2
     - ``net10341`` (``bypass``), ``_08639_`` (the distribution's
       ``read_pending``), ``_09148_`` (core reset)
   * - ``top_busy``
     - eight NOR2, five NAND2, four AND2, two flops copying
       ``ingress_valid`` and ``rsp_valid``
     - ``_08619_`` to ``_08632_`` (each queue not empty), ``_00073_``
       (``~read_pending``), ``net17059`` (``~collect_valid``), ``_08584_``
       (``stored != 0``), ``net18116`` (the FIFO's ``read_pending``),
       ``_15589_`` and ``_00166_`` (``stage_count``), ``_08346_`` and
       ``_08219_`` (the D nets of ``ingress_valid`` and ``rsp_valid``)
   * - BUSY bit 8
     - NAND2, NOR2, OR2 on the D input of ``cross_rdata[8]``
     - ``_16160_``, ``net10835`` (``select_busy``), ``_06887_`` (release
       1.1's read-data bit 8)
   * - credit of each response link
     - per link: NAND2, inverter, NOR2 and OAI22 for the freed slot, and an
       inverter and NAND2 (or one AND2 where the net carries the inverse)
       for the new ``credit_next``
     - per link: ``credit_next`` or its inverse, ``head_take`` (the
       arbiter's grant), ``link_up``, and the QN nets of ``tail_valid``,
       ``granted[0]`` and ``granted[1]`` (or their D nets, for a copy on a
       spare flop), each found when the change file is written. Where the
       grant has no net of its own wired on M4 or below (link 4), an AND2
       forms ``head_take`` from ``head_valid`` and ``~head_valid |
       head_take``, the inverse of the head register's hold term.

The drain part of the change uses 43 spares in 16 of the 30 west-region
clusters: 16 NOR2, 9 NAND2, 6 AND2, 2 OR2, 3 inverters, an AOI22, an OAI22
and 5 flops. The credit part takes six spares a link, one more for each
tap that the netlist holds only inverted, and a flop for each register that
is copied, from the spares that the drain part leaves: 54 spares in all. The change file lists
each spare with its distance.

Nets
  Each existing net is found by simulating, with biased random values of
  every register, the cone of the register that reads it, and matching the
  RTL signal's function. Of several nets that carry a signal, the one wired
  lowest is taken, and a lower copy is looked for only through buffers and
  inverters. Every net of the outputs of ``ingress_valid`` and ``rsp_valid``
  runs on M5 or M6, so each is copied onto a spare flop from its own D net,
  which is wired on M4 and below. A skid buffer's ``tail_valid`` or
  ``granted`` register whose output nets of the needed polarity all run
  above M4 is taken from its other polarity with a spare inverter, else
  copied the same way, and a D net wired above M4 stops the mapping. Before the change
  file is written, it is applied to the netlist in memory. Each copy must sit
  on its register's D net, and each link's credit and ``granted`` registers
  are simulated, with every copy holding its register's state, against
  release 1.1's logic fed the patched ``credit_next``. Any difference stops
  the mapping.

Spares
  A gate takes the free spare of its kind nearest to the mean of its inputs'
  drivers and its loads, which are placed in turn, so the logic lies beside
  the registers that it reads. A tapped net with less than 100 ps of setup
  slack at SS in the base (the base's slack at the loads of each changed
  net, ``eco/acu_drain_base_slack.txt``) weighs eight times in that mean, and
  the gates that read one take their spares first, so that such a net stays
  short and the new net carries the distance. Such a gate takes no strong
  spare: an INVx4's input (2.25 fF at SS) is twice an INVx2's. The drain
  part's spares are 0.9 to 13.9 um from that point (6.7 um on average) and
  the credit part's 0.4 to 22.8 um (7.4 um); the change file gives each.

Layers
  Every net that gains or loses a pin loses all its wiring, and in the
  drain part alone 20 of the 101 such nets had wires on M4: ten of the
  clusters' tie-low nets, three of the scan enable nets that the restitched
  flops join, and seven of the tapped nets. The change file therefore lets
  the new wiring use M2 to M4. The change touches M1 to M4 with V1 to V3,
  and leaves V4, M5, V5, M6, V6 and M7 as the base has them.

Scan
  Each flop in use is restitched into a CORE_CLK chain in metal:
  SE from the tie-low net to the scan enable net of the chain's flop, SI from
  that flop's QN, and its own QN to the SI of the flop that came next. The
  hop is the nearest one on M1 to M3 whose flops are on the spare's own clock
  leaf where one is near. SDFHx1 has only QN, so each inserted flop also
  inverts the rest of its chain. The scan shift check traces each chain's
  length and polarity, and the hand-off's scan description
  (``acu_scan.txt``) gives them.

Floorplan
=========

Slice
-----

The slice core is 113.184 um wide and 136.080 um tall, 1.2 times taller than
wide. It was set from the first synthesized netlist (4,310 um² of cells,
3,498 um² of SRAMs and 95 um² of taps) at 52% utilization, by the rule derived
in the section on sizes below, and is now fixed so that the top can be
floorplanned around it. The later netlist, with faster adders on the combining
loops, places at 53.7%.

The request link and ``core_clk`` enter on the south edge (``core_clk`` at its
west end), and the memory channel and response link leave on the north edge,
so data flows south to north. The two record SRAMs stand against the west
and east edges, flush with the north edge, with their pins facing inward. They
get no ring, since the outline leaves no room outside them, and M5 straps
cross their M4 supply pins. The four tag SRAMs sit near the south edge beside
the lookup logic, and the operand SRAM is at the center. The MEM_CLK logic
sits at the north edge beside its pins. Signals use M2 to M6, and the supply
pins are M6 straps.

Top
---

The eight slices stand at the east in two rows of four, slices 0 to 3 in the
north row and 4 to 7 in the south row, each row ordered west to east, with
12 um channels between them. North-row slices are placed R0 and south-row
slices MX, so every slice's north edge faces the nearer die edge, where its
memory channel pins stand, and every south edge faces the center channel.
The north and south die edges keep a 25 um margin beside the slices for the
four response links, the event lines, the busy levels and the scan wires on
M4 and M6, since the slices use M6 and the top has only vertical M7 above
them, and the east edge keeps a margin of the same width. The
distribution bus, its valids, credits and up levels, the configuration
signals, the resets, ``scan_en`` and the CORE_CLK trunk run in the center
channel. The top's own logic, its five SRAMs, and all request, response,
register, clock, reset and test pins are in the west region. The die is about
632 um by 316 um, with a west region about 147 um wide. The request buffer
SRAMs stand just north of the center line and the response FIFO SRAMs just
south of it, near the east side of the west region where the distribution
bus and the response links meet.

Every link that leaves a slice's die-facing edge for the west region (the
response data, valid and credit, the up level, the events and the scan data,
118 for each slice) passes a pair of inverters in a region 24 um wide at the
west end of its margin. Drawn straight from a slice pin to the response
collector, such a link crosses slices, where the top has no horizontal
layer, and the placer's repair buffers then land in the channels between
slice columns. The anchor splits each link into a wire along the margin and
a wire inside the west region, which the placer, the repairs and the router
all follow.

The global router keeps 90% of M2 in reserve in the margins (from one
margin's width west of the slices to the die's edges), and it runs with
``-resistance_aware``, which moves timing-critical nets to the layers of
least resistance. Without either, the response link of slice 7 took two
runs of over 100 um of M2 (46 ohm per um) and missed setup by 112.9 ps
after routing (run 24).

.. list-table:: Pin sides at the top
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Side
   * - request, response, register port, ``reg_clk``, resets, scan
     - west
   * - ``core_clk``
     - west, at the southwest corner
   * - memory channels 0 to 3 with ``mem0_clk`` .. ``mem3_clk``
     - north, each beside its slice
   * - memory channels 4 to 7 with ``mem4_clk`` .. ``mem7_clk``
     - south, each beside its slice

Clocks and schedule
===================

CORE_CLK enters at the southwest corner of the top and reaches the eight
slice clock pins and the top's own registers and SRAMs. Every CORE_CLK sink,
slice flops and SRAMs included, is balanced to the far slices' latency, so the
slice tree is built first and its insertion is carried to the top in the
slice's timing views.

Slice tree
----------

The slice's CORE_CLK tree is built by ``flow/slice_clock_tree.tcl`` from its
sinks, and the stock tree builder builds only the MEM_CLK tree. A BUFx24
root beside the clock pin drives the clock gate and the free branch. The
clock gate is moved to the centre of its sinks and sized to an SLVT ICGx4,
with a BUFx24 beside it. The gated registers are split by median cuts of the
longer extent. A branch buffer stands at the centre of each quarter and of
each sixteenth of them, and a leaf buffer drives each group of at most 32
sinks within 30 um. The free registers (the input queue, the link credits and
the busy logic) lie in a band along the south edge with a few outliers, so
their leaves are formed first and a branch buffer then takes at most 12
nearby leaves within 50 um. A root buffer at the centre of the free
registers drives those branch buffers. Each SRAM has a leaf beside its clock pins, fed
by an SRAM branch buffer at the gate. Every tree buffer is SLVT.

.. list-table:: Slice CORE_CLK levels from the pin
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Gated registers
     - Free registers
     - SRAMs
   * - 1
     - root (BUFx24)
     - root (BUFx24)
     - root (BUFx24)
   * - 2
     - clock gate (ICGx4)
     - delay buffers (BUFx2)
     - clock gate (ICGx4)
   * - 3
     - gate buffer (BUFx24)
     - free root (BUFx16f)
     - delay buffers, SRAM branch (BUFx16f)
   * - 4
     - quarter branch (BUFx16f)
     - branch (BUFx16f)
     - SRAM leaf (BUFx16f)
   * - 5
     - sixteenth branch (BUFx16f)
     - leaf (BUFx16f)
     -
   * - 6
     - leaf (BUFx16f)
     -
     -

The free and SRAM branches are held to the gated registers' mean arrival by
BUFx2 delay buffers at their roots. The count is set on placement parasitics
when the tree is built and set again in each ECO round from the extracted
wires (``flow/slice_clock_balance.tcl``). The table counts each chain of
delay buffers as one level. In run 30 the free branch has four and the SRAM
branch three, so counted cell by cell from the pin the gated registers are at
stage 7, the SRAMs at stage 8 and the free registers at stage 9. A single
branch level of eight buffers, each over 18 leaves and about 230 um of wire,
was tried first. The global routes made that stage 114 ps long against 51 ps
on placement parasitics, so the gated registers came out 43 ps after the free
ones (run record *Slice CORE_CLK tree from its sinks*).

The clock pin stays at the west end of the south edge. At the middle of the
edge it would shorten the slice's root wire by about 55 um and lengthen the
top's spine trunk by as much.

.. list-table:: Slice insertion from its pin at SS, late with the 5% derate
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tree
     - Least
     - Mean
     - Most
   * - stock tree builder, placement parasitics (run 22)
     - 292 ps
     - 331 ps
     - 358 ps
   * - own tree, placement parasitics (run 27)
     - 214 ps
     - 224 ps
     - 242 ps
   * - stock tree builder, slice view (run 22)
     - 211 ps
     -
     - 304 ps
   * - own tree, slice view (run 27)
     - 186 ps
     -
     - 223 ps
   * - own tree, placement parasitics (run 30)
     - 206 ps
     - 220 ps
     - 246 ps
   * - own tree, routed slice (run 30)
     - 216 ps
     - 230 ps
     - 252 ps
   * - own tree, slice view (run 30)
     - 186 ps
     -
     - 230 ps

The tree figures count from the slice's ``core_clk`` pin with the port's
driving cell of the constraints, which the slice's timing views leave out.
The views' figures are the least and most clock tree paths of the routed
slice, written by ``write_timing_model``. The rows of run 30 come from the
clock tree stage's latency report (placement parasitics), from
``scripts/schedule_paths.tcl`` on the final netlist and SPEF (routed slice),
and from the slice's SS timing view, each in run 30, a ``make signoff`` from
a clean checkout of commit b6a5a58 (*Crevasse-ACU clock schedule*, section
Trees of the slice). The slice then carries the input queue change, which
runs 22 and 27 do not.

Top tree
--------

The top's tree is built in two parts. The stock tree builder builds the
register tree of the top's own flops, from the port, with the slice clock
pins and the top's SRAM clock pins taken off the net. Each SRAM clock pin is
then hung on the nearest leaf of that tree. The slices are reached by a spine
built by ``flow/clock_spine.tcl``: BUFx16f buffers every 200 um from the
port up the west edge and east along the centre channel to its midpoint,
then a balanced branch to the midpoints of the west and east column pairs and
on to each of the four slice columns, where one buffer drives the north and
the south slice's clock pin, 13 um apart across the channel. Every column is
the same wire length from the channel's midpoint. Finally a chain of BUFx2
buffers, ahead of a BUFx16f that stands beside the register tree's root,
delays the top's flops until their mean arrival at SS is 30 ps after the
slices' registers, within 10 ps, the slices' registers being taken as each
slice pin's arrival plus the insertion that the slice's view states. The
chain and the register tree take 0.63 of their SS delay at FF, and the spine
with the slice trees 0.73, so the offset puts the top's registers about as
far before the slices' at FF as after them at SS.

Every clock net whose loads are all buffers (the spine, the chain and the
inner levels of the register trees) has a non-default rule of double
spacing on M6 and M7, which brings its extracted capacitance to about
0.1 fF per um. Its layer range stays M4 to M7, because held to M6 and M7
such nets left the global route overflowing. Double width was tried first
(run 25) and dropped: M6 and M7 wires off their preferred direction may not
be an even multiple of the minimum width (M6.W.3 and M7.W.3), and the kit's
extraction rules hold one width per layer, so a wide wire is extracted with
the minimum width's resistance (12.8 ohm per um on the spine's M6).

The chain is set on placement parasitics, which put the top's registers
91 ps later than the routed tree did in run 24 (the chain's 2 um nets and
its 218 um wire to the tree's root were estimated with twice their
extracted capacitance). Each ECO round therefore sets the chain again from
the extracted wires (``flow/clock_balance.tcl``): it adds or takes out
buffers at the chain's port end, where every net is a few microns long,
until the top's mean is within 10 ps of its target. The chain is SLVT, like the trees
that it is balanced to. An LVT chain matched at SS left the top's registers
70 ps ahead of the slices' at FF (run 25).

The tree builder was tried first with the slices on its macro tree. It drove
four slice pins from one buffer over about 400 um of wire (550 ps of slew,
the pins 513 ps after the port) and then delayed the top's register tree by
27 buffers to match, so every CORE_CLK sink was near 800 ps.

.. list-table:: CORE_CLK insertion at SS, plan and built trees
   :header-rows: 1
   :widths: 24 11 11 11 11 11 21

   * - Segment
     - Plan
     - First tree
     - Run 24
     - Run 26
     - Run 31
     - Basis of the measure
   * - corner to the slice pins, about 700 um of route
     - 230 ps
     - 401 ps
     - 395 ps
     - 294 ps
     - 287 ps
     - first tree on placement parasitics (clock wires taken on M5), runs 24, 26 and 31 extracted
   * - slice tree from its pin
     - 180 to 280 ps
     - 293 ps
     - 304 ps
     - 304 ps
     - 230 ps
     - the slice view's ``max_clock_tree_path``, clock-tree database for the first tree, routed slice after (run 22 for runs 24 and 26, run 30 for run 31)
   * - slice registers, mean
     - 410 to 510 ps
     - 694 ps
     - 699 ps
     - 598 ps
     - 514 ps
     - pin plus the view's insertion
   * - top registers, mean, after the delay chain
     - balanced
     - 700 ps
     - 611 ps
     - 592 ps
     - 545 ps
     - runs 24, 26 and 31 extracted, without derates (run 31 aimed at 544 ps in its second ECO round)
   * - every CORE_CLK sink, flat, most
     - under 600 ps
     - not built
     - 722.5 ps
     - 614.3 ps
     - 565.7 ps
     - ``scripts/clock_tree.tcl``, 5% late derate

The first tree and run 24 routed the spine on M4 and M5 at minimum width,
at about 50 ps per 100 um with a BUFx16f every 100 um. From run 26 on it runs
on M6 and M7 (165 um of M7 up the west edge, M6 along the centre channel)
with a BUFx16f every 200 um, at about 40 ps per 100 um extracted, against
the plan's 30 ps. The plan took half the wire resistance, which the
extraction does not give. In run 26 the stock slice tree took 304 ps from
its pin, and in flat timing the earliest and the latest sinks inside one
slice arrived 95 ps apart, so the latest sinks missed the insertion limit by
14.3 ps. The slice's own tree (section Slice tree) takes 230 ps, so in run 31
the flat insertion is 491.5 to 565.7 ps at SS, with 74.2 ps of skew at SS and
65.7 ps at FF. The latest sinks are now the top's registers, which stand
30 ps after the slices' by design (*Crevasse-ACU clock schedule*, section
Insertion and skew). In run 30, whose top had one ECO round and a chain of
18 buffers, the most was 549.6 ps. The second round's chain buffer of run 31
moved the top's registers 16 ps later.

Leaf nets at both levels are routed on M2 and M3: the global router keeps
the clock layer range only for clock nets without register pins, and a leaf
net is a signal to it. On the routed slice one such leaf had 4.3 kohm of
wire and gave 117.6 ps of clock-pin slew at TT, and the top's worst leaf
gave 115.2 ps, against 60.

Skew stays under 100 ps outside scheduled groups. The port registers of the
request, response and register ports are in the balanced tree, within 30 ps of
the mean arrival. The slice meets setup after its tree without scheduled
offsets (in run 30, +2.5 ps at SS on placement parasitics after the tree and
+17.5 ps at sign-off), so the clock schedule
(``constraints/clock_schedule.tcl``) is empty. Offsets for the tag
SRAM clocks, the operand SRAM clock and the scan's prefix stage remain the
planned remedy if the routed timing of those paths fails. A late offset adds
to the far slices' insertion, so the schedule uses early offsets where it can.
Each offset is listed with its reason and is met within 15 ps. Hold is
repaired at FF with a margin of 10 ps, and hold buffers stay under 10% of the
cell area at each level. MEM_CLK has a short local tree in each slice from the
pin beside its channel, and REG_CLK a local tree in the west region.

Power
=====

The slice grid has M1 and M2 rails, M5 straps 2.7 um apart and M6 straps
5.4 um apart. No SRAM
has a ring: M5 straps 1.08 um apart cross the M4 supply pins of every SRAM
and join the M6 straps above, because the record SRAMs stand flush with the
slice edges and because the tag SRAMs dropped 22 mV (3.2%) when only the
core's straps, 5.4 um apart, reached their pins. The top joins the slice M6
straps with M7 straps. Static IR drops of the two levels add, so the specification's 3% per
rail is shared out: 1% (6.3 mV) inside the slice and 2% (12.6 mV) at the top.

.. list-table:: SRAM power taken for the IR analysis
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Memory
     - Each
     - Per slice
     - Top
     - Die
   * - fakeram_256x128
     - 2.4 mW
     - 2 (4.8 mW)
     -
     - 38.4 mW
   * - fakeregfile_128x64
     - 1.6 mW
     - 1 (1.6 mW)
     - 5 (8.0 mW)
     - 20.8 mW
   * - fakeregfile_32x46
     - 0.8 mW
     - 4 (3.2 mW)
     -
     - 25.6 mW
   * - total
     -
     - 9.6 mW
     - 8.0 mW
     - 84.8 mW

Each slice thus draws about 15 mA for its SRAMs at 0.63 V. The cell power
comes from the activity of the testbench's sustained workload.

Timing budgets
==============

All budgets are at SS with 5% OCV and the specification's uncertainty (setup
35 ps on CORE_CLK, 30 ps on MEM_CLK, 150 ps on REG_CLK, hold 8 ps). Port
budgets count from the mean arrival of the port's clock at the port registers,
since the NIC's clock spine is balanced to the block's insertion delay at
integration.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Path
     - Content
     - Budget
   * - tag lookup loop
     - SRAM clock to data 218 ps, 240 ps with the 10% derate of a typical-only
       view, forwarding mux, four 40-bit compares, victim choice, tag write
       setup 50 ps
     - about 600 ps of 1141 ps (estimate)
   * - combine loop
     - SRAM 240 ps derated, forwarding mux, 64-bit adder or unsigned min,
       write setup
     - about 650 ps of 1141 ps (estimate)
   * - links between top and slice
     - one CORE_CLK cycle from a register at the top to a slice port register
       or back. The top's share covers its register's clock to output, about
       600 um of buffered wire at 50 ps per 100 um, and the skew between the
       two trees.
     - top 700 ps, slice 1176 - 700 - 35 = 441 ps
   * - memory ports at the slice
     - the top's own share is a port buffer and about 30 um of wire from the
       slice's north edge to the die edge. The top times the channel through
       the slice's timing view, whose arcs start at the ``mem_clk`` pin and
       carry the slice's MEM_CLK insertion, so the slice's share counts from
       that pin, not from its mean arrival: its own insertion (about 100 ps)
       comes out of its share, and its inputs get hold repair for it
     - top 30 ps, so the slice is held to 530 ps outside its ``mem_clk``
       pin and has 1000 - 530 - 30 = 440 ps inside, its insertion included
   * - request port
     - 470 ps outside
     - 1176 - 470 - 35 = 671 ps to the ingress flops
   * - response port
     - 530 ps outside
     - 1176 - 530 - 35 = 611 ps from the egress flops
   * - memory ports
     - 500 ps outside at 1000 ps
     - 1000 - 500 - 30 = 470 ps inside
   * - register port
     - 2.75 ns outside at 5 ns
     - 5000 - 2750 - 150 = 2100 ps inside
   * - clock crossings
     - Gray pointers, clear handshakes and other levels into two-flop
       synchronizers, and the held register-port address and data
     - 1000 ps, one MEM_CLK period and less than either other period, with
       clock latency ignored
   * - FIFO words
     - a word is read only after its pointer has passed the synchronizer, two
       or more cycles of the reading clock after it was written
     - 1800 ps, under two MEM_CLK periods, with clock latency ignored

Figures that rest on the typical-only SRAM views are estimates: every SRAM
path, the two loops above, and the SRAM share of the power.

Sizes and margins
=================

Input queue
  The top spends a slice credit when the distribution register loads (edge
  1) for a request that bypasses its queue, and a cycle earlier, at the
  queue read, for a queued one. The request is written into a slot at edge 2
  and issues at edge 3 at the earliest. Its slot frees at edge 4, when its
  lookup succeeds and the credit pulse is registered, and the pulse is
  counted again at the top at edge 5. A credit is thus out for four or five
  cycles while its slot is held for two, and at one request per cycle into
  one slice four or five credits are out with two slots taken. A request that
  is sent back holds its slot and credit until its lookup succeeds, up to
  R = 68 cycles after a victim close, and the later requests of its set are
  held behind it. Slot occupancy leaves out the credits in transit, so the
  depth is sized from the credits.

  The sustained workload at seeds 1 to 6 and the random runs were run with a
  queue and credit counter of 16, and the lowest value that the top's credit
  counter of each slice reached was read. The deep queue's depth less that
  value is the most credits that one slice held at once. Under the workload
  it was 9 to 12 (12 at seeds 3 and 6, where one slice had two sets blocked
  at once, one of them holding 8 slots). Two of the random runs stall the
  response port and drive one slice's counter to zero at every depth, so
  they set no depth. A depth of that need plus a margin of 2 slots, 14,
  would take about 4 more points of placed utilization, at the measured
  cost of about 1 point for each slot, which the fixed outline does not
  leave.

  The input queue depth D is 10, the bound of the fixed outline, and the
  top's credit counter for each slice holds D. It is below the deepest need
  of the workload, so a hot slice's counter still reaches zero for up to 82
  slice-cycles in a run, and those requests wait in the top's queues. The
  margin is taken on the throughput instead: depth 8 already gives 1000 at
  seeds 1 to 6 with ``req_ready`` never low after the first acceptance, and
  depth 10 gives the same with 2 slots more (run record *Slice input queue
  depth*). D is no less than 6, which one request per cycle into one slice
  needs over a credit loop of up to six cycles.

Top skid buffer
  A response sent at edge n is in the top's skid buffer at n+1, leaves it at
  n+2 at the earliest, and its credit is usable by the slice for n+4. Two
  credits over a four-cycle loop carry 0.5 response per cycle from one slice,
  four times the average share of 1/8, and enough for one entry's four
  responses to leave the output queue within eight cycles.

Top queues
  128 rows is the depth of one 128x64 SRAM, and three side by side hold a
  158-bit request. Eight queues of 16 rows hold back a slice whose credits
  have run out without holding the others. A request that waits for a way
  holds back only the later requests of its set, for up to R = 68 CORE_CLK
  cycles (the close-to-free time derived in *Crevasse-ACU at its ports*,
  section Throughput). In that time spread traffic brings 68 / 256, about 0.3
  further requests to the set, and one hot address that takes 1/32 of all
  requests, as in the sustained workload, brings about 2. They wait in the
  slice's slots while the rest of the slice's traffic goes on, so the slice's
  credits run out only when its waiting, held and in-transit requests take
  all D slots. Note that one request issues per cycle, so under an offered
  load of one request every cycle the backlog that a slice leaves in the
  queues never drains. It drains only in cycles in which no request arrives,
  and at a sustained full load those are the cycles in which ``req_ready`` is
  low.

Response FIFO
  128 rows is again one SRAM depth, and two side by side hold the 104-bit
  response. It absorbs a 128-cycle stall of ``rsp_ready`` at one response per
  cycle before the skid buffers, the output queues and then the request port
  are held.

Asynchronous FIFOs
  A pointer crosses in about three cycles of the receiving clock (its own
  register and two synchronizer flops), so a slot is seen free again about
  eight cycles after it was written. Eight slots keep either direction at one
  transfer per cycle. The update FIFO also holds as many updates as the
  fabric's eight credits, and the response FIFO backs the eight response
  credits granted to the fabric.

Records
  128 entries of four records are 512 records, two banks of 256 rows, which is
  the depth of the 256x128 SRAM. Alternating banks by ``i % 2`` lets the scan
  read two records of one entry per cycle and lets a merge write one bank
  while the scan reads the other. Row ``2e + i / 2`` keeps the records of an
  entry in two adjacent rows of each bank. With ``COMBINE_DEGREE`` 2 the odd
  rows stay unused.

Stream and channel widths
  Request 160 = 7 reserved + 2 opcode + 24 source + 15 tag + 48 address + 64
  operand. Slice request 158 = 5 set + the 153 bits that follow the reserved
  field. Response 104 = 1 + 24 + 15 + 64. Update 128 = 7 reserved + 7 entry +
  2 opcode + 48 address + 64 operand. Memory response 72 = 1 + 7 + 64. Tag row
  46 = 40 + 2 + 2 + 2. Record 103 of 128 bits.

Update rate
  The fabric grants at most 8 credits and answers after 64 MEM_CLK cycles, so
  with about 3 cycles of credit return one channel carries 8 / 67 = 0.119
  update per ns. A slice at 1/8 request per CORE_CLK cycle receives 0.106
  request per ns, so even with no combining the channels run at about 89%.

Cells
  The planned size is the synthesized netlist at ``COMBINE_DEGREE`` 4:
  40,624 standard cells for each slice and 22,534 for the top's own logic,
  SRAMs and slices not counted, as sign-off reports them for run 32. The
  final layouts of run 32, whose netlists and DEF files are those of runs 30
  and 31, hold 42,117 and 31,832. The spare cells that release 1.1 adds after
  synthesis are not part of the planned size (section Spare cells). The statement of work
  estimated 26,000 cells for each slice and 16,000 for the top before the RTL
  was written, and the measured size of the full design has replaced that
  estimate. The degree does not move the count. The records lie in SRAM, and
  in the RTL the degree sets only the two-bit constant against which the
  lookup compares a way's record count. Synthesis of the RTL before freeze
  gave 36,339, 36,304 and 36,421 cells at 2, 3 and 4 (run record *First
  synthesis and slice outline*).

  Most of the cells beyond the estimate hold state in flops or serve it. Run
  32's synthesized slice holds 6,297 flops. The memory side has 1,854 of
  them, since its two 8-deep FIFOs of 121 and 72 bits are built of flops, the
  input queue of ten requests has 1,754, and the entry table has 1,354 for
  the state, record count, deadline and elapsed flag of all 128 entries. The
  top holds 4,254 flops, of which 1,818 are in the response collector with
  its eight two-entry skid buffers of 104 bits and 1,320 in the register
  file's 40 counters of 32 bits. The kit's flop has only an inverted output,
  and the two synthesized netlists hold 4,855 and 3,306 inverters. The input
  queue change, which issues the oldest request whose set is not blocked,
  took ``u_input`` from 4,612 cells at the RTL freeze to 9,450 at b6a5a58,
  nearly all of the slice's growth from 36,665 to 41,528 cells in the
  hierarchical synthesis below.

  Scan and clock gating add almost no cells. The floorplan stage replaces
  each flop by its scan twin in place (6,297 SDFHx1 in run 32's final slice
  netlist), which raises the cell area but not the count, and the slice's one
  clock gate sits with its reset synchronizers and the slice top's own logic
  in 67 cells. The layout then adds the flow's cells: 4,066 clock tree, hold,
  port and repair buffers in the slice, and 10,125 link anchors and clock,
  port, repair and hold buffers at the top. In the slice, the entries with
  their timeout and victim logic, the memory channel with its two FIFOs, the
  scan and the input queue hold 73% of the cells after layout. At the top,
  the response collector and the counters are about three quarters of its
  own logic. Counts by unit are from ``scripts/unit_cells.py``, at
  hierarchical synthesis and, as estimates, in the final layouts (run record
  *Cells by unit*).

  .. list-table:: Slice cells by unit
     :header-rows: 1
     :widths: 28 18 18 18 18

     * - Unit
       - Synthesis at freeze
       - Layout, run 22 (estimate)
       - Synthesis at b6a5a58
       - Layout, run 30 (estimate)
     * - ``u_entries``
       - 9,220
       - 8,524
       - 9,264
       - 8,968
     * - ``u_mem``
       - 8,675
       - 8,059
       - 8,686
       - 7,868
     * - ``u_scan``
       - 6,320
       - 5,448
       - 6,322
       - 5,409
     * - ``u_input``
       - 4,612
       - 4,400
       - 9,450
       - 8,404
     * - ``u_combine``
       - 3,041
       - 3,052
       - 3,042
       - 3,278
     * - ``u_output``
       - 2,537
       - 2,483
       - 2,540
       - 2,562
     * - ``u_lookup``
       - 2,193
       - 1,886
       - 2,157
       - 1,355
     * - resets, clock gate, slice top
       - 67
       - 156
       - 67
       - 207
     * - clock, hold, port and repair buffers
       -
       - 4,477
       -
       - 4,066
     * - total
       - 36,665
       - 38,485
       - 41,528
       - 42,117

  The synthesis columns keep the hierarchy, so they lie a little above the
  flow's flat netlists (40,624 cells for the slice and 22,534 for the top at
  b6a5a58).

  .. list-table:: Top cells by unit, slices excluded
     :header-rows: 1
     :widths: 28 18 18 18 18

     * - Unit
       - Synthesis at freeze
       - Layout, run 26 (estimate)
       - Synthesis at b6a5a58
       - Layout, run 31 (estimate)
     * - ``u_response_collector``
       - 8,528
       - 8,215
       - 8,528
       - 8,367
     * - ``u_counters``
       - 8,186
       - 7,827
       - 8,186
       - 7,850
     * - ``u_response_fifo``
       - 2,061
       - 1,579
       - 2,061
       - 1,585
     * - ``u_distribution``
       - 1,297
       - 973
       - 1,382
       - 1,094
     * - ``u_ingress``
       - 1,152
       - 1,178
       - 1,152
       - 1,183
     * - ``u_request_queues``
       - 801
       - 975
       - 801
       - 941
     * - ``u_csr_registers`` and ``u_csr_port``
       - 562
       - 508
       - 562
       - 507
     * - resets, top
       - 98
       - 203
       - 98
       - 180
     * - anchors, clock, hold, port and repair buffers
       -
       - 9,783
       -
       - 10,125
     * - total
       - 22,685
       - 31,241
       - 22,770
       - 31,832

Slice outline
  The SRAMs take 3,499 um² (four 6.08 x 16.80 um, one 8.36 x 33.60 um and two
  16.72 x 84.00 um, from their LEF outlines). The first outline came from the
  statement of work's estimate, whose 26,000 cells at about 0.135 um² each,
  scan flops and taps counted, added about 3,500 um². At 52% utilization the
  area is 7,000 / 0.52 = 13,460 um², and at 1.2 times taller than wide the
  outline is sqrt(13,460 / 1.2) = 106 um wide and 127 um tall. The floorplan
  stage applies the same rule to the synthesized netlist with its scan flops.
  The first synthesis fixed the core at 113.184 x 136.080 um (section
  Floorplan). The planned netlist of run 32, with 5,392.3 um² of cells and
  105.9 um² of taps, would need 120.096 x 144.180 um at 52%, so it fills the
  fixed core to 58.4%. The record SRAMs, 84 um tall, fit flush with the north
  edge, and the two take 33 um of the width.

Floorplan channels
  The center channel is 12 um wide, 250 M4 and 187 M6 tracks (48 nm and
  64 nm pitch). It carries the 158-bit bus, 8 valids, 8 credits, the up
  levels, 9 configuration bits, the two resets and ``scan_en``, about 195
  wires, which is 45% of its tracks. The trunk's double width and spacing and
  the repeaters' pin access bring it to about 60%. Each 25 um margin has 520
  M4 and 390 M6 tracks. At its west end it carries four response links of
  107 wires, 20 event and busy lines and 24 scan wires, 472 in all, about 52%.

Die
  The height is two slices, the center channel and two margins:
  2 x 127 + 12 + 2 x 25 = 316 um. The top is a 2:1 rectangle, so the width is
  632 um. The slices and their three 12 um channels take 4 x 106 + 3 x 12 =
  460 um and the east margin 25 um, which leaves 147 um for the west region.
  The top floorplan stage computes the outline by this rule from the slice's
  own outline. The slice of run 30 is 113.40 x 137.16 um, which gives a die
  of 672.84 x 336.42 um. The west region holds the top's own 22,534
  synthesized cells (2,790 um² in run 32's synthesis) and its five SRAMs
  (1,404 um²), so its width is set by the slices and the aspect, not by its
  contents.

Throughput
  The single-address bound, four ways times ``COMBINE_DEGREE`` records per
  entry lifetime, and the timeout range in which one request per cycle holds
  are derived in *Crevasse-ACU at its ports*, section Throughput. They give
  about 0.22 request per cycle for one address at ``COMBINE_DEGREE`` 4 and a
  64 MEM_CLK round trip, and the whole ``cfg_timeout`` range of 1 to 255
  cycles under evenly spread traffic that never merges, since a request that
  waits for a way holds back only its own set.

Verification
============

Reference model
  A transaction-level model in Python defines the results. It takes the
  requests in acceptance order and the updates in issue order, each with its
  outcome at the fabric (answered, applied with its response dropped, or
  never applied). It checks that the updates are a legal grouping of the
  requests (runs of consecutive requests of one address and opcode, at most
  ``COMBINE_DEGREE`` long, with the right combined operand), and gives every
  response and the final memory image by the rule of *Crevasse-ACU at its
  ports*, section Outcome at the ports. It also gives the issue order of a
  slice's input queue, edge by edge, by the rule of section Lookup and
  combine. Its own cases cover the hash, the low byte, the prefixes, the
  stream formats, errors, groupings, and the issue order with a blocked set
  and with arrivals in the edge of a send-back and of a release.

Murphi models
  The entry protocol with the memory channel is model-checked before its RTL
  is written, at the smallest size at which requests collide. The message
  model holds one set of two ways, two addresses and three requesters, with
  the entry states, updates, responses, credits, the up levels and each
  reset alone, and a message that a state does not expect is an error. The
  pipeline model steps the lookup pipeline cycle by cycle, with the tag and
  operand tables, the forwarding paths, and only the stalls and bypasses that
  this plan states. Both check ownership, data, order and deadlock. They run
  under ``make model`` with rumur, outside CI, and a model that runs past five
  minutes is cut down, with what it leaves out stated below.

Testbench
  The self-checking top-level testbench is written from *Crevasse-ACU at its
  ports* and instantiates ``acu`` as ``dut``, with a memory fabric model on
  each channel that follows the fabric obligations and records what it
  applied. It checks every response against the serial order that its
  memory model applied, the address and entry of every update, the register
  map, and that every request was answered. Its sustained workload offers
  one request per cycle with ``rsp_ready`` at 1 and a 64 MEM_CLK round trip,
  and draws half of the requests from 16 hot addresses, two in each slice on
  different sets. It prints ``FIGURE throughput_permille N`` (requests
  accepted per 1000 cycles in its window, rounded down), with 1000 as the
  goal. Hot addresses that crowd one slice can lower the figure. Its runs are
  listed below, and each ends with a check that every accepted request was
  answered or lost in a core reset.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``+test=workload``
     - the sustained workload and its throughput figure, then the counters
       after draining
   * - ``+test=merge``
     - bursts of 16 back-to-back requests to one address for each opcode,
       one of them with response stalls, with ``req_ready`` high, four full
       entries and one merge per cycle
   * - ``+test=review``
     - one phase for each of the design review's findings 1 to 8
   * - ``+test=resets``
     - each reset alone in mid-traffic, an access in the first cycle after
       each reset, and resets of minimum length alone and together from
       random states
   * - ``+test=sweep``
     - reset pulses moved over each cycle of the register crossing, of the
       update crossing and around memory responses
   * - ``+test=channel``
     - the fabric end released after the block's end and before it, a
       memory reset with the fabric running, an old response around a memory
       reset with the entry reused, fabric error responses, and the fabric
       end pulsed low in traffic
   * - ``+test=starve``
     - slice 0's queue loaded behind a full set against a stream to slices
       1 to 7
   * - ``+test=csr``
     - reset values, writes, read-only and unmapped addresses, counters
       against known traffic, busy status, combining disabled, and the
       register file across core and register resets
   * - ``+test=random``
     - random traffic, response stalls, opcodes, round trips, fabric errors
       and register accesses

Project scripts
  The checks that sign-off does not make are the project's own. Each prints
  a last line ``NAME PASS: ...`` or ``NAME FAIL: reason`` and exits with 0
  only on a pass, and each has a pytest case that shows it failing on a bad
  input in ``tests/cases/``. ``make signoff`` runs them on the final layouts
  after both levels' sign-off runs.

.. list-table:: Project scripts
   :header-rows: 1
   :widths: 26 18 56

   * - Script
     - Key in ``signoff/pending``
     - What it judges
   * - ``scripts/scan_shift``
     - ``scan_shift``
     - traces every chain of the final netlist from its scan output back to
       its scan input (27 at the top, through the slices), then shifts random
       bits through all chains at once in Icarus with the kit's cell models,
       and fails on a wrong length, polarity, clock, slice or bit, or on an
       unknown bit
   * - ``scripts/xcheck``
     - ``xcheck``
     - a four-state Icarus run of the RTL in which no control output may be
       unknown after reset
   * - ``scripts/flat_timing.tcl``
     - ``flat_timing``
     - the top and all eight slice copies linked flat in OpenSTA with each
       copy's SPEF by path, one session for each mode and corner; fails on
       negative setup or hold slack, an unannotated net, an unclocked
       register or an unconstrained endpoint
   * - ``scripts/clock_tree.tcl``
     - ``insertion_skew``, ``clock_schedule``
     - in the same flat session, CORE_CLK insertion from ``core_clk`` to every
       flop and SRAM clock pin of both levels (under 600 ps at SS), skew
       outside scheduled groups (under 100 ps at every corner), and each
       group of ``constraints/clock_schedule.tcl`` against its target offset
       (within 15 ps)
   * - ``scripts/hold_buffers.tcl``
     - ``hold_buffer_share``
     - area of the hold buffers that the flow inserted, under 10% of the cell
       area of the level
   * - ``scripts/vt_share.py``
     - ``slvt_share``
     - SLVT cells at most 32% of the level's cells
   * - ``scripts/latency``
     - ``latency``
     - ingress-to-merge latency from a running and from an idle, gated slice,
       at most 7 cycles
   * - ``scripts/check_floorplan.tcl``
     - ``floorplan``
     - utilization, keep-outs, pin sides, macro orientation, chains and
       routing layers of the placed slice against the settings of the flow

Model checking results
----------------------

Both Murphi models pass at the sizes below, with every cover statement
reached. Each named check was also seen to fail on a copy of its model with
one deliberate fault. Times are for the verifier with four threads, on a
machine shared with other runs, and ``make model`` takes about 4 minutes in
all.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 14 16

   * - Run
     - Rules
     - States
     - Time
     - Result
   * - message model, 3 requests, 2 resets
     - 52
     - 9,736,107
     - 133 s
     - no error, no stuck state
   * - message model liveness, 3 requests, 1 reset, 1 request credit
     - 52
     - 1,607,011
     - 50 s
     - every request answered once resets stop
   * - pipeline model, two sets, ``COMBINE_DEGREE`` 2, 2 input slots
     - 17
     - 1,545,438
     - 23 s
     - no error
   * - pipeline model, one set, ``COMBINE_DEGREE`` 4, 3 input slots
     - 17
     - 726,381
     - 11 s
     - no error

The message model uses ``COMBINE_DEGREE`` 2, so that three requesters fill an
entry and spill into the next, 2 request credits and 2-slot FIFOs. It issues
3 requests and asserts 2 resets, one at a time, from a channel that is up
and idle. Resets asserted together, the power-up with all three asserted,
and longer runs were not checked, because 4 requests with 1 reset did not
finish in 6 minutes. The pipeline model holds a set of two ways and a set
of one way, two addresses in each, and a request may arrive with every edge,
so that it reaches the issue rule of the input queue and the set compare of
the forwarding. The two sets cost it ``COMBINE_DEGREE`` and depth, so one
set is also run at ``COMBINE_DEGREE`` 4 with three slots. It leaves out the
scan, bank conflicts, the output queue, the update FIFO's room and the
top's credits, and the set of one way takes fetch-add only and never times
out.

The models found three rules of this plan that fail as first written, and
reproduce the four faults of the input queue change as first written that
the design review found (its findings 11 to 13).

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Rule
     - Failing case
     - Fix
   * - ``down`` synchronized as ``chan_down``
     - The channel leaves down and the core side drops ``chan_ack`` and pushes
       an update. The fabric end goes down and up again before the memory
       side has seen ``chan_ack`` fall, so the old high level ends the new
       down period. The update is discarded and its entry waits for ever.
       Only the 16-cycle minimum prevents this.
     - A separate ``down_request`` is synchronized as ``chan_down``. It rises
       only while the synchronized ``chan_ack`` is low and falls when
       ``down`` clears.
   * - up levels and credits sampled apart
     - After the channel comes up the slice grants its response credits at
       once, and a fabric that judges them by a delayed copy of
       ``memK_req_up`` drops them. It then holds an update that it can never
       answer.
     - A credit pulse or an update counts when the sender's up level is high
       in the same cycle, and each end samples the other's level through the
       same registers as credits and data.
   * - timeout close in a slot that no request wants
     - An entry times out while its slice receives one request per cycle.
       Every slot goes to a request, and the close waits as long as the
       stream lasts.
     - A pending timeout close takes the next lookup slot ahead of a
       request, at the cost of one slot per timed-out entry.
   * - issue of the oldest request whose set is not blocked, without a
       wake-up
     - A request that closes an entry of its address with another opcode is
       sent back and holds its set while another way is FREE. Nothing in
       the queue sees the way, so the request never issues again and its
       set stays blocked.
     - The registered FREE-way bit of the set wakes the request that holds
       it.
   * - arrival's blocked flag taken from the slots before the edge
     - A request to word Z is sent back with its way waiting for memory,
       and a request to Z that arrives in that edge enters unblocked,
       issues first and opens the entry ahead of it. In the mirror case a
       request arrives in the edge in which its set is released and stays
       blocked with nothing to release it.
     - The arrival takes the next-state rule of the slots of its set.
   * - one victim flag for the slice
     - A request of set 0 closes a victim and sets the flag. A request of
       set 1 behind it finds no FREE way, closes nothing because the flag is
       set, and waits for an expiry.
     - A victim flag per slot.

The following were decided for the models and hold for the design.

* The compare takes the entry states from the flops, which the decision
  writes at edge 4 and which need no forwarding. The tag row (address tag,
  opcode, record count) needs one stage of set forwarding, from the decision
  register.
* A request that is sent back keeps its input queue slot, and its credit,
  until its lookup succeeds. A request of its set issued in the edge of the
  send-back is squashed, and the request itself issues again only once it is
  woken by a FREE way of its set or by room in the update FIFO.
* A timeout stays pending from the age expiry until its close issues or the
  entry closes for another reason. A close that finds its entry no longer
  OPEN at its lookup does nothing.
* A popped response whose entry is not in WAIT is never reached, so the drop
  of such a response is a guard only.
* The fabric can apply an update after the slice has dropped its response
  and answered its requests with errors. The outcome rule allows this, and
  the testbench takes its fabric model's memory as the authority.

Each failing case is a testbench case in *Testbench cases from the model
checks*.
