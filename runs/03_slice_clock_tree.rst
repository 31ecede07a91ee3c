========================
Slice trial clock tree
========================

``flow/cts.tcl`` built a clock tree on the run 3 placement (LVT BUFx4, BUFx6f
and BUFx12f, clock wires estimated on M5) and measured the insertion delay
from each clock port to every register and SRAM clock pin at SS with the 5%
late derate::

  acu_slice CORE_CLK sinks 4503 latency_min_ps 349.5 latency_mean_ps 376.9 latency_max_ps 421.0
  acu_slice MEM_CLK sinks 840 latency_min_ps 104.3 latency_mean_ps 108.0 latency_max_ps 111.1

The slice's CORE_CLK insertion is above the 180 to 280 ps that the plan took
for a gated slice tree. With the planned trunk of about 230 ps to the farthest
slice, the far slices would reach about 650 ps against the limit of 600. The
top's clock budget therefore needs either a shorter slice tree (a larger root
buffer after the gate, fewer levels, balancing the ungated input queue to the
gated branch rather than the reverse) or a faster trunk, and the schedule
offsets must be early ones. This is open work for the clock tree stage.

Run 9 repeated the tree on the run 8 placement, with the final timeout pick::

  acu_slice CORE_CLK sinks 4630 latency_min_ps 343.3 latency_mean_ps 370.6 latency_max_ps 417.3
  acu_slice MEM_CLK sinks 840 latency_min_ps 104.0 latency_mean_ps 107.9 latency_max_ps 110.7

The tree is a trial: it is not repaired for hold, not routed, and the database
is not used downstream.
