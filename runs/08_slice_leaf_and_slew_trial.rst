=========================
Slice leaf and slew trial
=========================

The slice's first layout (run 15) failed sign-off on three classes: setup
-3.1 ps at two memory-port inputs, clock-pin slew of 117.6 ps at TT on 78
MEM_CLK flops, and 97 pins over the 320 ps slew limit at SS. Run 18s tried
two flow changes for the last two, in a separate checkout and build folder,
from the slice's committed placement. They were not adopted, and the slice
at HEAD is still run 15's.

Causes
======

The routed leaf net ``clknet_leaf_14_mem_clk`` of run 15 lies almost
entirely on M2 and M3 (130 M2 and 76 M3 segments, 12 on M4), with 4.3 kohm
of resistance summed over 118 segments for 13.2 fF, and its BUFx16f stood
15 um south of its 30 sinks at the slice's north edge. The global router
keeps the clock layer range (M4 to M6) only for clock nets without register
pins, so every leaf net is routed on the signal layers. The worst signal
slew was of the same kind: ``net2913``, a BUFx5 driving 45 loads spread over
40 um, had 8.4 kohm and 31 fF of extracted wire, almost all on M2 and M3,
and 452 ps of slew at FF.

``repair_design`` in the ECO stage saw 30 and then 25 slew misses, and in
the second round inserted no buffer: on a routed database it has no
estimate for the nets it has not changed (``EST-0027``, wire load models),
so it finds the misses from the extraction but judges its repairs with no
wire. ``estimate_parasitics -global_routing`` on the routed database does
not help, since it replaces the extraction with broken estimates and then
stops the repair (``RSZ-0074``).

Changes tried
=============

* Clock tree: each leaf buffer moved to the mean position of its sinks'
  clock pins before legalization, so that the long wire is the leaf's input
  net, which keeps the clock layers. Moving to the sinks' cell centres
  instead put the SRAMs' leaf buffers on the macros and made the SRAM
  input hold worse by 20 to 35 ps; that attempt was stopped at global
  routing.
* ECO: before ``repair_design``, every net with a load over its slew limit
  in the extracted timing gets a BUFx4 at the centre of its farther half of
  loads, which then drives that half (half way to the load for a single
  load). The ECO split 28 nets in its first round and 19 in its second.

Result
======

The trial's whole ``signoff run`` left the same three classes open (slack,
clocks, electrical) and passed every other check. Against run 15:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Run 15
     - Run 18s
   * - setup at SS
     - -3.1 ps, 2 endpoints
     - -77.0 ps, 63 endpoints (``mem_rsp_data``)
   * - memory outputs at SS
     - +17.6 ps
     - -37.0 ps, 4 endpoints
   * - clock-pin slew at TT
     - 117.6 ps, 78 pins
     - 88.6 ps, 107 pins
   * - slew over the limit at SS
     - 97 pins, worst 525.9 ps
     - 17 pins, worst 426.7 ps
   * - hold, worst of both corners
     - +10.1 ps
     - +1.7 ps

The load splitting cut the slew misses by five, but moved leaves clock the
memory-side registers earlier, so the memory inputs lost the setup margin
that the late clock had given them, and the clock-pin slew stayed over the
limit, because the leaf nets are still routed on M2 and M3. Neither change
was adopted. The next attempt will route the leaf nets on M4 and above (a
non-default rule, or smaller clusters with a buffer beside each), repair
the memory-port inputs against the new arrival, and keep the load
splitting.
