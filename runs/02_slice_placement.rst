=====================
Slice placed timing
=====================

The slice is held to a placed WNS no worse than -60 ps at SS in ``func``
(about 5% of 1176 ps), with scan flops, the clock gate, 5% derates and 35 ps of
uncertainty in. Three placements decided the RTL and the synthesis script.

Run 1 (first RTL) read ``wns max -494.80``. The worst paths ran from the
response FIFO's storage flops through the scan's prefix chain and from the
operand SRAM through the combine adder. The RTL was changed at the cause: a
record keeps its request's exclusive prefix, so the scan no longer chains
adders, forwarding selects and the entry table write come from registers, and
the input queue pointers are one-hot.

Run 2 read ``wns max -160.5`` with every failing endpoint on the operand SRAM's
read-modify-write loop::

  u_combine.u_operands.u_ram/rdata_out[1] (fakeregfile_128x64)   239.8
  ... 38 stages of AO21 and AO221 ...
  u_combine.u_operands.u_ram/wdata_in[59] (fakeregfile_128x64)  1251.5
  -160.5   slack (VIOLATED)

The chain is a ripple carry. Before ``abc`` the adder is a Kogge-Stone tree of
depth 17. ``abc`` restructured it into a depth of 44, because it counts every
path from 0 and sees no SRAM clock-to-output (240 ps with the typical-view
derate) ahead of the adder, so the ripple met its view of the target. Its own
estimate of the critical path was 3.5 ns, set by unbuffered high-fanout nets,
so a tighter global ``-D`` changed nothing. The script also sourced the delay
target into ``abc`` nowhere, since a ``-script`` file is read as it stands.

The fix maps ``acu_slice_alu`` on its own (kept as a module until after
``abc``, then flattened) to a 400 ps target, and writes the period into the
main script. Run 3 read:

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - cells
   * - 2
     - -160.5
     - -4.38
     - operand loop, 64 bits
     - 32,933
   * - 3
     - -184.9
     - -0.29
     - 2 (timeout pick)
     - 36,093

The combine loop now meets. The faster adders cost about 3,500 cells. The two
failing endpoints of run 3 were the timeout pick (``u_entries.epoch`` to
``u_lookup.pick_entry``). After the entry-age fix the same path read
-163.4 ps, a single priority chain of 128 AOI21 and OAI21 stages that finds
the lowest expired entry. The search now runs in eight groups of 16 and then
between the groups. Run 8 read::

  tns max 0.00
  wns max 0.00
  worst slack max 7.16

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - worst path
     - cells
   * - 2
     - -160.5
     - -4.38
     - operand loop
     - 32,933
   * - 3
     - -184.9
     - -0.29
     - timeout pick
     - 36,093
   * - 8
     - +7.2
     - 0
     - response FIFO read to the scan register
     - 36,052

The slice meets 1176 ps at SS in ``func`` after placement with no scheduled
offset. The margin is small, and the clock tree, routing and the 4 to 6 ps
that flat timing costs inside a block will take more than 7 ps, so the
operand SRAM's early offset of the plan stays the first tool for the clock
tree stage.
