=================================
Slice CORE_CLK tree from its sinks
=================================

Run 26 missed CORE_CLK insertion at the top by 14.3 ps (614.3 ps flat at
SS against 600). The spine reached the slice pins at 294 ps, near what its
wire allows, and the slice's own tree took up to 320 ps from its pin. That
tree came from the stock tree builder. Read from the routed slice of run 22,
it had these levels from the pin:

* on the gated side, two buffers to the centre, the clock gate (ICGx1, RVT),
  and five buffer levels behind it, 3,687 sinks at the eighth level;
* on the free side, nine BUFx16f delay buffers in a diagonal chain from the
  southwest corner to the centre, put in by the builder to match the gated
  side, and four levels of the free tree (948 sinks) behind them.

The clock gate drove 8 branch buffers with 158 ps of slew when it was first
left to drive the next level itself (trial below), which is why the builder
added buffers around it.

Change
======

``flow/slice_clock_tree.tcl`` builds the slice's CORE_CLK tree in place of
the tree builder, which still builds MEM_CLK (``-clk_nets mem_clk``):

* a BUFx24 root beside the clock pin drives the clock gate and the free
  branch;
* the clock gate is moved to the centre of its sinks and becomes an
  ICGx4 (SLVT), with a BUFx24 beside it;
* the gated registers are split by median cuts of the longer extent. A
  branch buffer stands at the centre of each quarter and of each sixteenth,
  and leaf buffers (BUFx16f) drive groups of at most 32 sinks within 30 um;
* the free registers lie in a band along the south edge with a few far
  outliers, so their leaves are formed first and branch buffers then take at
  most 12 nearby leaves within 50 um;
* each SRAM gets a leaf beside its clock pins, fed by an SRAM branch buffer
  at the gate;
* the free and SRAM branches are held to the gated registers' mean by BUFx2
  delay buffers at their roots, set on placement parasitics at the tree and
  set again from the global routes (``flow/slice_clock_balance.tcl``).

The clock pin stays at the west end of the south edge. At the middle of the
edge it would have shortened the slice's root wire by about 55 um and
lengthened the top's spine trunk by the same length.

Trials
======

The trials ran on the placed database of run 22 (the RTL at freeze), in a
build folder of their own, with ``flow/cts.tcl`` and then the global-route
stage. Latency counts from the slice pin with the port's driving cell of the
constraints, late at SS with the 5% derate.

.. list-table:: CORE_CLK at SS, placed database of run 22
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Tree
     - Least
     - Mean
     - Most
     - Global-route hold
   * - tree builder (run 22)
     - 292 ps
     - 331 ps
     - 358 ps
     - +5.3 ps
   * - own tree, gate driving 8 branch buffers, tree estimate
     - 237 ps
     - 248 ps
     - 269 ps
     - not run
   * - BUFx24 after the gate, one branch level of 8, tree estimate
     - 193 ps
     - 214 ps
     - 236 ps
     - -19.9 ps
   * - same, global-route parasitics
     - 204 ps
     - 267 ps (gated)
     - 302 ps
     -
   * - two branch levels (4, then 16), global-route parasitics
     - 204 ps
     - 229 ps
     - 250 ps
     - +9.5 ps

With one branch level the eight branch buffers each drove 18 leaves over
about 230 um of wire. The global routes made that stage 114 ps long against
51 ps on placement parasitics, and the gated registers came out 43 ps after
the free ones, which the hold repair could not take up. Two branch levels
add a buffer and keep every net short, and the estimates then agree within
15 ps.
