===========================
Crevasse-ACU clock schedule
===========================

Every CORE_CLK sink of the block, the slices' flops and SRAMs included, is
balanced to one insertion delay from the ``core_clk`` pin at the top's
southwest corner. The schedule holds no scheduled offset:
``constraints/clock_schedule.tcl`` lists no group, because the slice met
setup without one. MEM_CLK and REG_CLK have local trees of their own. The
trees were built as described in *Crevasse-ACU plan*, section Clocks and
schedule.

The figures below are those of the slice's layout of run 22 and the top's
layout of run 26. The slice tree is being rebuilt, so each table names the
command that produced it and is refreshed by running that command again on
the new layouts. ``$BUILD`` stands for the build folder that holds both
levels' final layouts. Every arrival is a late rising arrival with the 5%
derates of the constraints, measured in OpenSTA on the final netlist with its
extracted parasitics. Every figure on a path that starts or ends at an SRAM
rests on the SRAMs' typical-only timing views and is an estimate.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 34 12 40

   * - Clock
     - Source
     - Period
     - Reaches
   * - CORE_CLK
     - ``core_clk``, southwest corner of the top
     - 1176 ps
     - the top's own registers and SRAMs, and through the spine every
       slice's ``core_clk`` pin
   * - MEM_CLK
     - ``mem0_clk`` .. ``mem7_clk``, one beside each memory channel
     - 1000 ps
     - the memory side of slice K from its ``mem_clk`` pin
   * - REG_CLK
     - ``reg_clk``, west edge
     - 5000 ps
     - the register port in the west region

Trees of the slice
==================

The slice's CORE_CLK pin feeds two trees. The gated tree passes the clock
gate ``u_clock_gate`` and then splits into the register tree and the SRAM
tree. The ungated tree serves the input queue, the link credits, the
channel-down synchronizer and the busy logic, and has a delay chain at its
root that aligns it with the gated registers. Stages are counted from the
pin. Every buffer is an SLVT BUFx16f.

Command, once for each of ``SS`` and ``FF``::

  CORNER=SS NETLIST=$BUILD/acu_slice/6_final.v SPEF=$BUILD/acu_slice/6_final.spef \
    sta -no_splash -exit scripts/schedule_paths.tcl

The lines ``tree CLOCK BRANCH stage N`` give the cells of each stage and
their output arrivals, and the lines ``tree CLOCK BRANCH sinks`` the sinks.
The branch ``u_clock_gate.u_cell`` is everything behind the gate.

.. list-table:: Slice trees, run 22
   :header-rows: 1
   :widths: 26 12 28 17 17

   * - Part
     - Stages
     - Cells
     - Output at SS
     - Output at FF
   * - CORE_CLK to the gate
     - 1 to 3
     - 2 buffers, the ICGx1 gate
     - 155.4 ps
     - 89.9 ps
   * - gated register tree
     - 4 to 8
     - 1, 1, 4, 16 and 123 leaf buffers
     - leaves 288.4 to 310.4 ps
     - leaves 172.8 to 195.5 ps
   * - gated SRAM tree
     - 4 to 8
     - 2 delay buffers, 1, 2, and 5 SRAM leaf buffers
     - with the leaves above
     - with the leaves above
   * - ungated delay chain
     - 1 to 8
     - 8 buffers
     - 185.0 ps
     - 116.0 ps
   * - ungated register tree
     - 9 to 12
     - 1, 1, 4 and 32 leaf buffers
     - leaves 285.6 to 301.4 ps
     - leaves 185.4 to 200.8 ps
   * - MEM_CLK
     - 1 to 3
     - 1, 2 and 28 leaf buffers
     - leaves 93.3 to 99.5 ps
     - leaves 58.0 to 65.3 ps

.. list-table:: Slice sinks from the slice's own pin, run 22
   :header-rows: 1
   :widths: 30 10 15 15 15 15

   * - Sinks
     - Count
     - Least
     - Mean
     - Most
     - Spread
   * - CORE_CLK gated, SS
     - 3,682
     - 293.9 ps
     - 304.2 ps
     - 354.7 ps
     - 60.9 ps
   * - CORE_CLK ungated, SS
     - 948
     - 267.8 ps
     - 298.5 ps
     - 308.9 ps
     - 41.1 ps
   * - CORE_CLK all, SS
     - 4,630
     - 267.8 ps
     - 303.1 ps
     - 354.7 ps
     - 86.9 ps
   * - CORE_CLK all, FF
     - 4,630
     - 175.8 ps
     - 191.6 ps
     - 250.2 ps
     - 74.4 ps
   * - MEM_CLK, SS
     - 840
     - 93.9 ps
     - 99.0 ps
     - 103.7 ps
     - 9.7 ps
   * - MEM_CLK, FF
     - 840
     - 58.7 ps
     - 64.6 ps
     - 69.9 ps
     - 11.2 ps

These arrivals count from the slice pin driven by the BUFx4 of the
constraints. The two record SRAMs are the exception in the gated tree. They
hang directly on a level-two net of the SRAM tree, without a leaf buffer,
and stand against the slice's west and east edges. The clock pin of
``u_scan.u_records0`` is the latest sink of the slice (the line ``latest``),
44 ps after the last leaf buffer output, with 234.1 ps of slew at SS and
227.9 ps at TT (``CORNER=TT``, the line ``slowest``).

Trees of the top
================

The top's CORE_CLK pin drives the spine to the slices and a delay chain to
the top's register tree. The spine is ten BUFx16f along the west edge and
the centre channel, and reaches the eight slice pins at stage 7. The chain is
22 SLVT BUFx2, set in the ECO round so that the top's registers arrive with
the slices' registers. It ends in a BUFx16f beside the register tree's root,
and the register tree has five levels of SLVT BUFx16f. MEM_CLK has no buffer
at the top, since each ``memK_clk`` pin runs straight to its slice.

Command, once for each corner, with the slice's timing view of that corner::

  CORNER=SS TOP=acu NETLIST=$BUILD/acu/6_final.v SPEF=$BUILD/acu/6_final.spef \
    BLOCK_LIBERTY=$BUILD/acu_slice/acu_slice_SS.lib sta -no_splash -exit scripts/schedule_paths.tcl

.. list-table:: Top trees, run 26
   :header-rows: 1
   :widths: 26 12 28 17 17

   * - Part
     - Stages
     - Cells
     - Output at SS
     - Output at FF
   * - spine
     - 1 to 6
     - 1, 1, 1, 1, 2 and 4 buffers
     - slice pins 287.4 to 294.1 ps
     - slice pins 213.1 to 219.3 ps
   * - delay chain
     - 1 to 22
     - 22 BUFx2
     - 397.3 ps
     - 229.3 ps
   * - chain drive
     - 23
     - 1 BUFx16f
     - 455.6 ps
     - 275.0 ps
   * - register tree
     - 24 to 28
     - 1, 2, 8, 16 and 145 leaf buffers
     - leaves 580.3 to 603.8 ps
     - leaves 356.1 to 377.6 ps
   * - top registers and SRAMs
     - 29
     - 4,185 sinks
     - 581.4 to 609.3 ps, mean 592.4 ps
     - 358.5 to 384.3 ps, mean 368.2 ps
   * - REG_CLK
     - 1 to 2
     - 1 and 8 leaf buffers, 66 sinks
     - sinks 56.0 to 58.2 ps
     - sinks 35.0 to 37.0 ps

Insertion and skew
==================

Insertion and skew are judged flat, with the top and all eight slice copies
linked and each copy's parasitics read by path. The SS figures come from the
command below on the layouts of runs 22 and 26. The FF figures are those of
``make own-scripts`` in run 26 (``build/own/clock_tree_FF.txt``).

Command::

  make BUILD=$BUILD $BUILD/own/clock_tree_SS.txt $BUILD/own/clock_tree_FF.txt

.. list-table:: Flat insertion from the corner pin, runs 22 and 26
   :header-rows: 1
   :widths: 20 10 14 14 14 14 14

   * - Clock, corner
     - Sinks
     - Least
     - Mean
     - Most
     - Skew
     - Limit
   * - CORE_CLK, SS
     - 41,225
     - 519.3 ps
     - 562.8 ps
     - 614.3 ps
     - 95.0 ps
     - insertion 600 ps, skew 100 ps
   * - CORE_CLK, FF
     - 41,225
     - 358.5 ps
     - 392.6 ps
     - 456.5 ps
     - 98.0 ps
     - skew 100 ps
   * - MEM_CLK, SS
     - 6,720
     - 104.6 ps
     - 110.7 ps
     - 116.1 ps
     - 11.5 ps
     - skew 100 ps
   * - MEM_CLK, FF
     - 6,720
     - 64.4 ps
     - 70.7 ps
     - 76.4 ps
     - 11.9 ps
     - skew 100 ps
   * - REG_CLK, SS
     - 66
     - 56.0 ps
     - 57.3 ps
     - 58.2 ps
     - 2.2 ps
     - skew 100 ps
   * - REG_CLK, FF
     - 66
     - 35.0 ps
     - 36.2 ps
     - 37.0 ps
     - 2.0 ps
     - skew 100 ps

CORE_CLK insertion misses the specification's 600 ps by 14.3 ps at SS. The
latest sinks lie inside the slices, at the spine's arrival at a slice pin
plus the slice's own latest arrival, which is that of ``u_records0``. The
top's own registers reach 609.3 ps, but the delay chain is set to the slices'
mean arrival, so they follow any change of the slice tree. Skew is under
100 ps at both corners. The
MEM_CLK figures count from each slice's own ``memK_clk`` pin, since the
eight pins carry the clock in phase.

Named paths
===========

The specification names four paths that may need scheduled offsets. Each is
found by its startpoint and endpoint groups in the slice, and its worst setup
and hold path is reported with the late or early clock arrival at its launch
and capture pins. The script fails when a group matches no cell, pin or
path.

.. list-table:: Path groups
   :header-rows: 1
   :widths: 20 40 40

   * - Path
     - Startpoints
     - Endpoints
   * - tag lookup loop
     - the four tag SRAMs (``u_lookup.u_tag*``), read
     - the same SRAMs' write enable, address and data, through the four
       compares and the victim choice
   * - combine with same-entry forwarding
     - ``u_combine.written_value`` and ``u_combine.forward``
     - the operand SRAM's write data and ``u_combine.written_value``
   * - operand read-modify-write
     - the operand SRAM (``u_combine.u_operands``), read
     - the operand SRAM's write data and ``u_combine.written_value``
   * - scan fan-out to four responses
     - the scan's value stage (``u_scan.result_*``, ``u_scan.old_value``)
       and the output queue's count
     - the four output queue slots (``u_output.slot*``)

Command, once for each of ``SS`` and ``FF``, as for the slice trees::

  CORNER=SS NETLIST=$BUILD/acu_slice/6_final.v SPEF=$BUILD/acu_slice/6_final.spef \
    sta -no_splash -exit scripts/schedule_paths.tcl

.. list-table:: Named paths on the routed slice, run 22
   :header-rows: 1
   :widths: 22 9 13 13 13 13 17

   * - Path
     - Offset
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
     - Clock at SS, launch and capture
   * - tag lookup loop
     - none
     - +201.8 ps
     - +398.3 ps
     - +525.3 ps
     - +269.7 ps
     - 301.8 ps, 257.0 ps
   * - combine with forwarding
     - none
     - +46.0 ps
     - +143.1 ps
     - +500.8 ps
     - +44.9 ps
     - 296.2 ps, 250.9 ps
   * - operand read-modify-write
     - none
     - +86.2 ps
     - +205.3 ps
     - +407.3 ps
     - +172.6 ps
     - 294.2 ps, 250.9 ps
   * - scan fan-out
     - none
     - +137.5 ps
     - +66.2 ps
     - +584.1 ps
     - +21.8 ps
     - 306.7 ps, 255.5 ps

The launch and capture figures are those of the worst setup path: the late
arrival at the launching clock pin and the early arrival at the capturing
one, both from the slice pin. Every slack is positive, so no offset is
scheduled and none costs hold buffers. One hold buffer stands in front of
the endpoints of the tag lookup group, and none in front of the other three
groups (``hold_buffers`` in the script's output).

An offset on the tag SRAMs' clock moves the launch and the capture of the
lookup loop together, since both ends are the same SRAMs, so it leaves the
loop's own slack unchanged and only moves slack between the paths into and
out of the SRAMs. The same holds for the operand SRAM and the
read-modify-write. If a rebuilt tree makes one of these paths fail, an offset
is listed in ``constraints/clock_schedule.tcl`` with its reason, met within
15 ps (``scripts/clock_tree.tcl``), and its hold cost is read from the
difference in hold buffers below.

Hold buffers
============

Hold is repaired at FF with a margin of 10 ps. The specification's limit is
10% of the cell area at each level.

Command, for each level::

  ODB=$BUILD/acu_slice/6_final.odb openroad -exit -no_splash scripts/hold_buffers.tcl

.. list-table:: Hold buffers, runs 22 and 26
   :header-rows: 1
   :widths: 22 14 20 22 22

   * - Level
     - Buffers
     - Area
     - Cell area
     - Share
   * - ``acu_slice``, run 22
     - 2,178
     - 158.78 um²
     - 5,003.80 um² in 38,485 cells
     - 3.17%
   * - ``acu``, run 26
     - 1,188
     - 86.61 um²
     - 3,896.30 um² in 31,241 cells
     - 2.22%

No part of this area is due to a scheduled offset.
