==================================
Slice fence and memory-port budget
==================================

The slice's first layout (run 15) failed sign-off on setup (-3.1 ps at two
memory-port inputs), clock-pin slew (117.6 ps at TT on 78 MEM_CLK flops)
and slew (97 pins over the 320 ps Liberty limit at SS), and the top on the
views of that slice missed its memory-channel outputs by 83.7 ps (run 20).
Run 22 rebuilt the slice from placement with the changes below, and its
whole ``signoff run`` passed.

Causes
======

Fence. The memory side of the slice is an exclusive region (``memory_side``,
19.8 to 93.6 um across, from 121.0 um to the core's top edge). Clock tree
and repair buffers join no placement group, so each legalization kept them
out of the region. In run 15 all 28 MEM_CLK leaf buffers stood in one row
at y = 120.2 to 120.7 um, just south of the region, and so did the buffers
that fed the region's logic: ``place2915`` (BUFx5, y = 118.3 um) drove
``net2913`` to 46 loads spread from x = 33 to 68 um inside it, and the
hold buffers of the memory inputs stood in the same row. Leaf
``clknet_leaf_14_mem_clk`` had 30 um of M2, 30 um of M3 and 12 um of M4
from its buffer to its 30 sinks (read from the DEF of run 15), and gave
117.6 ps of clock slew at TT. The record *Slice leaf and slew trial* had
put this down to leaf nets being routed on M2 and M3 alone; that holds, but
the length of those nets came from the fence.

Memory budget. The slice's memory ports counted their 530 ps outside from
the slice's mean MEM_CLK arrival (about 100 ps at SS). The top times the
channel through the slice's timing view, whose arcs start at the
``mem_clk`` pin and carry that insertion, while its own budget counts from
the mean arrival at the slice's clock pin: the two levels' shares then
overlap by the slice's insertion, which is what run 20 missed by.

Changes
=======

* ``flow/groups.tcl``: before every legalization (placement, clock tree,
  global route, ECO), a cell in no group joins a fenced group when every
  load that it drives belongs to it and it drives no port; the search goes
  back from each member that joins, so a buffer tree joins level by level.
  Run 22 added 152 cells after placement, 9, 33 and 429 in the clock tree
  stage (the last after hold repair), 5 at global route and 2 and 1 in the
  ECO rounds; the fence then held 4,662 cells at 56.4% of its area.
* ``constraints/acu_slice.sdc``: the memory-channel ports' delays count from
  the ``mem_clk`` pin (``-clock MEM_CLK``, no reference pin), and
  ``signoff/acu_slice.toml`` judges them ``against = "pin"``. The slice's
  tree insertion now comes out of its 470 ps inside, and its memory inputs
  get hold repair for it.
* ``flow/eco.tcl``: nets whose extracted wires break the slew limit get a
  buffer before ``repair_design`` (``flow/split_loads.tcl``, from the trial
  run 18s). Run 22's ECO split 2 nets in its first round and none in its
  second.
* ``flow/cts.tcl`` (top only): each SRAM gets a leaf buffer of its own, of
  the nearest register leaf's master and on that leaf's input net, in place
  of hanging its clock pins on that leaf, which had left 131 to 151 ps of
  clock slew on five top leaves in run 20.

Slice result (run 22)
=====================

Flow, at SS with 5% derates: global route -4.0 ps setup (TNS -13.9 ps) and
+5.3 ps hold, no overflow; after detailed routing +13.5 ps and +3.9 ps; the
two ECO rounds added 55 and 4 hold buffers; final +13.8 ps setup and
+10.0 ps hold. Clock tree estimate: CORE_CLK 292 to 358 ps at SS, MEM_CLK
96 to 103 ps.

Whole ``signoff run`` at commit 08a4179: SIGNOFF PASS, 27 checks passed,
the lock compared.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Run 15
     - Run 22
   * - setup at SS, func
     - -3.1 ps, 2 endpoints
     - +19.6 ps
   * - memory outputs at SS
     - +17.6 ps
     - +33.6 ps (from the pin)
   * - hold, worst of all corners
     - +10.1 ps (FF)
     - +10.0 ps (FF)
   * - shift setup at SS
     - +573.2 ps
     - +701.4 ps
   * - clock-pin slew at TT
     - 117.6 ps, 78 pins over
     - 41.4 ps, none over
   * - slew over the limit at SS
     - 97 pins, worst 525.9 ps
     - none, worst 314.9 ps
   * - CORE_CLK mean arrival at the port registers (SS), skew, port skew
     - 279 ps, 37 ps, 26.7 ps
     - 279 ps, 38.8 ps, 28.7 ps
   * - MEM_CLK port skew at SS
     - 20.8 ps
     - 4.2 ps
   * - static IR drop
     - 0.93%
     - 0.93% (VSS), 0.86% (VDD)
   * - DRC
     - no judged marker, 36 of 168 windows
     - no judged marker, 36 of 168 windows (12,824 markers in rules that stock blocks break)
   * - placed cells, utilization
     - 38,774, 55.9%
     - 38,485, 55.7%

Every slack is positive, so every TNS is zero. The project's own scripts on
run 22: hold buffers 3.17% of cell area (2,178 buffers), SLVT 2.83% of
cells, scan shift through 3 chains and 5,463 flops passes.

Top results (runs 21, 23 and 24)
================================

Run 21 rebuilt the top at commit a9f9fff, whose floorplan names the link
anchors' nets apart from their inverters, on the slice views of run 15. Its
whole ``signoff run`` then judged the netlist checks for the first time since
the anchors came in: gate-level simulation, equivalence, RTL, structure,
crossings, power and parasitics pass. It still missed the memory outputs
(-83.7 ps), a response link (-56.7 ps at SS, now with parasitics on every
net), clock-pin slew (110.6 ps on 44 pins) and slew (7 pins), and read a VSS
drop of 4.7% (33 mV) against 2% on one rail.

That rail runs along the top edge of the centre channel, at the edge of the
slices' 2 um halo. Read from the grid of run 21, the channel's VSS M5 straps
ended at 171.743 um and the rail lies at 172.26 um: pdngen had left out the
via whose enclosure crossed the halo, so the rail was fed only from the
channel's ends. With the slices' grid halo at 1.9 um (commit of run 24) the
channel's VSS straps run from 164.137 to 172.283 um and reach both edge
rails, and pdngen no longer reports the 105 M6-M7 vias that it had left out
(``PDN-0110``).

Run 23 (slice views of run 22) reached global routing with +4.6 ps of setup
and no overflow; its detailed router was killed for memory (24 GB) while two
whole sign-off runs ran beside it, and the run was not resumed, since the
grid change came next.

Run 24 rebuilt the top with the grid change and the slice views of run 22.
Global route: +2.9 ps setup, +10.0 ps hold, no overflow. After detailed
routing: -63.5 ps setup (TNS -4.27 ns) and -31.1 ps hold at FF (slice input
pins, for the slice's new input hold arcs); the ECO round split 16 nets for
slew, added 279 hold buffers and repaired setup to +5.7 ps on its own
estimate, but the final extraction read -112.9 ps on the response link of
slice 7, rerouted in that round.

Whole ``signoff run`` of run 24, against run 21:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Run 21
     - Run 24
   * - setup at SS, func
     - -56.7 ps, 17 endpoints (response link of slice 7)
     - -112.9 ps, 106 endpoints, TNS -9.04 ns (the same link)
   * - memory outputs at SS
     - -83.7 ps, 127 endpoints
     - met
   * - hold at FF
     - +5.8 ps
     - -1.6 ps, 2 endpoints (``dist_data[93]`` into slice 0)
   * - shift setup at SS
     - +347.2 ps
     - +372.3 ps
   * - clock-pin slew at TT
     - 110.6 ps, 44 pins over
     - passes
   * - slew over the limit at SS
     - 7 pins, worst 362.9 ps
     - 5 pins, worst 586.7 ps (inputs of ECO split buffers)
   * - static IR drop
     - 4.7% (VSS)
     - 0.91% (VDD), 0.87% (VSS)
   * - DRC
     - no judged marker, 463 of 2,312 windows
     - no judged marker, 463 of 2,312 windows (152,548 markers in rules that stock blocks break)
   * - level check
     - open (slice run 15 open)
     - passes (slice run 22 signed off)

The project's own scripts on run 24 (slice of run 22): flat timing misses
setup by 111.9 ps at SS on the same link, and hold by 9.2 ps at FF on 26
output ports and by 7.2 ps in shift; CORE_CLK insertion 597 to 722.5 ps at
SS (mean 660) with 125.7 ps of skew (187.5 ps at FF); scan shift through 27
chains and 47,950 flops passes; hold buffers 3.05% of the top's cell area;
SLVT 2.36% of its cells.

The whole run at commit 5d00bb4 ends in SIGNOFF OPEN: 26 checks pass, and
slack, electrical and the throughput goal stay open with their rows.
