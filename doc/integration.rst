==========================
Crevasse-ACU integration
==========================

Crevasse-ACU is delivered as one hardened top level, ``acu``, which contains
eight placed copies of the hardened slice ``acu_slice``. The NIC places it
once. Its behaviour at the ports is specified in *Crevasse-ACU at its ports*,
its structure, floorplan and clocking in *Crevasse-ACU plan*, and its clock
trees in *Crevasse-ACU clock schedule*. These notes give what chip
integration needs to place and time the block.

Figures are those of the latest layouts, the slice of run 22 and the top of
run 26 (see the run table in ``runs/``), and are replaced when the final
layouts are signed off. The top of run 26 is not signed off (see Known
limits).

Outline and pins
================

The block is 672.84 um wide and 336.42 um tall, with its origin at the
southwest corner. It is routed on M1 to M7, and the chip may route over it
only above M7. Signal pins are on M4 along the west edge and on M5 along the
north and south edges. The table gives the pins of each interface as they
stand in the top's final database of run 26.

.. list-table:: Pins of the top, run 26
   :header-rows: 1
   :widths: 34 10 10 10 36

   * - Interface
     - Pins
     - Side
     - Layer
     - Position (um)
   * - ``core_clk``
     - 1
     - west
     - M4
     - y 1.5, at the southwest corner
   * - register port (``reg_clk``, ``reg_rst_n``, ``csr_*``)
     - 85
     - west
     - M4
     - y 148.7 to 156.7
   * - request (``req_valid``, ``req_ready``, ``req_data``)
     - 162
     - west
     - M4
     - y 156.8 to 172.3
   * - response (``rsp_valid``, ``rsp_ready``, ``rsp_data``)
     - 106
     - west
     - M4
     - y 172.4 to 182.5
   * - ``core_rst_n``, ``mem_rst_n``, ``scan_en``
     - 3
     - west
     - M4
     - y 182.6 to 182.7
   * - ``scan_in``, ``scan_out``
     - 54
     - west
     - M4
     - y 182.8 to 187.9
   * - memory channels 0 to 3 (``memK_*`` with ``memK_clk``)
     - 207 each
     - north
     - M5
     - x 205.2 to 225.0, 330.6 to 350.4, 456.0 to 475.7 and 581.3 to 601.1
   * - memory channels 4 to 7 (``memK_*`` with ``memK_clk``)
     - 207 each
     - south
     - M5
     - x 205.1 to 224.9, 330.5 to 350.3, 455.9 to 475.6 and 581.3 to 601.1
   * - ``VDD``, ``VSS``
     - 190, 189 straps
     - whole die
     - M7
     - 0.544 um wide, 10.8 um pitch

Each memory channel's pins stand beside its slice, with ``memK_clk`` at the
channel's west end. The pins were read from the database with OpenROAD
(``$block getBTerms``, the boxes of each pin).

Hand-off views
==============

``make handoff`` writes the views of both levels from their final databases
into ``$BUILD/handoff/LEVEL/`` and reads each back once in the tool that
takes it in. The top's views are the ones the chip uses. The slice's views
are needed only to rebuild or re-time the top.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - Files
     - Content
   * - GDS
     - ``acu.gds``, ``acu_slice.gds``
     - routed layout, the top with the slice layouts merged. The kit has no
       layout for its SRAMs, so their cells are empty and the chip must
       place the SRAM layouts it uses.
   * - LEF abstract
     - ``acu.lef``, ``acu_slice.lef``
     - pins, obstructions on the routed layers and the supply straps as pins
       (M7 at the top, M6 in the slice)
   * - Liberty
     - ``acu_SS.lib``, ``acu_FF.lib``, and ``acu_slice_SS.lib``,
       ``acu_slice_TT.lib``, ``acu_slice_FF.lib``
     - timing model from the routed layout with extracted parasitics, one
       session per corner. The slice's models are those the top was built
       on.
   * - netlist
     - ``LEVEL.v``, ``LEVEL_physical.v``
     - Verilog after the last ECO with scan inserted, without and with the
       fill, decap and tap cells and their supply pins
   * - SPEF
     - ``LEVEL.spef``
     - extracted parasitics of the routed layout. The kit has one set of
       extraction rules, so one SPEF serves every corner.
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc`` for ``func`` and ``shift``
     - the constraints as applied to the built tree, with the port budgets
       written out as numbers for the corner

The Liberty models are written from constraints in which the clock ports have
no driving cell, because the model would otherwise add that cell's delay to
every arc. The constraint files themselves (``constraints/LEVEL_MODE.sdc``
followed by ``constraints/LEVEL.sdc``) measure the mean clock arrival at the
port registers when they are read, so the hand-off SDC of each corner holds
those arrivals as numbers.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 24 12 50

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
     - memory fabric, one pin beside each channel, all eight in phase
   * - REG_CLK
     - ``reg_clk``
     - 5000 ps
     - management controller, west edge

The three clocks are asynchronous to one another, and every crossing inside
the block is synchronized. In the ``shift`` mode all three run at 10 ns with
``scan_en`` at 1.

.. list-table:: Insertion from the clock pins, flat, runs 22 and 26
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Clock
     - Corner
     - Least
     - Mean
     - Most
     - Skew
   * - CORE_CLK
     - SS
     - 519.3 ps
     - 562.8 ps
     - 614.3 ps
     - 95.0 ps
   * - CORE_CLK
     - FF
     - 358.5 ps
     - 392.6 ps
     - 456.5 ps
     - 98.0 ps
   * - MEM_CLK
     - SS
     - 104.6 ps
     - 110.7 ps
     - 116.1 ps
     - 11.5 ps
   * - MEM_CLK
     - FF
     - 64.4 ps
     - 70.7 ps
     - 76.4 ps
     - 11.9 ps
   * - REG_CLK
     - SS
     - 56.0 ps
     - 57.3 ps
     - 58.2 ps
     - 2.2 ps
   * - REG_CLK
     - FF
     - 35.0 ps
     - 36.2 ps
     - 37.0 ps
     - 2.0 ps

The port budgets count from the mean arrival of each port's clock at the
block's port registers, since the NIC's clock spine is balanced to the
block's insertion delay. The chip's timing of these ports is therefore right
only when the spine delivers the block's clock that much earlier than the
clock of the logic outside. The insertion to use is the flat figure above
for each corner, from the block's netlist and SPEF with the slice's netlist
and SPEF in every copy. The MEM_CLK figures count from each channel's own ``memK_clk``, so
the fabric must deliver the eight pins in phase. No clock offset is
scheduled inside the block.

Resets
======

``core_rst_n``, ``mem_rst_n`` and ``reg_rst_n`` are active low and
asynchronous to every clock. The block synchronizes each with two flops in
every domain that uses it, and every flop is reset synchronously, so the
clocks must run while a reset is asserted. The resets may be asserted and
released in any order and at any time, alone or together, and no port
accepts a transfer while the logic behind it is in reset.

The minimum lengths, with the functional clocks running, are 20 ns for
``core_rst_n`` and ``mem_rst_n`` and 40 ns for ``reg_rst_n``. What each
must clear is stated in *Crevasse-ACU at its ports*, section Resets and
channel down. A shorter pulse may clear only part of the logic and is not
allowed. After
the core reset is released, ``req_ready`` rises within 8 CORE_CLK cycles.
After the register reset is released, the first access is acknowledged
within 12 REG_CLK cycles of ``csr_req`` being sampled high, once the core
side is out of reset. A channel comes up after the memory reset only once
the fabric's ``memK_rsp_up`` is high and the block's channel handshake has
finished. The effect of each reset alone is stated in the same section. The
reset pins are timed only for
the spread of their paths to the synchronizers, at most 1000 ps.

Constraints and budgets
=======================

Each mode reads ``constraints/acu_MODE.sdc`` and then ``constraints/acu.sdc``.
The mode file sets the clocks, their uncertainty and the case analysis on
``scan_en``. The shared file sets the port budgets, the derates and the
exceptions, each with its reason.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - CORE_CLK 1176 ps, MEM_CLK 1000 ps, REG_CLK 5000 ps
     - ``scan_en`` 0. Setup uncertainty 35, 30 and 150 ps, hold 8 ps.
   * - ``shift``
     - all three at 10 ns
     - ``scan_en`` 1, with the same uncertainties

.. list-table:: Port budgets, both modes
   :header-rows: 1
   :widths: 30 16 18 36

   * - Ports
     - Clock
     - Outside delay
     - Left inside, less uncertainty
   * - ``req_*``
     - CORE_CLK
     - 470 ps
     - 671 ps to the ingress flops
   * - ``rsp_*``
     - CORE_CLK
     - 530 ps
     - 611 ps from the egress flops
   * - ``memK_req_*``, ``memK_rsp_*``
     - MEM_CLK
     - 500 ps
     - 470 ps
   * - ``csr_*``
     - REG_CLK
     - 2750 ps
     - 2100 ps
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 5% of the period
     - 500 ps outside in ``shift``

Every input is timed with a BUFx4_ASAP7_75t_R driver and every output with a
10 fF load. The minimum outside delay is 0 on every port, and hold is checked
with 8 ps of uncertainty. Timing uses 5% on-chip variation on cells and
nets, and 10% on the SRAMs, whose views are typical only. The memory ports
run straight to the slices, and the slice keeps 30 ps of the channel's
budget for the top's port buffer and wire. The crossings inside the block
are bounded by ``set_max_delay -ignore_clock_latency`` (1000 ps, and 1800 ps
for FIFO words) and need nothing from the chip.

Power
=====

The supply nets are ``VDD`` and ``VSS``. The top's grid has M1 and M2 rails
along the rows, M5 straps 5.4 um apart in the west region and the channels,
M6 straps 5.4 um apart, and M7 straps 10.8 um apart across the whole die,
which are the block's supply pins. Inside each slice the grid has M1 and M2
rails, M5 and M6 straps 5.4 um apart and M5 straps 1.08 um apart over the
SRAMs, and the slice's M6 straps join the top's M7 straps. The chip's grid
must deliver the supply at the M7 straps.

The specification's 3% static IR drop per rail is shared out as 1% inside
the slice and 2% at the top, since the drops of the two levels add. The SRAMs
are taken at 2.4 mW per 256x128, 1.6 mW per 128x64 and 0.8 mW per 32x46, and
the cells at the activity of the testbench's sustained workload.

.. list-table:: Static IR drop, sign-off analysis at a 0.70 V supply
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - VDD
     - VSS
     - Limit
   * - ``acu_slice``, run 22
     - 5.99 mV (0.86%)
     - 6.50 mV (0.93%)
     - 1%
   * - ``acu``, run 26
     - 6.34 mV (0.91%)
     - 6.05 mV (0.86%)
     - 2%

Sign-off puts the block's power at 394.4 mW at the sustained workload (run
26), an estimate, since the SRAMs' power rests on their typical views and
the figures above.

Memory fabric
=============

The fabric's obligations on each channel are listed in *Crevasse-ACU at its
ports*, section Fabric obligations. The fabric raises ``memK_rsp_up`` when
its end is ready, grants at most 8 update credits and grants or uses credits
only while both up levels are high, applies and answers the updates in the
order received with the entry field echoed, and on either level low discards
every unanswered update and stops responding within 4 MEM_CLK cycles of
``memK_req_up`` falling. The block never sends an update without a credit
and never takes a response without having granted a credit for it.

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

The 27 chains are shifted at 100 MHz with ``scan_en`` at 1. They are
stitched by location after placement, and run 26 shifts 47,950 flops through
them. The clock gates pass the clock while ``scan_en`` is 1.

Known limits
============

Estimates. Every figure that rests on the SRAMs' timing and power views is
an estimate, since those views exist at the typical corner only and are
derated by 10% at the others. That covers every path into or out of an SRAM,
the named loops of *Crevasse-ACU clock schedule*, the IR drop and the power.

Open items. ``signoff/pending`` holds three rows on run 26:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Figure
   * - throughput goal
     - 997 requests per 1000 cycles in the workload run against 1000
   * - CORE_CLK insertion
     - 614.3 ps flat at SS against 600 ps, skew passes
   * - clock schedule
     - no offset is scheduled, so the check judges no group

Not checked.

* The top of run 26 was built from its floorplan in a build folder of its
  own and the slice from its clock tree in another, not by one ``make
  signoff`` from a clean checkout.
* No hand-off set has yet been written from the layouts of runs 22 and 26.
* The SPEF is extracted once, with the kit's single set of rules, and every
  corner is timed on it.
* The clock pin of each slice's ``u_scan.u_records0`` SRAM has 227.9 ps of
  slew at TT in the project's own measurement (*Crevasse-ACU clock
  schedule*, section Trees of the slice). Sign-off's clock check passes with
  41.4 ps.
* The single-address throughput bound and the entry timeout range in which
  one request per cycle holds are derived figures. The testbench measures
  one request per cycle only at the reset timeout of 32 cycles.
