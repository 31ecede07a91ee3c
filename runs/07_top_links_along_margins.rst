===========================
Top links along the margins
===========================

The top's first global route (run 16) took 25 minutes, and its setup repair
ended at -582.6 ps with 1,692 failing endpoints. A global route of the same
clock-tree database with three congestion iterations and a congestion report
(a diagnostic run outside make, on the routed slice's views) showed why::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1838808        300168           16.32%             3 /  0 / 37658
  M4             2658850        350464           13.18%             3 /  1 / 17271
  Total         12684315       1306112           10.30%             9 /  3 / 55733

Of the 10,530 overflowing global-routing cells, 10,351 had no capacity at
all: they lie over slices, where the top has only vertical M7. 873 nets
crossed them, most between the first slice column and the west region. The
nets with most crossings were repair buffers on the slices' response links::

  net15231: from u_slice6/out_data[85]@409,25 to _25224_/A2@111,114 _24948_/A1@111,114
  net14598: from u_slice7/scan_out[1]@534,25 to PORT:scan_out[22]

A response link leaves its slice at the die-facing edge and belongs in the
margin, but the placement's repair buffered it on the straight line to the
response collector and the legalizer put the buffers in the channels
between slice columns. The router then had to take every such wire around
the slices. On those parasitics the scan output of slice 3's MEM_CLK chain
read::

     1   21.6   64.9  442.1  967.2 v place15881/Y (BUFx12f_ASAP7_75t_SL)
                            -259.8   slack (VIOLATED)

Link anchors
============

The floorplan now gives each die-facing link of a slice (response data,
valid and credit, up level, events, scan data) a pair of inverters in a
region at the west end of its margin, 24 um wide. Both wires of the link then
lie where the router can take them, along the margin and inside the west
region, and the placer's estimate and its repair buffers follow them. A
buffer would not serve: one that the repair may not touch stopped the
placement's repair of its net (``RSZ-3006``), and one that it may touch is
removed as being in the way of a straight wire. 944 links got an anchor.

Run 18 (commit f3a0e13, slice views of run 15) routed globally in 42 seconds
with no overflow::

  M2             1838958        315623           17.16%             0 /  0 /  0
  M4             2658850        367926           13.84%             0 /  0 /  0
  M7             1646442         11078            0.67%             0 /  0 /  0
  acu global route setup wns_ps -165.2 tns_ps -5233.6
  acu global route hold wns_ps 5.3 tns_ps 0.0

The electrical repair after global routing inserted 56 buffers, against
1,933 in run 16, and the hold repair finished in a few minutes.

Event counters
==============

After run 18's clock tree the worst path ran from a slice's ``stat_open``
across the die, through the anchor, into the carry chain of a 32-bit event
counter::

     1   35.8  163.3  529.2  923.2 v u_slice3/stat_open (acu_slice)
     1    6.9  208.4  353.1 1362.8 ^ link_anchor_469_slice/Y (INVx8_ASAP7_75t_SL)
     ...
                21.0    0.0 1895.2 ^ u_counters.slice[3].counter[1].count[27]$_SDFF_PP0_/D
                            -136.7   slack (VIOLATED)

The event pulses are now registered at the counters before the increment
(commit 9dc1b53), as the slices' up levels are registered before the credit
logic (commit 70a0511). Neither changes what the ports show: a counter read
during traffic may return any value between those before and after the read.

First routed top (run 19)
=========================

Run 19 (commit 9dc1b53, slice views of run 15) went from synthesis to GDS
in about two hours on eight threads: detailed routing 35 minutes with no
violation left (5,340 after its first pass, 26 GB), and two ECO rounds of
about 20 minutes each, whose incremental routing also ended clean::

  acu before round 1 setup wns_ps -84.9 tns_ps -11168.7
  acu before round 1 hold wns_ps -33.3 tns_ps -615.5
  acu before round 2 setup wns_ps -84.9 tns_ps -3667.5
  acu before round 2 hold wns_ps -3.3 tns_ps -3.3
  acu final func setup wns_ps -84.9 tns_ps -3667.5
  acu final func hold wns_ps 10.0 tns_ps 0.0

Its whole ``signoff run`` took 62 minutes, 58 of them in DRC (463 of the
die's 2,312 windows). Placement, macros, grid, routing, antenna, DRC, LVS,
crossings, corners, parasitics, the SDC and exceptions passed. Setup and
hold passed on every internal path in both modes; the one timing miss was
the memory channels' outputs::

  fail output_setup/func/SS: -0.084883 ns (at least 0), u_slice4/mem_req_data[53] to mem4_req_data[53]; 135 of 1158 endpoints miss

The anchors had moved each slice output's top net, ports included, to a new
net, so the final netlist declared a wire and a port of one name. Sign-off
found 157 loops through ``scan_out`` and could not build its gate-level
bench for activity and power. The anchors now keep the top's net on the
top's side and give the slice pin the new net (commit 9c4d0fa), which run 20
repeats.

Final top (run 20)
==================

Run 20 (commit 9c4d0fa for the layout, d0eb0d0 for the ECO rounds) repeated
run 19 with the corrected anchors. Placement 10.5 minutes, clock tree 3.4,
global routing and its repairs 9.3 (no overflow, 10.1% of the resources),
detailed routing 34 (8,751 violations after the first pass, none at the
end). After the tree the top's registers stood at 741.3 ps and the slices'
at 735.7 ps at SS. The ECO's second round stopped in its setup repair::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place10367/Y' and net 'net10366' at grid (97755, 112005): found route to 1 pins, expected 39

The first round had left setup failing only on the memory outputs and hold
met, so the top now runs one ECO round, and the stage's result is that
round's database::

  acu before round 1 setup wns_ps -83.7 tns_ps -4017.7
  acu before round 1 hold wns_ps -6.2 tns_ps -34.1
  acu final func setup wns_ps -83.7 tns_ps -3655.3
  acu final func hold wns_ps 5.8 tns_ps 0.0

The round added 194 hold buffers and 11 repair buffers and rerouted 1,164
nets with no violation left.

Flat timing on a renamed copy of run 20
=======================================

Run 20's final netlist declares 944 names twice (each anchor's inverter
``link_anchor_N_slice`` and its new net of the same name), so the project's
flat timing, clock-tree and scan-shift scripts and several sign-off checks
could not read it. As a diagnostic outside make, a copy of run 20's database
had those 944 nets renamed (names only), was extracted again by
``flow/extract.tcl``, and was timed flat with the slices' final netlist and
SPEF (``scripts/flat_timing.tcl``, ``scripts/clock_tree.tcl``)::

  acu func SS setup CORE_CLK wns_ps -69.4 tns_ps -6690.7 violations 267
  acu func SS setup MEM_CLK wns_ps -114.5 tns_ps -3286.6 violations 72
  acu func SS hold CORE_CLK wns_ps 27.3 tns_ps 0.0 violations 0
  acu func FF setup CORE_CLK wns_ps 185.3 tns_ps 0.0 violations 0
  acu func FF hold CORE_CLK wns_ps -1.6 tns_ps -1.6 violations 1
  acu shift SS setup ... PASS, hold wns_ps 27.3; shift FF hold wns_ps 5.8
  acu SS CORE_CLK insertion sinks 41225 (61 SRAM) min_ps 618.9 mean_ps 659.3 max_ps 756.2
  acu SS CORE_CLK unscheduled sinks 41225 min_ps 618.9 mean_ps 659.3 max_ps 756.2 skew_ps 137.3

``scripts/scan_shift`` on the same copy shifted through all 27 chains
(47,950 flops, 2,412 shift cycles in 22 minutes of Icarus).

Flat, the slices' registers arrive about 90 ps after the top's collector
registers (666 ps against 576 ps on the worst path), because the tree was
balanced on placement estimates with M5 clock wires and the slice's view;
the response links from the slices lose that much. The memory inputs miss
by up to 114.5 ps: the top's hold repair, which saw them arrive at the ideal
edge, put three to four hold buffers on each, and the slice's own input
path follows. Both point to the same fix, a memory budget that counts from
the slice's ``mem_clk`` pin at both levels, and a top tree balanced on
routed parasitics. These figures come from a hand-renamed copy and are not
the flow's; the top must be rebuilt with the renamed anchors.

Sign-off of run 20
==================

The whole ``signoff run`` of run 20 took 43 minutes on ten cores. The
layout checks passed: placement, macros, grid, routing, antenna, DRC (463
of 2,312 windows; 156,173 markers in 15 rules that stock blocks break too),
LVS, corners, the SDC, constraints and exceptions. Every check that reads
the final netlist stopped on the names that it declares twice::

  error run: yosys exited with 1: .../layout/final.v:138793: ERROR: Failed to detect width for identifier \link_anchor_1_slice!

and the extraction left those 944 nets without parasitics, so the slack
check timed them with no wire: setup +3.0 ps at SS on the response links
and hold +5.8 ps at FF, with the memory outputs at -83.7 ps. The flat timing
of the renamed copy above reads the response links at -69.4 ps, and that is
the figure to trust. Clock-pin slew was 110.6 ps at TT on 44 of 4,246 pins,
and 6 pins were over the slew limit at SS.
