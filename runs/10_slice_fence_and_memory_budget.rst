=================================
Slice fence and memory-port budget
=================================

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
