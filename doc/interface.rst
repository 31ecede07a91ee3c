=========================
Crevasse-ACU at its ports
=========================

Crevasse-ACU takes fetch-add, AND, OR and unsigned min requests on a 160-bit
request stream at up to one per CORE_CLK cycle, applies them to memory through
eight memory channels, and returns one response per request on a 104-bit
response stream. Requests to one address that arrive close together are
combined into one memory update, and each requester still receives the value
that it would have fetched had the requests been applied one at a time in
arrival order. A register port on its own clock sets the combining controls,
can stop the request port, and reads status and event counters.

Everything below is seen at the ports of the top level ``acu``. The
structure behind the ports is described in *Crevasse-ACU plan*.

Ports
=====

All ports are at the top level ``acu``. Directions are seen from the block.
The index K runs from 0 to 7 and names a memory channel and the slice that
serves it.

.. list-table:: Top ports
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - CORE_CLK, 1176 ps, enters at the southwest corner
   * - ``reg_clk``
     - in
     - 1
     -
     - REG_CLK, 5000 ps
   * - ``mem0_clk`` .. ``mem7_clk``
     - in
     - 1
     -
     - MEM_CLK, 1000 ps, one pin beside each memory channel, all in phase
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``mem_rst_n``
     - in
     - 1
     - async
     - memory-side reset of all eight channels, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``req_valid``
     - in
     - 1
     - CORE
     - request valid
   * - ``req_ready``
     - out
     - 1
     - CORE
     - request ready, from a flop
   * - ``req_data``
     - in
     - 160
     - CORE
     - request
   * - ``rsp_valid``
     - out
     - 1
     - CORE
     - response valid, from a flop
   * - ``rsp_ready``
     - in
     - 1
     - CORE
     - response ready
   * - ``rsp_data``
     - out
     - 104
     - CORE
     - response, from flops
   * - ``csr_req``
     - in
     - 1
     - REG
     - register access request (level)
   * - ``csr_write``
     - in
     - 1
     - REG
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 16
     - REG
     - byte address
   * - ``csr_wdata``
     - in
     - 32
     - REG
     - write data
   * - ``csr_ack``
     - out
     - 1
     - REG
     - acknowledge, high for one cycle per access
   * - ``csr_rdata``
     - out
     - 32
     - REG
     - read data, valid while ``csr_ack`` is high
   * - ``memK_req_valid``
     - out
     - 1
     - MEM
     - update valid
   * - ``memK_req_data``
     - out
     - 128
     - MEM
     - update
   * - ``memK_req_credit``
     - in
     - 1
     - MEM
     - update credit from the fabric, one pulse per credit
   * - ``memK_req_up``
     - out
     - 1
     - MEM
     - the block's end of channel K is up, from a flop
   * - ``memK_rsp_valid``
     - in
     - 1
     - MEM
     - memory response valid
   * - ``memK_rsp_data``
     - in
     - 72
     - MEM
     - memory response
   * - ``memK_rsp_credit``
     - out
     - 1
     - MEM
     - response credit to the fabric, one pulse per credit
   * - ``memK_rsp_up``
     - in
     - 1
     - MEM
     - the fabric's end of channel K is up
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 27
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 27
     -
     - scan chain outputs

The ``memK_*`` ports are timed on MEM_CLK as delivered on ``memK_clk`` (that
is, ``mem0_clk`` for channel 0). The up levels are named after the direction
in which they travel, like the data: ``memK_req_up`` leaves the block and
``memK_rsp_up`` enters it, although each link's credits travel the other way.

Scan chains
-----------

In the ``shift`` mode ``scan_en`` is 1 and all three clocks run at 10 ns.
Bits 3K, 3K+1 and 3K+2 of ``scan_in`` and ``scan_out`` are the chains of
slice K (3K and 3K+1 on CORE_CLK, 3K+2 on MEM_CLK). Bits 24 and 25 are the
top's CORE_CLK chains and bit 26 its REG_CLK chain. A chain never mixes
clocks. In functional mode ``scan_out`` carries no information. Before scan
insertion the top's own ``scan_out`` bits are driven 0 and the slice bits
connect straight to the slices.

Request and response streams
============================

Stream formats
--------------

.. list-table:: Request, ``req_data[159:0]``
   :header-rows: 1
   :widths: 16 14 70

   * - Bits
     - Field
     - Meaning
   * - 159:153
     - reserved
     - ignored
   * - 152:151
     - opcode
     - 0 fetch-add, 1 AND, 2 OR, 3 unsigned min
   * - 150:127
     - source
     - requester identifier, returned unchanged
   * - 126:112
     - tag
     - requester's tag, returned unchanged
   * - 111:64
     - word address
     - 48-bit address of a 64-bit memory word
   * - 63:0
     - operand
     - operand of the operation

.. list-table:: Response, ``rsp_data[103:0]``
   :header-rows: 1
   :widths: 16 14 70

   * - Bits
     - Field
     - Meaning
   * - 103
     - error
     - 1 when the update of the request's entry was not confirmed by memory
   * - 102:79
     - source
     - source of the request
   * - 78:64
     - tag
     - tag of the request
   * - 63:0
     - value
     - fetched value, 0 when error is 1

The block does not look at source and tag. Requesters that need to match
responses to requests keep the pair (source, tag) unique among their
outstanding requests.

Handshakes
----------

A request is transferred at a rising edge of ``core_clk`` at which
``req_valid`` and ``req_ready`` are both high. ``req_ready`` comes from a
flop and does not depend on ``req_valid`` in the same cycle. It is low from
the third CORE_CLK edge after ``core_rst_n`` falls until a few cycles after
its release, and while the port is drained (section Draining the block).
Otherwise it falls only when the request held in the ingress register cannot
enter the queue of its slice because that queue is full. The block places no
rule on ``req_valid``: a request may be withdrawn before it is accepted.

A response is transferred at a rising edge at which ``rsp_valid`` and
``rsp_ready`` are both high. Once ``rsp_valid`` is high, it and ``rsp_data``
stay unchanged until the response is transferred, except when the core reset
takes effect, which drops the response. ``rsp_valid`` and ``rsp_data`` come
from flops. ``rsp_ready`` may stay low for any time. The block then holds its
responses, and once its internal buffers fill it stops accepting requests.

Operations
----------

Each request to address A with operand x applies ``m := m op x`` to the
memory word m at A and returns the value of m before the operation.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Opcode
     - Operation
     - New memory value
   * - 0
     - fetch-add
     - m + x, modulo 2^64
   * - 1
     - AND
     - m AND x, bitwise
   * - 2
     - OR
     - m OR x, bitwise
   * - 3
     - unsigned min
     - the smaller of m and x, both taken as unsigned 64-bit numbers

Each of the four operations is associative and commutative, which is what
lets the block combine requests of one opcode into one update.

Address hash
============

The slice and set of a word address a[47:0] come from the exclusive OR of
its six bytes::

    h[7:0] = a[7:0] ^ a[15:8] ^ a[23:16] ^ a[31:24] ^ a[39:32] ^ a[47:40]
    slice  = h[2:0]
    set    = h[7:3]

Memory channel K carries only updates for addresses whose slice is K. Within
a slice, an entry is one way of one set and is numbered
``entry = way * 32 + set``, so the 7-bit entry field of an update carries the
way in bits 6:5 and the set in bits 4:0.

A slice stores only the address tag a[47:8] of an entry. It recovers the low
byte when it builds the update::

    a[7:0] = {set, slice} ^ a[15:8] ^ a[23:16] ^ a[31:24] ^ a[39:32] ^ a[47:40]

For example, word 1 hashes to slice 1 and set 0 with address tag 0, and the
update carries word address 1. The addresses A, A ^ 0x0101, A ^ 0x0202 and so
on share the slice and set of A, which is the simplest way to load one set.

Memory channels
===============

Each channel K joins slice K to the memory fabric. It carries updates from the
block to the fabric and memory responses back, each on a link with credits,
and it has one up level from each end.

Channel formats
---------------

.. list-table:: Update, ``memK_req_data[127:0]``
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Meaning
   * - 127:121
     - reserved
     - driven 0
   * - 120:114
     - entry
     - entry number (way in 120:119, set in 118:114), to be echoed by the response
   * - 113:112
     - opcode
     - operation, as in the request
   * - 111:64
     - word address
     - address of the word, low byte rebuilt as above
   * - 63:0
     - combined operand
     - the operands of the entry's requests combined by the operation

The combined operand is the sum modulo 2^64 of the operands for fetch-add,
their AND for AND, their OR for OR and their unsigned minimum for min. An
entry with one request carries that request's operand.

.. list-table:: Memory response, ``memK_rsp_data[71:0]``
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Meaning
   * - 71
     - error
     - 1 when the fabric reports a failed update
   * - 70:64
     - entry
     - entry field of the update answered
   * - 63:0
     - old value
     - memory word before the update

Credit links and up levels
--------------------------

Every link of the block (the two links of each memory channel, and the
internal links between the top and the slices) works by the same rule. The
sender drives a valid and data and never waits for a ready. The receiver
returns credit pulses, one pulse for one free slot. Each end drives an up
level from a flop, which it raises once its own logic is out of reset, and
which the block's end of a memory channel raises only after its channel-down
handshake has finished.

* The receiver grants credits only while it sees both up levels high. After
  both have risen, it grants one pulse for each free slot, at most one pulse
  per cycle, and then one pulse for each slot that frees.
* The sender counts credits only while both up levels are high, and clears
  its count while either is low. It sends only when it holds a credit and both
  levels are high, and each cycle with valid high uses one credit.
* Either end, on seeing either level low, forgets every credit, granted or
  held.
* A credit pulse or a valid counts only in a cycle in which the up level of
  the end that sends it is high, and no end sends one in a cycle in which its
  own level is low.

A credit granted to an end that is still in reset is therefore never lost,
because it is granted again once both ends are up. The order in which the two
ends leave reset is free.

On memory channel K the update link has the block as sender
(``memK_req_valid``, ``memK_req_data``) and the fabric as receiver
(``memK_req_credit``). The response link has the fabric as sender
(``memK_rsp_valid``, ``memK_rsp_data``) and the block as receiver
(``memK_rsp_credit``). Both links use the same two levels, ``memK_req_up``
from the block and ``memK_rsp_up`` from the fabric. The block grants up to 8
response credits, one for each slot of the slice's response FIFO.

Fabric obligations
------------------

The memory fabric must do the following on each channel K, on ``memK_clk``:

#. Raise ``memK_rsp_up`` when its end of the channel is ready, and lower it
   when that end goes out of service. It may lower it at any time. Once it
   has lowered it, it must keep it low until it sees ``memK_req_up`` low, so
   that an update already on its way cannot arrive in the next up period
   without a credit.
#. Grant update credits only while it sees both levels high, with at most 8
   credits outstanding (granted and not yet used by an update).
#. Take every update sent to it. Apply the updates and answer them in the
   order in which they were received, one response for each update, with the
   entry field copied from the update and the memory word before the update
   as old value. An update takes effect in memory exactly when the fabric
   sends its response. A response with error set may or may not have been
   applied, and the fabric alone knows which.
#. Send a response only while it holds a response credit and sees both levels
   high.
#. On seeing either level low, discard every update that it has accepted and
   not yet answered (those are never applied), clear its credits in both
   directions, and send no response until both levels are high again. It must
   stop sending responses at most 4 MEM_CLK cycles after ``memK_req_up``
   falls.
#. Deliver the eight ``memK_clk`` pins at 1000 ps, in phase, each beside its
   channel.

The block's end of a channel
----------------------------

The block's end of channel K is down while the memory reset is asserted,
while the core reset is asserted, while ``memK_rsp_up`` is low, and until a
handshake between the slice's two clock domains has finished after all of
these are gone. While it is down, ``memK_req_up`` is 0, no update is sent, no
response credit is granted, every response that arrives is dropped, and
updates that were waiting to be sent are discarded. The channel stays down for
at least 16 MEM_CLK cycles each time it goes down, and ``memK_req_up`` rises
no later than 64 MEM_CLK cycles after the last cause is gone.

While a channel is down, the requests of slice K are still accepted and
combined. Every entry that was waiting for its memory response, and every
entry that closes while the channel is down, completes with error responses
(error 1, value 0) to all its requesters. Entries that are open and not full
stay open, and send their updates normally if the channel is up again when
they close.

Register port
=============

Protocol
--------

The controller raises ``csr_req`` with ``csr_write``, ``csr_addr`` and
``csr_wdata`` stable and holds all four until it sees ``csr_ack`` high. It
then lowers ``csr_req`` for at least one REG_CLK cycle before the next
access. ``csr_ack`` is high for exactly one REG_CLK cycle per access, with
``csr_rdata`` valid in that cycle (0 for a write). Accesses are 32 bits wide,
and an address whose bits 1:0 are not 0 is unmapped.

The register file is in the core domain. The port registers the access on
REG_CLK and passes it to the core side by a four-phase request and
acknowledge through two-flop synchronizers, with address and data held
stable. From the first REG_CLK edge that samples ``csr_req`` high, the
acknowledge follows within 12 REG_CLK cycles while the core side is out of
reset. A write takes effect in the core domain before its acknowledge. A core
reset during an access delays its acknowledge until the core side is out of
reset, and the access is then performed on the cleared register file.
REG_CLK may stop while no access is in progress, and the rest of the block
goes on.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 8 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x41435502
     - block identifier, bits 7:0 the revision
   * - 0x0004
     - CONTROL
     - RW
     - 0x00000001
     - bit 0 ``combine_enable``, other bits read 0
   * - 0x0008
     - TIMEOUT
     - RW
     - 0x00000020
     - bits 7:0 entry timeout in CORE_CLK cycles, 1 to 255. A write takes
       bits 7:0 of the data, and stores 1 where they are 0. Other bits read
       0.
   * - 0x000C
     - BUSY
     - RO
     - 0x00000000
     - bit K (7 to 0) is 1 while slice K is busy, bit 8 ``top_busy``, bits
       31:9 read 0
   * - 0x0010
     - DRAIN
     - RW
     - 0x00000000
     - bit 0 ``drain``, other bits read 0
   * - 0x0100 + 0x20 K
     - REQUESTS_K
     - RO
     - 0
     - requests issued to slice K
   * - 0x0104 + 0x20 K
     - OPENS_K
     - RO
     - 0
     - entries opened in slice K
   * - 0x0108 + 0x20 K
     - MERGES_K
     - RO
     - 0
     - requests merged into an open entry of slice K
   * - 0x010C + 0x20 K
     - UPDATES_K
     - RO
     - 0
     - updates sent towards channel K
   * - 0x0110 + 0x20 K
     - TIMEOUTS_K
     - RO
     - 0
     - entries of slice K closed by their timeout

The counters are 32 bits wide and wrap. Every other address reads 0 and
ignores writes, and writes to read-only registers are ignored. The core reset
clears the register file and the counters. The register reset does not.

Reserved bits, those that the table gives as reading 0, must be written as 0.
The block ignores their written value. Software written for release 1.1 may
write 1 to the reserved bits of CONTROL (its testbench writes 0xFFFFFFFF there
and expects to read 1), so CONTROL is left as it was and ``drain`` has a
register of its own.

The register map above is that of release 1.2. Releases 1.0 and 1.1 differ
in three addresses, and software can tell the releases apart by the revision in ID.

.. list-table:: Registers that differ between releases
   :header-rows: 1
   :widths: 12 12 38 38

   * - Address
     - Name
     - Releases 1.0 and 1.1
     - Release 1.2
   * - 0x0000
     - ID
     - 0x41435501, revision 0x01
     - 0x41435502, revision 0x02
   * - 0x000C
     - BUSY
     - bits 7:0 slice busy, bits 31:8 read 0
     - bits 7:0 slice busy, bit 8 ``top_busy``, bits 31:9 read 0
   * - 0x0010
     - DRAIN
     - unmapped, reads 0 and ignores writes
     - bit 0 ``drain``

A counter counts one for each event: a request leaving the top's queues for
slice K, a request that takes a free way, a request that joins an open entry,
an entry whose update is passed to the memory side, and a close caused by the
entry's age reaching TIMEOUT. Once all traffic has drained with the channel up
throughout, REQUESTS_K equals OPENS_K plus MERGES_K and equals the number of
accepted requests whose slice is K, and UPDATES_K equals OPENS_K. Read during
traffic, a counter returns some value between those before and after the
read.

BUSY bit K is 1 while slice K holds a request, an open or waiting entry or a
response that the top has not taken, and while a reset or channel handshake of
the slice is in progress. BUSY bit 8 (``top_busy``) is 1 while the top holds
a request that it has not passed to a slice, or a response that the response
stream has not delivered. Once the block has answered every request, the
response stream has delivered every response and no reset or handshake is in
progress, every BUSY bit reads 0.

A change of CONTROL or TIMEOUT reaches the slices a few CORE_CLK cycles after
the write. Which requests near that moment see the old or the new setting is
free, and the values returned follow the rule below either way. A change
that must meet no traffic is made on a drained block.

Draining the block
------------------

While ``drain`` is 1, ``req_ready`` is low and the request port takes no new
request. Every request that the block has already taken is processed and
answered as usual. To empty the block, software sets ``drain``, waits for the
write's ``csr_ack``, and reads BUSY until it reads 0. The block then holds no
request and no response, and a core reset or a change of CONTROL or TIMEOUT
meets no traffic. Writing 0 to ``drain`` opens the port again.

Let edge n be the CORE_CLK edge at which ``drain`` becomes 1. ``req_ready`` is
a register and is still high in the cycle before edge n+1, unless its normal
rule holds it low, so a request offered then is taken at edge n+1. From edge n+1 on, ``req_ready`` is low and
no request is taken. Edge n comes before the write's acknowledge, which
reaches ``csr_ack`` through the synchronizers at least two REG_CLK cycles
later, so no request is taken after ``csr_ack``. When ``drain`` returns to 0
at edge m, ``req_ready`` follows its normal rule from edge m+1.

.. list-table:: Requests taken around a drain
   :header-rows: 1
   :widths: 22 38 40

   * - Edge
     - ``req_ready`` in the cycle before it
     - Request offered in that cycle
   * - up to n+1
     - normal rule
     - taken if ``req_ready`` is high
   * - n+2 to m+1
     - low
     - not taken
   * - m+2 on
     - normal rule
     - taken if ``req_ready`` is high

The normal rule is the one in section Handshakes, with the core reset and a
full queue. The core reset clears ``drain``, and the register reset
does not, because the register file is on CORE_CLK. After a core reset the
port therefore takes requests as soon as the reset allows.

Outcome at the ports
====================

Normal operation
----------------

Take the requests to one address A in the order in which the request port
accepted them, r1, r2, and so on, and the value m0 of the memory word at A
before the first. In normal operation, every request receives one response
with error 0, and the response to r_j carries the value of the word after
r1 to r(j-1) have been applied to m0 in that order, each with its own opcode
and operand. The memory word ends as if every request had been applied in
acceptance order. This holds whichever way the block groups the requests into
entries, because an entry holds consecutive requests of one address and one
opcode, the requests of an entry are served in arrival order, and the entries
of one address send their updates in the order in which they opened.

Inside the block, the requests to A are grouped into entries. An entry holds 1
to ``COMBINE_DEGREE`` (4) consecutive requests of one opcode and sends one
update whose combined operand folds their operands. When the fabric returns
the old value v, the requests of the entry receive the exclusive prefix in
arrival order: v, then v op x1, then (v op x1) op x2, and so on, where x_i is
the operand of the entry's request i.

Responses of one entry leave the response port in arrival order. The order of
responses of different entries, also of entries of one address, and of
different addresses, is free.

Updates on one channel leave in the order in which their entries closed, and
the fabric applies them in that order. The updates of one address leave in
the order in which their entries opened, which is its acceptance order.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Outcome at the ports
   * - Same entry
     - A request whose address and opcode match an open entry of its set that
       holds fewer than ``COMBINE_DEGREE`` requests joins it, at one request
       per cycle also for back-to-back requests to one address. The values
       are the exclusive prefix in arrival order.
   * - Same set, different addresses
     - A request that matches no open entry takes a free way of its set. Which
       free way is taken is free, and the entry field of the update names
       it. With no free way, the oldest open way of the set (by opening time)
       is closed and sends its update, at once or as soon as the slice has
       room for the update. The request waits in its slice until a way of the
       set frees, then takes it. While it waits, the later requests of
       the same set wait behind it in arrival order, and requests of other
       sets of the slice and of other slices continue. A waiting request
       closes one victim at most, and requests of different sets that wait
       at the same time each close their own. With no open way (all four
       waiting for memory) the request waits without closing anything.
   * - Opcode mismatch
     - A request whose address matches an open entry with another opcode
       closes that entry, which sends its update, and opens a new entry for
       itself, under the rules of the row above.
   * - Full entry
     - An entry that holds ``COMBINE_DEGREE`` requests is never matched. It
       closes with the request that fills it, and the next request to the
       address opens a new entry.
   * - Timeout against merge
     - An entry's age expires no earlier than TIMEOUT cycles after it opened
       and no later than TIMEOUT + 2P, where the age is kept in steps of P
       cycles: P = 1 for TIMEOUT up to 15, 2 up to 27, 4 up to 55, 8 up to
       111, 16 up to 223 and 32 above. The entry then closes in the next
       lookup slot of its slice, ahead of any waiting request, once the slice
       has room for its update, so requests arriving in every cycle cannot
       keep it open. Entries that expire together close one at a time. A
       request that reaches the lookup before the close joins the entry, and
       the update carries the operand of every request that joined. A request
       that reaches the lookup after the close opens a new entry. Which of the
       two happens near the timeout is free. An entry that is open when
       TIMEOUT changes expires at any time up to 16 age steps of the new
       setting (16P) after the change reaches its slice.
   * - Combining disabled
     - With ``combine_enable`` 0, no entry stays open. A request that finds
       no open entry opens one and closes it at once, and a request that
       finds an entry left open from before the change joins it and closes
       it. After that, each request sends its own update with its own
       operand and receives the old value.
   * - Error from memory
     - A memory response with error 1 gives every request of its entry an
       error response with value 0. Whether the update was applied is the
       fabric's knowledge, and later requests to the address see memory as
       the fabric left it.
   * - Channel down
     - Entries waiting for memory, and entries that close while the channel
       is down, complete with error responses of value 0, as stated in the
       section on the block's end of a channel. Their updates were applied only if the fabric
       had already sent the response before the block dropped it. An entry
       whose memory response reached the block just before the channel went
       down completes with values or with errors, and which of the two is
       free.
   * - Queued and arriving requests
     - A request held in the top's queue for a slice that has a credit has
       priority over arriving requests for other slices, and the queue heads
       issue round-robin. Such a request leaves the top within 16 cycles,
       whatever the traffic to other slices. A request that waits for a way
       holds back at the top only the requests for its own slice, and only
       once that slice's input slots are all taken.
   * - Responses of different slices
     - The slices' responses are taken round-robin, one per cycle, so a
       slice with a response waiting is served within 8 cycles while the
       response FIFO has room. Their order at the response port is free.
   * - Different entries and addresses
     - The order between entries, and between addresses, is free, at the
       memory channels and at the response port.

With errors, the rule of normal operation holds with "applied" in place of
"accepted": the response to a request without error carries the word after
every earlier accepted request to its address whose update the fabric
applied.

Throughput
----------

The request port accepts one request per cycle while requests spread over the
slices and sets, and while the response port takes one response per cycle.
Traffic that goes to a single slice has two bounds of its own. Its channel
carries at most 8 updates per credit loop of about 67 MEM_CLK cycles, 0.14
update per CORE_CLK cycle, which bounds requests that do not merge. Its
response link returns at most one response every two cycles (two link
credits over a four-cycle loop), which bounds requests that do merge at 0.5
per cycle.

A single address is bounded by its set's four ways. Each way holds one entry
of at most ``COMBINE_DEGREE`` requests from the time the entry opens until its
last response is queued, so one address is served at most
``4 * COMBINE_DEGREE`` requests per entry lifetime. An entry that fills at one
request per cycle lives for its filling time, ``COMBINE_DEGREE - 1`` cycles,
plus the time R from its close to its last response, plus about 2 cycles for
the waiting request to look up the freed way. At a memory round trip of 64
MEM_CLK cycles (from the cycle that ``memK_req_valid`` is high to the cycle
that ``memK_rsp_valid`` answers it), R is estimated from the pipeline as
follows.

.. list-table::
   :header-rows: 1
   :widths: 62 20 18

   * - Step
     - Cycles
     - ns
   * - close at lookup, operand read, combine, push into the update FIFO
     - 3 CORE
     - 3.5
   * - update FIFO crossing and channel register
     - 3 MEM
     - 3.0
   * - fabric round trip
     - 64 MEM
     - 64.0
   * - response register and response FIFO crossing
     - 1 MEM + 3 CORE
     - 4.5
   * - record reads (two per cycle), prefix, output queue, entry free
     - 4 CORE
     - 4.7
   * - R
     -
     - 79.7, or 68 CORE cycles

.. list-table:: Single-address bound
   :header-rows: 1
   :widths: 30 30 40

   * - ``COMBINE_DEGREE``
     - entry lifetime (cycles)
     - requests per cycle
   * - 4
     - 3 + 68 + 2 = 73
     - 16 / 73 = 0.22
   * - 3
     - 2 + 68 + 2 = 72
     - 12 / 72 = 0.17
   * - 2
     - 1 + 68 + 2 = 71
     - 8 / 71 = 0.11

Traffic to one address above this rate fills its slice's queues, and the
request port then stops accepting requests whenever the request in its
ingress register is for that slice. The bound scales with the memory round
trip.

The timeout range for which one request per cycle holds follows from the
entries per slice, the arrival rate per slice and the entry lifetime. At one
request per cycle spread evenly, each slice receives 1/8 request per cycle and
each set 1/256. The worst case for entries is traffic that never merges, in
which each request holds an entry for L = E + R cycles, where E is the mean
time to expiry (TIMEOUT, plus 1.5P on average from the age steps). A slice
then holds L / 8 entries on average, 13 at TIMEOUT 32 and 43 at 255, against
its 128, so the slice as a whole never binds. The set binds first. A set holds
m = L / 256 entries on average, and a request that finds all four ways of its
set busy waits in its slice, for at most R, until one of them frees. It holds
its input slot and the later requests of its set, while the rest of the
slice's traffic goes on. The port loses cycles only when the waiting
requests of a slice, those held behind them and those in transit take all
the slots of its input queue (*Crevasse-ACU plan*, section Sizes and
margins). In transit a slice has about 5 / 8 request on average and five at
the peak of a burst. With a share w of requests waiting for a way, a slice
holds about w * 68 / 8 waiting requests on average, and each holds back
68 / 256 further requests of its set. Taking the number of busy ways as
Poisson distributed:

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 22 22

   * - TIMEOUT
     - E (cycles)
     - L (cycles)
     - m (ways)
     - requests that wait for a way
     - waiting requests per slice
   * - 1
     - 1
     - 69
     - 0.27
     - 0.02%
     - 0.002
   * - 16
     - 19.5
     - 87.5
     - 0.34
     - 0.04%
     - 0.003
   * - 32
     - 38.5
     - 106.5
     - 0.42
     - 0.09%
     - 0.008
   * - 48
     - 54.5
     - 122.5
     - 0.48
     - 0.15%
     - 0.013
   * - 64
     - 76.5
     - 144.5
     - 0.56
     - 0.27%
     - 0.023
   * - 128
     - 152.5
     - 220.5
     - 0.86
     - 1.2%
     - 0.10
   * - 255
     - 272.5
     - 340.5
     - 1.33
     - 4.6%
     - 0.39

The waiting requests of a slice are Poisson distributed too, and even at
TIMEOUT 255 five of them wait at once in about 6 cycles in 100,000. One
request per cycle therefore holds over the whole TIMEOUT range of 1 to 255
under evenly spread traffic that never merges, by this estimate. Traffic on
a few hot addresses holds more requests behind each wait, about 2 for an
address that takes 1/32 of all requests, and the depth of the input queue is
measured under such traffic. At the low end every request may send its own
update. A channel with 8 credits and a credit loop of about 67 MEM_CLK cycles
carries 8 / 67 = 0.119 updates per ns, against 1/8 request per CORE_CLK
cycle, or 0.106 per ns, for each slice. The channels keep up with evenly
spread traffic at about 89% of their capacity, and a burst of updates can
then fill a slice's update FIFO and hold its lookup for a few cycles. The
testbench measures one request per cycle at the reset value 32 only, with
half of its requests on 16 hot addresses, which lie two in each slice and on
different sets. The range is otherwise a derived figure. Hot addresses that
crowd one slice can lower the rate below one request per cycle.

Resets and channel down
=======================

Each of the three resets is an active-low pin, asynchronous to every clock,
and is synchronized by two flops inside every level that uses it. Every flop
is reset synchronously, so the clocks must run during a reset. The resets may
be asserted and released in any order and at any time, alone or together. No
port accepts a transfer while the logic behind it is in reset.

.. list-table:: Minimum reset lengths, with the functional clocks running
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Minimum
     - What it must clear
   * - ``core_rst_n``
     - 20 ns
     - 16 CORE_CLK and 16 MEM_CLK cycles. The two-flop synchronizers in both
       domains (2 cycles each), the slice clock gates opened by the reset
       (2 cycles), and the core side of every asynchronous FIFO and link
       credit counter, with the channel taken down from the MEM_CLK side.
   * - ``mem_rst_n``
     - 20 ns
     - 20 MEM_CLK and 17 CORE_CLK cycles. The MEM_CLK synchronizers, the
       memory side of both FIFOs, and the core side of both FIFOs through the
       reset synchronized into CORE_CLK, with the gate held open.
   * - ``reg_rst_n``
     - 40 ns
     - 8 REG_CLK cycles. The REG_CLK synchronizers, the port registers and the
       REG_CLK half of the four-phase handshake.

A shorter pulse may clear only part of the logic behind it and is not
allowed. Each minimum leaves at least twice the cycles that the clearing
paths need.

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Inside
     - At the ports
   * - Core
     - Clears all combining state, the top's queues and response FIFO, the
       register file and counters, and every link credit. Every channel goes
       down, so the fabric discards its unanswered updates.
     - ``req_ready``, ``rsp_valid``, every ``memK_req_valid``,
       ``memK_req_up`` and ``memK_rsp_credit`` are 0. Accepted requests
       without a response get none. Their updates took effect only if the
       fabric had answered them before the channel went down.
   * - Memory
     - Every channel goes down and both FIFOs of every slice are cleared. Every
       waiting entry, and every entry that closes while the channel is down,
       completes with error responses. Open entries that are not full stay
       open.
     - Every ``memK_req_valid``, ``memK_req_up`` and ``memK_rsp_credit`` is
       0. The request and response ports keep working, and the affected
       requests receive error 1 and value 0.
   * - Register
     - Clears the REG_CLK side of the register port. An access in progress
       completes or is dropped, and the next access waits until the
       four-phase handshake is idle.
     - ``csr_ack`` is 0. The register file keeps its contents, and combining
       goes on.

A reset takes effect within three rising edges of each clock that it clears
after its pin falls, and the outputs that the table lists are 0 from then on.
A request taken before the core reset takes effect gets no response.

After the core reset is released, ``req_ready`` rises within 8 CORE_CLK
cycles, and a request held valid from the first cycle after the release is
accepted then. Requests accepted before a channel is up again complete with
error responses if their entries close while the channel is still down. After
the memory reset is released, or after ``memK_rsp_up`` rises, the channel
comes up as stated above, and updates and responses flow again. After the
register reset is released, the first access is acknowledged within 12
REG_CLK cycles of ``csr_req`` being sampled high, once the core side is out of
reset.
