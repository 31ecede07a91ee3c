==========================
Crevasse-ACU integration
==========================

Crevasse-ACU is delivered as one hardened top level, ``acu``, which contains
eight placed copies of the hardened slice ``acu_slice``. The NIC places it
once. Its behaviour at the ports is specified in *Crevasse-ACU at its ports*,
and its structure, floorplan and clocking in *Crevasse-ACU plan*. These notes
give what chip integration needs on top of those.

Hand-off views
==============

Every view is built by ``make`` from the repository and the installed tools,
for both levels. The top's views are the ones the chip uses. The slice's views
are needed only to rebuild or re-time the top.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - View
     - Levels
     - Content
   * - GDS
     - ``acu``, ``acu_slice``
     - routed layout, the top with the slice layouts merged. The kit has no
       layout for its SRAMs, so their cells are empty and the chip must
       place the SRAM layouts it uses.
   * - LEF
     - ``acu``, ``acu_slice``
     - abstract with pins, obstructions on the routed layers and the supply
       straps as pins
   * - Liberty
     - ``acu``, ``acu_slice``, one per corner
     - timing model at SS (0.63 V, 100 C), TT and FF, written from the
       routed layout with extracted parasitics
   * - netlist
     - ``acu``, ``acu_slice``
     - Verilog after the last ECO, with scan inserted and the slice as a
       module of its own
   * - SPEF
     - ``acu``, ``acu_slice``, one per corner
     - extracted parasitics of the routed layout
   * - SDC
     - ``acu``, ``acu_slice``, one per mode
     - ``func`` and ``shift`` constraints, with the port budgets below

The Liberty models are written from constraints in which the clock ports have
no driving cell, because the model would otherwise add that cell's delay to
every arc. Each corner's model is written in a session of its own.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 46

   * - Clock
     - Pins
     - Period
     - Source
   * - CORE_CLK
     - ``core_clk``
     - 1176 ps
     - NIC clock spine, at the block's southwest corner
   * - MEM_CLK
     - ``mem0_clk`` .. ``mem7_clk``
     - 1000 ps
     - memory fabric, one pin beside each channel, all in phase
   * - REG_CLK
     - ``reg_clk``
     - 5000 ps
     - management controller, west edge

The three clocks are asynchronous to one another, and every crossing inside
the block is synchronized. In the ``shift`` mode all three run at 10 ns with
``scan_en`` at 1.

The CORE_CLK insertion delay of the block is held under the specification's 600 ps,
and the NIC's clock spine must be balanced to it. The port budgets of the
request, response and register ports count from the mean clock arrival at the
block's port registers, which stand within 30 ps of the mean. The chip's
timing of these ports is therefore right only when the spine delivers the
block's clock that much earlier than the clock of the logic outside. The
insertion delay to use is that of the block's Liberty model at each corner.

The memory fabric drives each ``memK_clk`` beside channel K. Each slice has a
short local MEM_CLK tree from that pin, so the memory ports are timed against
the clock at their own pin.

Port budgets
============

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Clock
     - Outside delay
     - Left inside
   * - ``req_*``
     - CORE_CLK
     - 470 ps
     - 671 ps
   * - ``rsp_*``
     - CORE_CLK
     - 530 ps
     - 611 ps
   * - ``memK_req_*``, ``memK_rsp_*``
     - MEM_CLK
     - 500 ps
     - 470 ps
   * - ``csr_*``
     - REG_CLK
     - 2.75 ns
     - 2.1 ns

The inside figures leave out the setup uncertainty (35 ps, 30 ps and 150 ps).
Every input is timed with a BUFx4_ASAP7_75t_R driver and every output with a
10 fF load. The minimum outside delay is 0 on every port, and hold is checked
with 8 ps of uncertainty. Each bit of ``scan_in`` and ``scan_out`` takes the
budget of its chain's clock in both modes, and ``scan_en`` is a constant in
each mode (0 in ``func``, 1 in ``shift``). The reset pins are asynchronous,
and only the spread of their paths to the synchronizers is bounded, at
1000 ps.

Resets
======

``core_rst_n``, ``mem_rst_n`` and ``reg_rst_n`` are active low and
asynchronous. The block synchronizes each inside, so the chip may assert and
release them at any time and in any order, alone or together. The clocks must
run while a reset is asserted, because every flop is reset synchronously. The
minimum lengths are 20 ns for ``core_rst_n`` and ``mem_rst_n`` and 40 ns for
``reg_rst_n``. The effect of each reset alone is stated in *Crevasse-ACU at
its ports*, section Resets and channel down. No port of the block takes a
transfer while the logic behind it is in reset, and no transfer that the
block sends reaches a partner that has not raised its up level.

Memory fabric
=============

The fabric's obligations on each channel are listed in *Crevasse-ACU at its
ports*, section Fabric obligations. In short, the fabric raises
``memK_rsp_up`` when its end is ready, grants at most 8 update credits and
grants or uses credits only while both up levels are high, applies and
answers the updates in the order received with the entry field echoed, and on
either level low discards every unanswered update and stops responding within
4 MEM_CLK cycles of ``memK_req_up`` falling. The block, for its part, never
sends an update without a credit and never takes a response without having
granted a credit for it.

An error response from the block means that the update may not have been
applied. The fabric's memory is the authority on the words involved.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Bits of ``scan_in``, ``scan_out``
     - Clock
     - Chain
   * - 3K, 3K+1 (K = 0 to 7)
     - CORE_CLK
     - slice K, CORE_CLK chains 0 and 1
   * - 3K+2 (K = 0 to 7)
     - MEM_CLK (``memK_clk``)
     - slice K, MEM_CLK chain
   * - 24, 25
     - CORE_CLK
     - top, CORE_CLK chains
   * - 26
     - REG_CLK
     - top, REG_CLK chain

There are 27 chains, each on one clock, shifted at 100 MHz with ``scan_en``
at 1. The chains are stitched by location after placement, so their lengths
are those of the final netlist. The clock gates pass the clock while
``scan_en`` is 1. Every flop is a scan flop with synchronous reset.

Power
=====

The supply nets are ``VDD`` and ``VSS`` at 0.63 V (SS). The top's supply pins
are its M7 straps, which join the M6 straps of every slice. The static IR drop
limit of 3% per rail is shared out as 1% inside the slice and 2% at the top,
both measured from the top's supply pins. The chip's grid must deliver the
supply at those pins. The SRAMs are taken at 2.4 mW per 256x128, 1.6 mW per
128x64 and 0.8 mW per 32x46, 84.8 mW for the 61 SRAMs of the block, and the
cell power comes from the testbench's sustained workload.

Outline and pins
================

The block is a 2:1 rectangle of about 632 um by 316 um, routed to M7, and the
chip may route over it only above M7. Its pin sides are:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Pins
     - Side
   * - ``req_*``, ``rsp_*``, ``csr_*``, ``reg_clk``, the three resets,
       ``scan_en``, ``scan_in``, ``scan_out``
     - west
   * - ``core_clk``
     - west edge, at the southwest corner
   * - channels 0 to 3, ``memK_*`` with ``memK_clk``
     - north, each beside slice K
   * - channels 4 to 7, ``memK_*`` with ``memK_clk``
     - south, each beside slice K

Estimates
=========

These figures are estimates until the signed-off run replaces them:

* the cell counts (26,000 per slice, 16,000 in the top) and the slice outline
  of 106 um by 127 um, which the first synthesis resets, and with it the die
  size
* every figure that rests on the SRAMs' timing and power views, which exist
  at the typical corner only and are derated by 10% at the others
* the CORE_CLK insertion delay of 410 to 510 ps and the clock schedule, until
  the clock tree of the top is built
* the single-address throughput bound and the range of the entry timeout in
  which one request per cycle holds, which the testbench measures only at
  the reset timeout of 32 cycles
