=======================
Slice input queue depth
=======================

The slice input queue now issues the oldest request whose set is not
blocked. A request that is sent back holds its set until its lookup
succeeds, later requests of that set wait behind it, and the other sets go
on issuing. A sent-back request looks up again once its set has a FREE way,
or once the update FIFO has room if it closed nothing for lack of room, and
never in the cycle after its send-back. Each slot keeps its own victim flag,
and slots free out of order. This answers the throughput goal of the RTL
freeze (997 per 1000 cycles, 994 to 1000 over seeds 1 to 6) and the
findings of *Crevasse-ACU design review*, section Input queue change, on the
wake-up, the blocked flag of an arrival, the victim flag and the sizing of
the queue.

The depth is the parameter ``QUEUE_DEPTH`` of ``acu_slice``, and the top's
credit counter is sized by ``SLICE_CREDITS`` of ``acu_distribution``. Both
default to the chosen depth, since no bench overrides a parameter.

Measurement
===========

``scripts/queue_depth`` copies the RTL with both defaults set to the depth
asked for, builds ``acu_tb`` with Verilator and a probe bound into ``acu``
(``scripts/queue_depth.d/queue_depth_probe.sv``), and runs the sustained
workload at seeds 1 to 6 and the random runs at seeds 1 to 4. For each
slice the probe keeps the lowest value of the top's credit counter, counted
once the counter has held all its credits since the last reset, the highest
number of occupied slots, and the cycles at zero. It also counts the cycles
with ``req_valid`` high and ``req_ready`` low after the first acceptance.
The need of a slice is the depth less its lowest credit count. The script
fails when a run does not pass or a figure cannot be read, and it was seen
to fail on the logs of depth 10 with the throughput line of one run taken
out, with one credit figure made unreadable, and with one run marked
failed.

.. list-table:: Sustained workload, seeds 1 to 6
   :header-rows: 1
   :widths: 16 22 22 14 14 12

   * - Depth
     - Lowest credit count
     - Slice-cycles at zero
     - Highest occupancy
     - Figure (per mille)
     - ``req_ready`` low
   * - 6, in order (RTL freeze)
     - 0 0 0 0 0 0
     - 2830 1803 2778 1780 1969 2577
     - 6 at every seed
     - 997 1000 994 1000 999 997
     - 11 0 29 0 5 12
   * - 8
     - 0 0 0 0 0 0
     - 68 85 73 314 132 111
     - 8 at every seed
     - 1000 at every seed
     - 0
   * - 10
     - 1 0 0 0 1 0
     - 0 3 82 4 0 19
     - 8 9 10 10 9 10
     - 1000 at every seed
     - 0
   * - 16
     - 7 6 4 6 7 4
     - 0
     - 8 9 11 10 9 12
     - 1000 at every seed
     - 0

Each count is the lowest (or highest) over the eight slices of one run. At
depth 16 the counter never reached zero, and the need was 9, 10, 12, 10, 9
and 12 credits at seeds 1 to 6. The deepest need, 12, came from slice 5 at
seed 3 and slice 1 at seed 6. A temporary probe of the slot flags (not
kept) showed slice 1 at seed 6 and depth 16 with two sets blocked at once, one of them
holding 8 slots: the sent-back request and 7 behind it. In every slice the
need exceeded the highest occupancy by 0 or 1 credit, since few credits are
in transit while the slots are held by blocked requests.

.. list-table:: Random runs, seeds 1 to 4
   :header-rows: 1
   :widths: 30 35 35

   * - Depth
     - Lowest credit count
     - ``req_ready`` low
   * - 6, in order (RTL freeze)
     - 0 0 1 2
     - 1276 556 0 0
   * - 8
     - 0 0 5 4
     - 757 199 0 0
   * - 10
     - 0 0 7 6
     - 762 229 0 0
   * - 16
     - 0 0 13 12
     - 149 25 0 0

Seeds 3 and 4 needed 3 to 5 credits at every depth. Seeds 1 and 2 drove one
slice's counter to zero at every depth, 16 included: seed 1 stalls the
response port in 363 of 1000 cycles and puts 43% of its requests on 4 hot
words, seed 2 puts 46% on 6. Their ``req_ready`` low cycles fall with the
depth but do not vanish, so these two runs set no depth.

Choice
======

The depth is 10, the area bound in the fixed outline. It is below the
deepest need measured at depth 16 (12 credits), so it keeps no margin by
the credit count, and a depth of the need plus a margin of 2 or 3 (14 or
15) would cost about 4 to 5 more points of utilization at the rate measured
below. At depth 10 the workload figure is 1000 at seeds 1 to 6 with
``req_ready`` never low after the first acceptance. The top's counter for a
slice still reaches zero at 4 of the 6 seeds, for 3 to 82 slice-cycles per
run, and those requests wait in the top queues. Depth 8 also gives 1000 at
every seed, with 68 to 314 such cycles, so depth 10 holds the goal with 2
slots over the shallowest depth tried that meets it, within the 5,000-cycle
window of the workload run.

Placement
=========

``make slice-place`` placed the chosen RTL (``QUEUE_DEPTH`` 10) and, for
comparison, the RTL at freeze (commit 1d57189) with the same flow files.
Slacks are at SS in func on placement parasitics, read with
``report_checks`` on each ``4_place.odb``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - RTL freeze (6 slots, in order)
     - Depth 10
   * - cells synthesized, flops
     - 36,463, 5,463
     - 40,631, 6,297
   * - cells placed
     - 36,070
     - 40,146
   * - design area, utilization
     - 8,339 um2, 54%
     - 8,989 um2, 58%
   * - worst setup slack (func, SS)
     - +6.9 ps, ``slice_index`` to the update FIFO
     - +22.3 ps, ``in_data`` to ``u_input.arrived_blocked``
   * - tag SRAM read address
     - +432.1 ps
     - +277.3 ps
   * - worst path into the input queue
     - +56.2 ps, ``in_valid`` to a slot
     - +22.3 ps, as above
   * - ``in_valid`` to any endpoint
     - +56.2 ps
     - +124.5 ps
   * - lookup decision register
     - +48.7 ps
     - +42.7 ps

The four added slots, their order and set relations and the per-set flags
cost 650 um2, about 1 point of utilization per slot against the 0.5 that
the change had estimated. The next-slot selection and its set reach the tag
SRAMs with 277 ps to spare and no new stage.

Four earlier placements of this change each showed an input-queue path to
shorten, all from the ports or from the lookup's decision:

* ``in_data`` to the blocked flag of every slot, -0.1 ps. The arrival's flag
  now goes to one flop, and an arrival reads one blocked flag per set.
* ``in_valid`` to the enables of all 1,500 slot flops, -5.0 ps. The lowest
  free slot is now written in every cycle, whatever is on the bus.
* ``in_data`` to the set relations of every pair of slots, +6.5 ps. A new
  slot now compares its stored set with the others in the cycle after.
* The 10-way slot mux ahead of the lookup's tag compare, +4.9 ps on the
  per-set flags and +7.1 ps on the decision register. The issued request's
  opcode and address tag are now registered at issue.

Commands
========

.. code-block:: text

   scripts/queue_depth --depth 16 --build BUILD/qd16
   scripts/queue_depth --depth 8 --build BUILD/qd8
   scripts/queue_depth --build BUILD/qd10
   make BUILD=BUILD THREADS=4 slice-place

The rows for depths 8, 10 and 16, the placement of depth 10 and the checks
below are of the RTL at commit 964fed8. The rows for the RTL at freeze come
from the same probe bound into the RTL of commit 1d57189, built by hand,
since the script needs the two depth parameters.

At commit 964fed8 both levels pass ``signoff run --only
lock,design,bench`` with the workload figure 1000, ``scripts/latency``
gives 6 edges from a running and from an idle slice, and
``scripts/xcheck`` passes. The bench runs include the review run's phases
for this change (a blocked set with other sets behind it, an arrival in the
cycle of a send-back and of a success, and two victims in one slice).
Coverage and mutants (``--only mutants,coverage``) pass at both levels. The
slice's benches reach 100% of lines and 99.6% of branches and catch 86.7%
of all mutants and 95.0% of control mutants, the top's 100%, 99.7%, 86.7%
and 90.0%.

Not checked
===========

* Routed timing, the clock tree and the slice's sign-off with the change.
  Only placement was run.
* Power. The lowest free slot of every slice now loads each request on the
  shared bus, where only the target slice's input register did before.
* The room wake-up. Among the slice's surviving mutants at commit 964fed8
  is bit 7 of ``room_wait`` inverted, which the benches do not catch, the
  review run's phases for this change included.
* Whether the short spells at zero credit at depth 10 add up over runs
  longer than the workload's 5,000-cycle window.
