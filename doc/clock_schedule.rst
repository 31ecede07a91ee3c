===========================
Crevasse-ACU clock schedule
===========================

Every CORE_CLK sink of the block, the slices' flops and SRAMs included, is
balanced to one insertion delay from the ``core_clk`` pin at the top's
southwest corner. The schedule holds no offset, and
``constraints/clock_schedule.tcl`` lists no group, because the slice meets
setup without one. MEM_CLK and REG_CLK have local trees of their own. The
trees are built as described in *Crevasse-ACU plan*, section Clocks and
schedule.

The slice's figures are those of run 30, a ``make -k -j4 THREADS=8 signoff``
from a clean checkout of commit b6a5a58, whose slice sign-off ended in SIGNOFF
PASS. The top's figures are those of run 31, which is the same build folder
brought to commit 941056e and run again with the same command. That commit's
only change to the flow is a second ECO round at the top. Run 31 is not a
fresh clone. Every stage whose inputs were unchanged was kept, so its slice is
run 30's layout and its top was rebuilt from the ECO stage. Every project
script on the clocks passed, on the slice alone in run 30 and on the top and
the flat block in run 31. In run 31 the sign-off runs of both levels ended in
SIGNOFF PASS (*Crevasse-ACU integration*, section Known limits).

Run 32 was the same command in a fresh clone of commit 93a1cfb with an
empty build folder. Its netlists and DEF files of both levels are byte for
byte those of runs 30 and 31, so every figure on this page holds for run 32,
whose sign-off runs of both levels ended in SIGNOFF PASS with the locked
limits compared.

Older figures are named by their run. ``$BUILD`` stands for the build folder
that holds both levels' final layouts. Every arrival is a late rising arrival
with the 5% derates of the constraints, measured in OpenSTA on the final
netlist with its extracted parasitics. Every figure on a path that starts or
ends at an SRAM rests on the SRAMs' typical-only timing views and is an
estimate.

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

The slice's CORE_CLK tree is built by ``flow/slice_clock_tree.tcl`` from its
sinks. A BUFx24 root beside the clock pin drives the clock gate
``u_clock_gate.u_cell`` (an SLVT ICGx4 at the centre of its sinks) and the
free branch. Behind the gate, a BUFx24 drives the gated registers' tree of
quarter branches, sixteenth branches and leaves, and a separate SRAM branch
feeds one leaf beside each of the seven SRAMs. The free branch serves the
input queue, the link credits, the channel-down synchronizer and the busy
logic. Its leaves are grouped under branch buffers along the south edge.
BUFx2 delay buffers at the roots of the free and SRAM branches hold both to
the gated registers' mean arrival. They are set on placement parasitics when
the tree is built and set again in each ECO round from the extracted wires
(``flow/slice_clock_balance.tcl``). Every tree cell is SLVT. MEM_CLK has a
tree of three levels from the stock tree builder. Stages are counted from
the pin.

Command, once for each of ``SS`` and ``FF`` (``make`` runs it as
``$BUILD/own/schedule_paths_acu_slice_CORNER.txt``)::

  CORNER=SS NETLIST=$BUILD/acu_slice/6_final.v SPEF=$BUILD/acu_slice/6_final.spef \
    sta -no_splash -exit scripts/schedule_paths.tcl

The lines ``tree CLOCK BRANCH stage N`` give the cells of each stage and
their output arrivals, and the lines ``tree CLOCK BRANCH sinks`` the sinks.
The branch ``u_clock_gate.u_cell`` is everything behind the gate, and the
branch ``root`` everything else. The stage lines of the gated branch mix the
SRAM delay buffers with the register branches, so the table splits them by
cell name. That split was read in a separate OpenSTA session on copies of the
run's slice netlist and SPEF, with the setup of
``scripts/schedule_paths.tcl``, as the late arrival at each tree cell's
output. It agrees with every stage line.

.. list-table:: Slice trees, run 30
   :header-rows: 1
   :widths: 22 10 32 18 18

   * - Part
     - Stages
     - Cells
     - Output at SS
     - Output at FF
   * - root
     - 1
     - 1 BUFx24 (``ctree_root``)
     - 30.4 ps
     - 18.4 ps
   * - clock gate
     - 2
     - 1 ICGx4
     - 90.8 ps
     - 68.0 ps
   * - gate buffer
     - 3
     - 1 BUFx24 (``ctree_gated``)
     - 119.3 ps
     - 85.8 ps
   * - gated branches
     - 4, 5
     - 4 quarter and 16 sixteenth BUFx16f
     - 158.1 to 172.0 ps, then 191.7 to 206.6 ps
     - 113.3 to 127.2 ps, then 135.8 to 149.6 ps
   * - gated leaves
     - 6
     - 145 BUFx16f, 3,674 registers at stage 7
     - 221.5 to 250.9 ps
     - 155.5 to 182.2 ps
   * - SRAM delay buffers
     - 3 to 5
     - 3 BUFx2
     - 147.6 ps
     - 101.9 ps
   * - SRAM branch
     - 6
     - 1 BUFx16f (``ctree_sram``)
     - 173.1 ps
     - 116.6 ps
   * - SRAM leaves
     - 7
     - 7 BUFx16f, one for each SRAM
     - 221.8 to 234.9 ps
     - 149.7 to 165.6 ps
   * - free delay buffers
     - 2 to 5
     - 4 BUFx2
     - 122.9 ps
     - 81.2 ps
   * - free root
     - 6
     - 1 BUFx16f (``ctree_free``)
     - 151.2 ps
     - 97.2 ps
   * - free branches
     - 7
     - 11 BUFx16f
     - 189.0 to 207.5 ps
     - 121.9 to 143.2 ps
   * - free leaves
     - 8
     - 68 BUFx16f, 1,783 registers at stage 9
     - 215.4 to 234.7 ps
     - 141.6 to 162.5 ps
   * - MEM_CLK
     - 1 to 3
     - 1, 2 and 28 leaf BUFx16f, 840 registers
     - leaves 91.0 to 100.0 ps
     - leaves 56.4 to 66.8 ps

The CORE_CLK tree thus holds 262 buffers and the gate.

.. list-table:: Slice sinks from the slice's own pin, run 30
   :header-rows: 1
   :widths: 30 10 15 15 15 15

   * - Sinks
     - Count
     - Least
     - Mean
     - Most
     - Spread
   * - CORE_CLK gated, SS
     - 3,681
     - 222.0 ps
     - 232.1 ps
     - 251.8 ps
     - 29.8 ps
   * - CORE_CLK free, SS
     - 1,783
     - 215.9 ps
     - 225.5 ps
     - 236.7 ps
     - 20.8 ps
   * - CORE_CLK all, SS
     - 5,464
     - 215.9 ps
     - 229.9 ps
     - 251.8 ps
     - 35.9 ps
   * - CORE_CLK gated, FF
     - 3,681
     - 155.2 ps
     - 167.1 ps
     - 183.1 ps
     - 27.9 ps
   * - CORE_CLK free, FF
     - 1,783
     - 142.2 ps
     - 151.2 ps
     - 164.5 ps
     - 22.4 ps
   * - CORE_CLK all, FF
     - 5,464
     - 142.2 ps
     - 161.9 ps
     - 183.1 ps
     - 40.9 ps
   * - MEM_CLK, SS
     - 840
     - 91.5 ps
     - 98.6 ps
     - 104.4 ps
     - 12.9 ps
   * - MEM_CLK, FF
     - 840
     - 56.9 ps
     - 64.5 ps
     - 71.5 ps
     - 14.6 ps

These arrivals count from the slice pin driven by the BUFx4 of the
constraints. The gated count includes the seven SRAMs. The latest sink is
``u_lookup.forward_row[7]`` (the line ``latest``), and the largest clock-pin
slew at SS is 41.2 ps, at ``u_entries.entry[60].deadline[2]`` (the line
``slowest``). Sign-off's clock check reads 38.4 ps at TT at the same pin,
against the kit's 60 ps. The two record SRAMs, which in run 22 hung on a
branch net without a leaf and were the latest sinks with 234.1 ps of slew,
now have leaves of their own and take the clock at 245.7 and 243.8 ps with
at most 33.8 ps of slew at SS. The free tree has 1,783 sinks against 948 in
run 22, whose RTL came before the input queue change.

Against run 22 the slice's mean CORE_CLK arrival at SS fell from 303.1 to
229.9 ps, the latest from 354.7 to 251.8 ps, and the spread from 86.9 to
35.9 ps. The slice's timing view of run 30 (``acu_slice_SS.lib``, written by
``write_timing_model``) gives the top a clock tree path of 186.4 to 229.9 ps
from the pin, which leaves out the port's driving cell.

Trees of the top
================

The top's CORE_CLK pin drives the spine to the slices and a delay chain to
the top's register tree. The spine is ten BUFx16f along the west edge and
the centre channel, and reaches the eight slice pins at stage 7. The chain
is 19 SLVT BUFx2, set again in each ECO round from the extracted wires, so
that the top's registers arrive 30 ps after the slices' registers at SS
(``top_register_offset``). It ends in a BUFx16f beside the register tree's
root, and the register tree has five levels of SLVT BUFx16f. MEM_CLK has no
buffer at the top, since each ``memK_clk`` pin runs straight to its slice.

Command, once for each corner, with the slice's timing view of that corner
(``make`` runs it as ``$BUILD/own/schedule_paths_acu_CORNER.txt``)::

  CORNER=SS TOP=acu NETLIST=$BUILD/acu/6_final.v SPEF=$BUILD/acu/6_final.spef \
    BLOCK_LIBERTY=$BUILD/acu_slice/acu_slice_SS.lib sta -no_splash -exit scripts/schedule_paths.tcl

.. list-table:: Top trees, run 31
   :header-rows: 1
   :widths: 26 12 28 17 17

   * - Part
     - Stages
     - Cells
     - Output at SS
     - Output at FF
   * - spine
     - 1 to 6
     - 1, 1, 1, 1, 2 and 4 BUFx16f
     - slice pins 282.6 to 286.6 ps
     - slice pins 212.5 to 216.2 ps
   * - delay chain
     - 1 to 19
     - 19 BUFx2
     - 349.9 ps
     - 200.4 ps
   * - chain drive
     - 20
     - 1 BUFx16f
     - 410.7 ps
     - 248.2 ps
   * - register tree
     - 21 to 25
     - 1, 2, 8, 16 and 145 leaf BUFx16f
     - leaves 535.7 to 557.5 ps
     - leaves 329.1 to 353.5 ps
   * - top registers and SRAMs
     - 26
     - 4,193 sinks
     - 537.2 to 565.7 ps, mean 548.0 ps
     - 330.7 to 362.4 ps, mean 342.3 ps
   * - MEM_CLK
     - none
     - 8 slice pins
     - 16.3 to 17.5 ps
     - 8.5 to 9.1 ps
   * - REG_CLK
     - 1 to 2
     - 1 and 8 leaf BUFx16f, 66 sinks
     - sinks 57.3 to 59.8 ps
     - sinks 35.8 to 38.0 ps

The chain is set against a target of the slices' registers, taken as each
slice pin's arrival plus the 229.9 ps that the slice's view states, and
30 ps. Each ECO round measures the top's registers on the extracted wires,
without derates, and when they stand more than 10 ps from that target it
adds or takes out as many delay buffers as the difference holds, rounded.

.. list-table:: Chain balance in the ECO rounds of run 31
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Round
     - Target
     - Top registers found
     - Chain
     - Top registers after, estimate
   * - 1
     - 542.1 ps
     - 515.5 ps
     - 17 buffers, one added
     - 529.0 ps
   * - 2
     - 543.7 ps
     - 531.8 ps
     - 18 buffers, one added
     - 545.2 ps

The first round is the single ECO round of run 30, which made the same
choice, so the top of run 30 had 18 chain buffers. In run 31 the second
round's buffer moves the top's registers 16.1 ps later at SS (mean 548.0
against 531.9 ps in run 30, with the 5% derate). The latest sink of the top
is ``u_response_collector.link[1].u_skid.head_data[16]`` at 565.7 ps, and
the largest clock-pin slew is 47.0 ps at SS, at the clock pin of
``u_response_fifo.u_ram0``. Against run 26 the spine reaches the slice pins
5 to 8 ps earlier, and the chain has 19 buffers against 22.

Insertion and skew
==================

Insertion and skew are judged flat, with the top and all eight slice copies
linked and each copy's parasitics read by path. The figures are those of
``make own-scripts`` in run 31 (``$BUILD/own/clock_tree_SS.txt`` and
``clock_tree_FF.txt``), with the top of run 31 and the slice of run 30.

Command::

  make BUILD=$BUILD $BUILD/own/clock_tree_SS.txt $BUILD/own/clock_tree_FF.txt

.. list-table:: Flat insertion from the corner pin, run 31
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
     - 47,905
     - 491.5 ps
     - 511.3 ps
     - 565.7 ps
     - 74.2 ps
     - insertion 600 ps, skew 100 ps
   * - CORE_CLK, FF
     - 47,905
     - 330.7 ps
     - 370.7 ps
     - 396.4 ps
     - 65.7 ps
     - skew 100 ps
   * - MEM_CLK, SS
     - 6,720
     - 102.7 ps
     - 110.5 ps
     - 117.1 ps
     - 14.5 ps
     - skew 100 ps
   * - MEM_CLK, FF
     - 6,720
     - 62.8 ps
     - 70.8 ps
     - 78.2 ps
     - 15.4 ps
     - skew 100 ps
   * - REG_CLK, SS
     - 66
     - 57.3 ps
     - 58.3 ps
     - 59.8 ps
     - 2.5 ps
     - skew 100 ps
   * - REG_CLK, FF
     - 66
     - 35.8 ps
     - 36.7 ps
     - 38.0 ps
     - 2.3 ps
     - skew 100 ps

The CORE_CLK sinks include the 61 SRAMs, seven in each slice and five at the
top. CORE_CLK insertion meets the specification's 600 ps with 34.3 ps to
spare at SS, where run 26 missed it by 14.3 ps (614.3 ps), and skew is under
100 ps at both corners. The latest sink at SS is a register of the top's
response collector at 565.7 ps, since the top's registers are set 30 ps
after the slices' (section Trees of the top). At FF the top's registers
(mean 342.3 ps) stand before the slices' registers, and the earliest sink is
one of them.

The second ECO round's chain buffer moved the top's registers later at both
corners. Against run 30, whose top had one ECO round, the most CORE_CLK
insertion at SS rose from 549.6 to 565.7 ps and the skew at SS from 59.2 to
74.2 ps, while the skew at FF fell from 74.6 to 65.7 ps. Both scripts judge
no scheduled group. The MEM_CLK figures count
from each channel's own ``memK_clk`` pin, since the eight pins carry the
clock in phase.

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

.. list-table:: Named paths on the routed slice, run 30
   :header-rows: 1
   :widths: 22 9 13 13 13 13 17

   * - Path
     - Offset
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
     - Clock at SS, launch and capture
   * - tag lookup loop (estimate)
     - none
     - +198.5 ps
     - +397.4 ps
     - +525.0 ps
     - +264.8 ps
     - 232.8 ps, 197.4 ps
   * - combine with forwarding (estimate)
     - none
     - +92.5 ps
     - +124.4 ps
     - +525.3 ps
     - +30.8 ps
     - 241.2 ps, 202.1 ps
   * - operand read-modify-write (estimate)
     - none
     - +124.8 ps
     - +207.6 ps
     - +476.6 ps
     - +173.7 ps
     - 232.4 ps, 202.1 ps
   * - scan fan-out
     - none
     - +176.6 ps
     - +62.8 ps
     - +633.5 ps
     - +16.2 ps
     - 227.4 ps, 195.0 ps

The launch and capture figures are those of the worst setup path: the late
arrival at the launching clock pin and the early arrival at the capturing
one, both from the slice pin. The first three paths start or end at an SRAM,
so their figures are estimates. Every slack is positive at both corners, so
no offset is scheduled and none costs hold buffers. 36 hold buffers stand in
front of the endpoints of the tag lookup group, and none in front of the
other three groups (``hold_buffers`` in the script's output).

Against run 22, the setup slack of the combine with forwarding rose from
+46.0 to +92.5 ps and that of the operand read-modify-write from +86.2 to
+124.8 ps. The worst hold at FF is that of the scan fan-out,
+16.2 ps against +21.8 ps in run 22. The worst setup path of the whole slice
at SS, +17.5 ps in sign-off, lies outside the four groups (from the memory
side's response FIFO to the scan).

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

.. list-table:: Hold buffers
   :header-rows: 1
   :widths: 22 14 20 22 22

   * - Level
     - Buffers
     - Area
     - Cell area
     - Share
   * - ``acu_slice``, run 30
     - 1,671
     - 121.82 um²
     - 5,633.71 um² in 42,117 cells
     - 2.16%
   * - ``acu``, run 31
     - 1,200
     - 87.48 um²
     - 3,967.87 um² in 31,832 cells
     - 2.20%

The cell area counts standard cells only, without the SRAMs and the tap,
fill and decap cells. A hold buffer is a cell named ``hold<N>``, the name
that the repair gives it. The top's cell area leaves out the slices. The
slice's share fell from 3.17% (2,178 buffers) in run 22. The top's was
2.22% (1,188 buffers) in run 26, and 2.20% (1,195 buffers) in run 30. Of the
top's buffers in run 31, 122 were added by the first ECO round and 5 by the
second. No part of this area is due to a scheduled
offset.
