==============
Cells by unit
==============

The plan estimated 26,000 cells per slice and 16,000 for the top's own
logic. The first synthesis was already 26% above the slice's estimate, and
the final layouts hold 38,485 cells in the slice (run 22) and 31,241 in the
top (run 26). ``scripts/unit_cells.py`` splits both counts by RTL unit, the
instances of each level's top module, at synthesis and in the final
database.

Method
======

Synthesis runs ``flow/synth.tcl`` with two steps taken out: the flattening
before mapping and the one after it. Every module is then mapped by ABC with
the flow's script and delay target, and ``acu_slice_alu`` with its own
tighter target, as in the flow. A unit's count is every standard cell of its
module and the modules below it. Kept apart, the units lose the optimizations
across their boundaries, so the totals are 0.6% (slice) and 1.8% (top) above
the flow's flat netlists of the same RTL (36,463 and 22,293 cells).

In the final database only registers, SRAM tie cells and a few others carry
their unit's name. ABC names the combinational cells of the flat netlist
``_N_``, which the layout keeps. Of the slice's 38,485 cells 5,774 carry a
unit name, and of the top's 31,241, 4,648. Each unnamed cell takes the unit
of its nearest named drivers, corrected over ten rounds by the majority of
the cells that share a net with it. Cells that the flow adds (clock tree,
hold, port and repair buffers, link anchors) are counted by their names
apart from the units.

The rule was tried on the hierarchical netlist with the names of its
unnamed cells hidden:

.. code-block:: text

   acu_slice: rule loads puts 8571 of 31201 unnamed synthesized cells (27.5%) in another unit
   acu_slice: rule drivers puts 4333 of 31201 unnamed synthesized cells (13.9%) in another unit
   acu_slice: rule neighbours puts 3073 of 31201 unnamed synthesized cells (9.8%) in another unit
   acu: rule neighbours puts 838 of 18439 unnamed synthesized cells (4.5%) in another unit

For the large units, the rule's counts on the synthesized slice lie within
11% of the true ones, except ``u_combine`` (4,208 against 3,041). On the top
they lie within 10%, except the response FIFO (22% low), the distribution
(18% low) and the ingress (18% high). The slice's core reset synchronizer
gets 64 cells against its 5. The layout figures below are estimates to
that extent.

Results
=======

Synthesis of the RTL at freeze (commit 1d57189, the RTL of runs 22 and 26),
the layouts of runs 22 and 26, and synthesis at commit 5c5dbaf, which adds
the input queue change:

.. list-table:: Slice, per copy
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Synthesis, freeze
     - Layout, run 22 (estimate)
     - Synthesis, 5c5dbaf
     - SRAMs
   * - ``u_entries``
     - 9,220
     - 8,524
     - 9,231
     -
   * - ``u_mem``
     - 8,675
     - 8,059
     - 8,686
     -
   * - ``u_scan``
     - 6,320
     - 5,448
     - 6,318
     - 2
   * - ``u_input``
     - 4,612
     - 4,400
     - 8,599
     -
   * - ``u_combine``
     - 3,041
     - 3,052
     - 3,040
     - 1
   * - ``u_output``
     - 2,537
     - 2,483
     - 2,540
     -
   * - ``u_lookup``
     - 2,193
     - 1,886
     - 2,157
     - 4
   * - reset synchronizers, clock gate, slice top
     - 67
     - 156
     - 67
     -
   * - clock tree buffers
     -
     - 234
     -
     -
   * - hold buffers
     -
     - 2,178
     -
     -
   * - port buffers
     -
     - 483
     -
     -
   * - repair buffers
     -
     - 1,582
     -
     -
   * - total (estimate 26,000)
     - 36,665 (+41%)
     - 38,485 (+48%)
     - 40,638 (+56%)
     - 7

.. list-table:: Top, own logic
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Synthesis, freeze
     - Layout, run 26 (estimate)
     - Synthesis, 5c5dbaf
     - SRAMs
   * - ``u_response_collector``
     - 8,528
     - 8,215
     - 8,528
     -
   * - ``u_counters``
     - 8,186
     - 7,827
     - 8,186
     -
   * - ``u_response_fifo``
     - 2,061
     - 1,579
     - 2,061
     - 2
   * - ``u_distribution``
     - 1,297
     - 973
     - 1,382
     -
   * - ``u_ingress``
     - 1,152
     - 1,178
     - 1,152
     -
   * - ``u_request_queues``
     - 801
     - 975
     - 801
     - 3
   * - ``u_csr_registers``
     - 322
     - 264
     - 322
     -
   * - ``u_csr_port``
     - 240
     - 244
     - 240
     -
   * - reset synchronizers, top
     - 98
     - 203
     - 98
     -
   * - clock tree buffers
     -
     - 214
     -
     -
   * - hold buffers
     -
     - 1,188
     -
     -
   * - link anchors
     -
     - 1,888
     -
     -
   * - port buffers
     -
     - 1,944
     -
     -
   * - repair buffers
     -
     - 4,549
     -
     -
   * - total (estimate 16,000)
     - 22,685 (+42%)
     - 31,241 (+95%)
     - 22,770 (+42%)
     - 5

The slice's excess over its estimate is in registers and the logic around
them: the entry table keeps state, count, deadline and elapsed flops for
128 entries, and the memory side keeps two 8-deep FIFOs of 121 and 72 bits in
flops. The top's lies in the response collector (eight two-entry skid
buffers of 104 bits) and the counters (40 counters of 32 bits with their
read selection). In the layout the slice holds 2,455 cells of logic fewer
than the flow's flat netlist and gains 4,477 flow buffers. The top holds 835
fewer and gains 9,783, of which the link anchors, the port buffers and the
repair buffers are 8,381. The
input queue change adds 3,987 cells to ``u_input`` at synthesis.

Runs 30 and 31
==============

Run 30 is a ``make signoff`` from a clean checkout of commit b6a5a58, the RTL
with the input queue change. Its slice signed off with 42,117 cells after
layout, and the flow's flat synthesis gave 40,624. Its top holds 31,824
cells of its own after layout. Run 31 took the same build folder to commit
941056e, with the same RTL, and rebuilt only the top from its ECO stage with
a second round. Its top holds 31,832 cells, and its slice is run 30's. The
script was run on a ``git archive`` of
b6a5a58, once for each level, with copies of the run's final databases (the
slice's with the same SHA-256 as in the slice's sign-off report), so its
synthesis column is a hierarchical synthesis of the same RTL and its layout
column is run 30's layout.

.. code-block:: text

   acu_slice: rule loads puts 8966 of 35230 unnamed synthesized cells (25.4%) in another unit
   acu_slice: rule drivers puts 4674 of 35230 unnamed synthesized cells (13.3%) in another unit
   acu_slice: rule neighbours puts 3181 of 35230 unnamed synthesized cells (9.0%) in another unit
   acu_slice: 14 unnamed layout cells reach no named cell through their nets
   unit_cells PASS: acu_slice 10 units, synthesis 41528, layout 42117

Of the 42,117 cells, 6,870 carry a unit name or a name of the slice top and
31,443 are attributed by the rule. The script's list of the cells that the
flow adds has no pattern for the names of the slice's own CORE_CLK tree
(``ctree_*``), so it counts those 262 buffers as named cells of the slice top
and its line ``clock tree`` (31 cells) holds only the MEM_CLK tree of the
stock tree builder. The table below puts the 262 buffers with the clock tree.

.. list-table:: Slice, per copy, commit b6a5a58
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Synthesis, b6a5a58
     - Rule on the synthesis
     - Layout, run 30 (estimate)
     - SRAMs
   * - ``u_entries``
     - 9,264
     - 9,741
     - 8,968
     -
   * - ``u_mem``
     - 8,686
     - 7,744
     - 7,868
     -
   * - ``u_scan``
     - 6,322
     - 6,065
     - 5,409
     - 2
   * - ``u_input``
     - 9,450
     - 9,773
     - 8,404
     -
   * - ``u_combine``
     - 3,042
     - 4,214
     - 3,278
     - 1
   * - ``u_output``
     - 2,540
     - 2,341
     - 2,562
     -
   * - ``u_lookup``
     - 2,157
     - 1,462
     - 1,355
     - 4
   * - reset synchronizers, clock gate, slice top
     - 67
     - 188
     - 207
     -
   * - clock tree buffers
     -
     -
     - 293 (262 CORE_CLK, 31 MEM_CLK)
     -
   * - hold buffers
     -
     -
     - 1,671
     -
   * - port buffers
     -
     -
     - 339
     -
   * - repair buffers
     -
     -
     - 1,763
     -
   * - total (estimate 26,000)
     - 41,528 (+60%)
     - 41,528
     - 42,117 (+62%)
     - 7

The column "rule on the synthesis" shows the attribution rule's error on a
netlist whose true units are known. It puts 1,172 cells too many in
``u_combine`` and 695 too few in ``u_lookup``, and the layout column leans
the same way, so the layout's ``u_lookup`` (1,355) stands well below its
synthesized 2,157. The hierarchical synthesis lies 2.2% above the flow's flat
netlist of the same RTL (41,528 against 40,624), against 0.6% at the RTL
freeze. Against run 22, the layout holds 3,632 more cells. ``u_input`` gains
4,004, the flow's buffers fall by 411 (507 fewer hold buffers), and the
other units move by 39 to 531 cells each.

The top's run gave:

.. code-block:: text

   acu: rule loads puts 1908 of 18516 unnamed synthesized cells (10.3%) in another unit
   acu: rule drivers puts 1389 of 18516 unnamed synthesized cells (7.5%) in another unit
   acu: rule neighbours puts 820 of 18516 unnamed synthesized cells (4.4%) in another unit
   acu: 112 unnamed layout cells reach no named cell through their nets
   unit_cells PASS: acu 10 units, synthesis 22770, layout 31824

At the top the script knows the names of every tree buffer (spine, delay
chain and the stock register tree), so its counts stand as printed.

For run 31 the top was counted again in the same way, on a copy of run 31's
final database, with a new synthesis of the same archive. The rule's lines on
the synthesis are those above, and the run ended with:

.. code-block:: text

   acu: 112 unnamed layout cells reach no named cell through their nets
   acu: estimate 16000, synthesis 22770 (+42%), layout 31832 (+99%)
   unit_cells PASS: acu 10 units, synthesis 22770, layout 31832

Every unit holds the same count as in run 30. The second ECO round added one
delay buffer to the clock tree (210 to 211), 5 hold buffers (1,195 to 1,200)
and 2 repair buffers (4,880 to 4,882), the two split buffers of the round.
The table gives run 31.

.. list-table:: Top, own logic, commit b6a5a58
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Synthesis, b6a5a58
     - Rule on the synthesis
     - Layout, run 31 (estimate)
     - SRAMs
   * - ``u_response_collector``
     - 8,528
     - 8,976
     - 8,367
     -
   * - ``u_counters``
     - 8,186
     - 8,114
     - 7,850
     -
   * - ``u_response_fifo``
     - 2,061
     - 1,601
     - 1,585
     - 2
   * - ``u_distribution``
     - 1,382
     - 1,174
     - 1,094
     -
   * - ``u_ingress``
     - 1,152
     - 1,356
     - 1,183
     -
   * - ``u_request_queues``
     - 801
     - 781
     - 941
     - 3
   * - ``u_csr_registers``
     - 322
     - 328
     - 272
     -
   * - ``u_csr_port``
     - 240
     - 262
     - 235
     -
   * - reset synchronizers, top
     - 98
     - 178
     - 180
     -
   * - clock tree buffers
     -
     -
     - 211
     -
   * - hold buffers
     -
     -
     - 1,200
     -
   * - link anchors
     -
     -
     - 1,888
     -
   * - port buffers
     -
     -
     - 1,944
     -
   * - repair buffers
     -
     -
     - 4,882
     -
   * - total (estimate 16,000)
     - 22,770 (+42%)
     - 22,770
     - 31,832 (+99%)
     - 5

The top's RTL is the same at 5c5dbaf and b6a5a58, and so are its synthesized
counts. Against run 26 the layout of run 31 holds 591 more cells, of which
333 are repair buffers (4,549 to 4,882). The rule's
error on the synthesized top shows again in the response FIFO (460 cells too
few) and the distribution (208 too few).

Commands
========

.. code-block:: text

   python3 scripts/unit_cells.py --build BUILD/units --layout BUILD

``--layout`` names the build folder holding ``acu_slice/6_final.odb`` and
``acu/6_final.odb`` (and the slice's LEF for the top's synthesized netlist).
The synthesis of each column ran on a ``git archive`` of its commit, the
layouts of runs 22 and 26 being the same in both. The run ends with:

.. code-block:: text

   unit_cells PASS: acu_slice 10 units, synthesis 36665, layout 38485; acu 10 units, synthesis 22685, layout 31241

For runs 30 and 31 each level was counted alone, with ``--layout`` naming a
folder that holds the copies of the databases (and the slice's LEF):

.. code-block:: text

   python3 scripts/unit_cells.py --build BUILD/units --layout LAYOUT --level acu_slice
   python3 scripts/unit_cells.py --build BUILD/units --layout LAYOUT --level acu

Given the top's database in place of the slice's, the script stopped on the
units that it could not find:

.. code-block:: text

   unit_cells FAIL: acu_slice u_entries has no cell in the layout; acu_slice u_mem has no cell in the layout; ...

Not checked: the layout counts of each unit rest on the attribution rule,
whose error is measured only on the synthesized netlist. The column
"Synthesis, 5c5dbaf" has no layout beside it.
