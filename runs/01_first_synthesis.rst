==================================
First synthesis and slice outline
==================================

Both levels were synthesized at full size by ``make slice-synth`` and
``make top-synth`` (WC libraries, LVT for flops, RVT and SLVT for logic), with
the SRAMs and, at the top, the slice as black boxes.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - SLVT
     - SRAMs
   * - ``acu_slice``
     - 32,709
     - 5,244
     - 10.0%
     - 7 (3,498 um2)
   * - ``acu`` (own logic)
     - 23,104
     - 4,091
     - 15.1%
     - 5

The slice is 26% above the plan's estimate of 26,000 cells. Flops dominate:
every flop maps to a QN-only scan flop and an inverter, and the memory side
with its two 8-deep FIFOs is about 8,500 cells alone. ``COMBINE_DEGREE`` does
not move the size, because records live in SRAM and the record count fits two
bits at any degree. Synthesis of the later RTL at each legal degree gave:

.. list-table::
   :header-rows: 1

   * - ``COMBINE_DEGREE``
     - cells
     - flops
   * - 2
     - 36,339
     - 5,463
   * - 3
     - 36,304
     - 5,463
   * - 4
     - 36,421
     - 5,463

The spread is 0.3%, well inside synthesis noise, so the degree stays at 4,
which gives the highest single-address bound.

The floorplan stage sized the slice from the first netlist at 52%
utilization and an aspect of 1.2::

  floorplan: cells 4309.9 um2, SRAMs 3498.4 um2, taps 94.8 um2 would fit
  112.752 x 135.540 um; core 113.184 x 136.080 um at 51.3%

The outline is then fixed at 113.184 x 136.080 um, so that the top can be
floorplanned around it. The later netlist with the faster adders places at
53.7% in the same outline.

Run 1 placed this netlist. The shift mode read -8018 ps because scan ports
were given a full functional cycle across the die. Scan ports now get 5% of
their clock's period in both modes, and shift has met since.
