==========================
Crevasse-ACU integration
==========================

Crevasse-ACU is delivered as one hardened top level, ``acu``, which contains
eight placed copies of the hardened slice ``acu_slice``. The NIC places it
once. Its behaviour at the ports is specified in *Crevasse-ACU at its ports*,
its structure, floorplan and clocking in *Crevasse-ACU plan*, and its clock
trees in *Crevasse-ACU clock schedule*. These notes give what chip
integration needs to place and time the block.

The figures are those of release 1.1 and its clean run, run 35, unless a
table names another run. Run 35 was ``make -k -j4 THREADS=8 signoff`` in a
fresh clone of commit 1f40a78 with an empty build folder. After a stop it
ran again in the same folder at the same commit, which redid no flow stage.
Both levels' sign-off runs ended in SIGNOFF PASS, and every project script
and every hand-off read-back passed. The release runs (``signoff run
--release``) were made on the same layouts (see Known limits). Release 1.0's
figures came from runs 30 to 33 and are kept in the run records.

Release 1.2 changes only the top, in its metal layers, and only the
register map, the BUSY bit 8 and the request port's drain (*Crevasse-ACU at
its ports*, section Draining the block). Its top keeps every cell, pin and
timing figure of release 1.1 that these notes give, except the scan chains
24 and 25 and the spare cells in use, which are given below from run 39.
Release 1.2 has no clean run yet.

Outline and pins
================

The block is 672.84 um wide and 336.42 um tall, with its origin at the
southwest corner. It is routed on M1 to M7, and the chip may route over it
only above M7. Signal pins are on M4 along the west edge and on M5 along the
north and south edges. The table gives the pins of each interface as they
stand in the top's final database of run 30. Run 35's final DEF gives the
same count, side, layer and span for every interface, read from its PINS
section by a short script outside the flow. The ECO rounds and the spare
cells do not move pins.

.. list-table:: Pins of the top, runs 30 and 35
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
     - 63 straps each, and one shorter ``VDD`` strap
     - whole die
     - M7
     - 0.544 um wide, 10.8 um pitch

Each memory channel's pins stand beside its slice, with ``memK_clk`` at the
channel's west end. The pins were read from a copy of the final database in a
short OpenROAD session (``$block getBTerms``, the boxes of each pin), and
each interface's pin count, side, layer and span are those of run 26. Each
supply net also has a small pin box where each full strap meets the north and
south edges. The shorter ``VDD`` strap, at x 277.4 um, runs from y 17.5 to
314.8 um.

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

The views as listed by ``ls -l`` in ``$BUILD/handoff/acu`` and
``$BUILD/handoff/acu_slice`` after run 35 are these. Against release 1.0
(run 33), the netlists, GDS and SPEF are larger by the spare cells and their
wiring. The abstracts have the same size and pins. The slice's ``shift`` SDC
holds the SE pin of each scan flop, one line a pin (see below).

.. list-table:: Hand-off files of run 35, sizes in bytes
   :header-rows: 1
   :widths: 22 26 14 26 12

   * - View
     - Top
     - Size
     - Slice
     - Size
   * - GDS
     - ``acu.gds``
     - 141,665,948
     - ``acu_slice.gds``
     - 58,270,972
   * - LEF
     - ``acu.lef``
     - 350,894
     - ``acu_slice.lef``
     - 85,712
   * - Liberty, SS
     - ``acu_SS.lib``
     - 10,886,989
     - ``acu_slice_SS.lib``
     - 407,565
   * - Liberty, TT
     -
     -
     - ``acu_slice_TT.lib``
     - 406,740
   * - Liberty, FF
     - ``acu_FF.lib``
     - 10,842,247
     - ``acu_slice_FF.lib``
     - 406,208
   * - netlist
     - ``acu.v``
     - 3,912,949
     - ``acu_slice.v``
     - 4,942,166
   * - physical netlist
     - ``acu_physical.v``
     - 26,629,456
     - ``acu_slice_physical.v``
     - 9,683,985
   * - SPEF
     - ``acu.spef``
     - 62,545,430
     - ``acu_slice.spef``
     - 68,074,512
   * - SDC, ``func``
     - ``acu_func_SS.sdc``, ``acu_func_FF.sdc``
     - 623,631 and 623,461
     - ``acu_slice_func_SS.sdc``, ``_TT``, ``_FF``
     - 379,289 to 379,300
   * - SDC, ``shift``
     - ``acu_shift_SS.sdc``, ``acu_shift_FF.sdc``
     - 623,651 and 623,463
     - ``acu_slice_shift_SS.sdc``, ``_TT``, ``_FF``
     - 862,220 to 862,232

Every read-back of run 35 passed (``$BUILD/handoff/work/LEVEL_readback.txt``).
Each SDC is read in OpenSTA on the hand-off netlist and SPEF, the top with
the slice's Liberty views, and its slack overall, by group and at every port
is compared with that of the applied constraints in the session that wrote
it. The read-back also fails where a data pin of a register, held by no case
analysis, has no setup check, because the comparison cannot see a register
that both sessions leave untimed.

.. list-table:: Read-back, run 35
   :header-rows: 1
   :widths: 24 38 38

   * - Check
     - ``acu``
     - ``acu_slice``
   * - GDS in KLayout
     - one top cell, 672.84 by 336.42 um as in the abstract, 359,711 placed
       cells as in the database
     - one top cell, 113.40 by 137.16 um, 96,138 placed cells
   * - LEF and Liberty in OpenROAD
     - 2,067 signal pins and 13 obstructions, the same pins as in
       ``acu.v``, 2 timing views
     - 502 signal pins and 12 obstructions, 3 timing views
   * - physical netlist on the cells' LEF
     - 359,711 instances, 326,562 of them physical, as in the database
     - 96,138 instances, 52,607 of them physical
   * - SDC, ``func``, setup and hold WNS
     - SS +23.450 and +34.939 ps, FF +236.537 and +10.618 ps
     - SS +29.342 and +20.381 ps, TT +150.860 and +14.971 ps, FF +215.263
       and +11.918 ps
   * - SDC, ``shift``, setup and hold WNS
     - SS +412.931 and +34.939 ps, FF +591.018 and +10.618 ps
     - SS +641.600 and +20.381 ps, TT +764.934 and +14.971 ps, FF +833.023
       and +11.918 ps
   * - SDC, figures compared
     - 4,143 at each mode and corner, differences at most 0.001 ps
     - 1,011 at each mode and corner, differences at most 0.001 ps

Every figure in the two SDC rows is the worst slack that the sign-off of
the level reads at that mode and corner (run 35), within 0.001 ps, the step
that both print.

The kit's Liberty gives the clock gate's falling CLK to GCLK arc the
condition ``(ENA) + (!ENA * SE)``. Once SE is held at 1, OpenSTA takes that
arc in place of the unconditioned one and passes no rising edge, so the
registers behind the gate go untimed. The slice's ``shift`` constraints
therefore hold the SE pin of every scan flop at 1, rather than ``scan_en``,
and leave the gate's SE free. ``scan_en`` is then timed into the gate's SE
with the CORE_CLK scan budget, 5% of the period outside the mean clock
arrival. Read this way on the kit's own views, the slice's hand-off SDC
gives sign-off's worst slack at every mode and corner (table above).
Sign-off times the same endpoints at the same slack as in run 32, and the
gate's SE in addition (26,721 timed endpoints against 26,720). The ``shift``
SDC names the 6,297 SE pins and says why in a comment. An integrator must
keep those lines, because a case analysis on ``scan_en`` in their place
leaves the gated registers untimed again. With that form, up to run 32, the
slice's ``shift`` SDC read on the kit's views gave +746.678 ps of setup at
SS and -0.091 ps of hold at FF (at ``cfg_timeout[5]``), since the mean clock
arrival that the port budgets count from was taken over the ungated
registers only. Run 33 read it through a copy of the kit's Liberty with that
condition taken off, which the current form no longer needs.

The top has no clock gate of its own. Its ``scan_en`` reaches the top's
4,254 scan flops and the eight slices' ``scan_en`` pins, which have no arc in
the slice's Liberty models (written in ``func``), so the top's ``shift``
constraints hold ``scan_en`` at the port and every register of the top is
timed. A flat timing of the top in ``shift`` through the slice netlists
meets the slices' clock gates, and must leave ``scan_en`` free, as
``scripts/flat_timing.tcl`` does.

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

.. list-table:: Insertion from the clock pins, flat, run 35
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
     - 491.6 ps
     - 512.0 ps
     - 575.6 ps
     - 83.9 ps
   * - CORE_CLK
     - FF
     - 330.2 ps
     - 372.1 ps
     - 399.5 ps
     - 69.2 ps
   * - MEM_CLK
     - SS
     - 97.9 ps
     - 103.0 ps
     - 108.1 ps
     - 10.3 ps
   * - MEM_CLK
     - FF
     - 61.1 ps
     - 65.9 ps
     - 70.7 ps
     - 9.5 ps
   * - REG_CLK
     - SS
     - 57.7 ps
     - 58.7 ps
     - 60.0 ps
     - 2.3 ps
   * - REG_CLK
     - FF
     - 36.1 ps
     - 37.1 ps
     - 38.4 ps
     - 2.3 ps

These figures come from ``scripts/clock_tree.tcl`` (``make own-scripts``)
on the final layouts of run 35, with the top and all eight slice copies
linked. CORE_CLK insertion is under the specification's 600 ps at SS, and
skew under 100 ps at both corners (*Crevasse-ACU clock schedule*, section
Insertion and skew). Release 1.1 aimed at 570 ps and 80 ps, and the top
misses both at SS. The three latest sinks are clock pins of top SRAMs
(``u_response_fifo.u_ram0`` at 575.6 ps, ``u_response_fifo.u_ram1`` and
``u_request_queues.u_ram1``). The latest flop is at 562.3 ps, and the
earliest sink at 491.6 ps is in slice 3. The arrival figures are late
arrivals with the constraints' 5% late derate.

The port budgets count from the mean arrival of each port's clock at the
block's port registers, since the NIC's clock spine is balanced to the
block's insertion delay. The chip's timing of these ports is therefore right
only when the spine delivers the block's clock that much earlier than the
clock of the logic outside. The insertion to use is the flat figure above
for each corner, from the block's netlist and SPEF with the slice's netlist
and SPEF in every copy. The MEM_CLK figures count from each channel's own ``memK_clk``, so
the fabric must deliver the eight pins in phase. No clock offset is
scheduled inside the block.

The memory ports are the exception in the top's own constraints. The top
has no MEM_CLK register of its own, and at sign-off every slice is a timing
view, so the constraints find no MEM_CLK register to take the mean arrival
from and count the memory budgets from the MEM_CLK edge at the ``memK_clk``
pin. The hand-off SDC of both corners holds them so, as 500 ps and 0 ps
against MEM_CLK with no latency. The slice's mean MEM_CLK arrival at its
registers is 103.0 ps at SS and 65.9 ps at FF (table above). Flat timing
links the slices' netlists and counts from that mean arrival, which is the
reading that the paragraph above gives, and reads +2.5 ps of setup at SS on
the memory response inputs, where sign-off reads +23.5 ps. The memory
inputs' margin is therefore +2.5 ps. A constraint that counts the top's
memory budgets from the slices' mean arrival belongs to the next base
release.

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
rails, M5 straps 2.7 um apart, M6 straps 5.4 um apart and M5 straps 1.08 um
apart over the SRAMs, and the slice's M6 straps join the top's M7 straps. The chip's grid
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
   * - ``acu_slice``, run 35
     - 5.96 mV (0.85%)
     - 6.47 mV (0.92%)
     - 1%
   * - ``acu``, run 35
     - 6.35 mV (0.91%)
     - 6.04 mV (0.86%)
     - 2%

Both drops are estimates, since the SRAMs' power rests on the figures above.
Each level's figures are those of its sign-off report. The slice's worst
points on both rails lie at the tag SRAM ``u_lookup.u_tag0``, and the top's
at the request buffer SRAMs (``u_request_queues.u_ram2`` on VDD,
``u_request_queues.u_ram0`` on VSS). The slice's sign-off of run 35 puts one slice at
45.47 mW at the sustained workload, of which 32.74 mW is the SRAMs'. The
top's sign-off of run 35 puts the whole block at 408.3 mW at the sustained
workload at TT, with each slice counted at the 45.47 mW of its own run.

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

The 27 chains are shifted at 100 MHz with ``scan_en`` at 1. They are stitched
by location after placement. In run 35 the project's shift simulation
(``scripts/scan_shift`` on the final netlists) passed 54,630 flops through
them, 6,297 in each slice and 4,254 at the top. The 956 spare flops (112 in
each slice, 60 at the top) are on no chain. The clock gates pass the
clock while ``scan_en`` is 1.

Release 1.2 uses five of the top's spare flops and restitches each into a
CORE_CLK chain of the top in metal. Chain 24 then holds 2,098 flops and
ends true, and chain 25 holds 2,095 and ends inverted, as the hand-off's
scan description (``acu_scan.txt``) gives them from run 39's netlist. The
top's other 55 spare flops stay on no chain. The shift simulation of
release 1.2's top has not yet been run to its end.

Spare cells
===========

From release 1.1 both levels carry spare cells for metal-only fixes
(specification, section Spare cells). Release 1.0's views have none. The
spares are instances named ``spare_<cluster>_<kind>_<n>``, with every input on
the cluster's tie-low net ``spare_<cluster>_low`` and no net on any output,
so they have no function and appear in the netlists and the GDS as unused
cells. Each slice has 952 of them in 56 clusters (runs 34 and 35), 112 of which are
scan flops on no chain, clocked as sinks of the gated CORE_CLK tree (100) and
of the MEM_CLK tree (12). An integrator's test tools must take those flops as
non-scan flops whose D, SI and SE are tied low. They add their clock pins'
load to the trees, which the slice's views already include. The top has 690
spares in 42 clusters (run 35): 30 clusters over the west region's logic,
with 60 spare flops on the top's CORE_CLK register tree, and 12 clusters of
gates only along the links to the slices. Together they take 1.97% of the
top's cell area, against 2.07% in the slice.

Known limits
============

Sign-off. In run 35 both levels' sign-off runs (``--record``, as ``make
signoff`` runs them) ended in SIGNOFF PASS with the locked limits compared:

.. code-block:: text

   SIGNOFF PASS acu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off of the top, run 35
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Result
   * - slack
     - setup +23.5 ps (``func`` at SS, the ``mem7_req_data[117]`` output),
       hold +10.6 ps (FF, the write address of ``u_request_queues.u_ram0``),
       every TNS zero
   * - electrical
     - no pin over the slew limit of 0.32 ns. The worst is
       ``eco1_split_14517999/A`` at 0.3131 ns at SS, over release 1.1's aim
       of 0.29 ns (see Open items).
   * - ir
     - 0.91% on VDD and 0.86% on VSS, against 2%
   * - drc
     - no marker beyond the 15 rules that stock blocks break (191,197
       markers in those), on 463 of the die's 2,312 windows
   * - levels
     - the slice's sign-off report says PASS
   * - goals
     - throughput 1000 requests per 1000 cycles (at least 1000), die area
       226,357 um² (at most 226,400)
   * - every other check
     - passed: lock, size, structure, design, rtl, equiv, parasitics,
       corners, placement, crossings, bench, grid, coverage, macros,
       gatesim, power, clocks, exceptions, constrained, sdc, mutants, lvs and
       routing

Release. ``signoff run --release`` on run 35's layouts ended in SIGNOFF
PASS at both levels, in run 35's clone and again with release 1.1's commit
(8535e81) checked out over the same build folder. The locked limits were compared, the
record matched the figures in ``runs/signoff.csv``, and only the main
testbench counted for the mutant check:

.. code-block:: text

   SIGNOFF PASS acu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's mutant check caught 29 of 30 drawn mutants and 20 of 20 in
control logic. Its survivor, ``link_in_up`` stuck at 1, is caught by the
project's late core-reset test (*Appended tests and surviving mutants*).

The project's own scripts passed on run 35's final layouts:

.. list-table:: Project scripts, run 35
   :header-rows: 1
   :widths: 34 66

   * - Script
     - Result
   * - flat timing, both modes, SS and FF
     - worst setup +2.5 ps (``func`` at SS, the memory response input of
       slice 7; see Open items), worst hold +10.6 ps (FF)
   * - insertion and skew, clock schedule
     - CORE_CLK at most 575.6 ps at SS, skew 83.9 ps at SS and 69.2 ps at
       FF, no scheduled group
   * - hold buffers
     - 2.73% in the slice, 2.91% at the top, unused spares apart
   * - SLVT share
     - 3.12% in the slice and 2.38% at the top, with the spares
   * - top's clock trees
     - pass (``schedule_paths``, SS and FF)
   * - slice's clock trees and named paths
     - pass at SS and FF
   * - scan shift of the slice
     - 3 chains, 6,297 flops
   * - scan shift of the top, through the slices
     - 27 chains, 54,630 flops
   * - four-state check, latency
     - no unknown control output, 6 cycles from a running and from an idle
       slice

Estimates. Every figure that rests on the SRAMs' timing and power views is
an estimate, since those views exist at the typical corner only and are
derated by 10% at the others. That covers every path into or out of an SRAM,
the named loops of *Crevasse-ACU clock schedule*, the IR drop and the power.

Open items. ``signoff/pending`` is empty, and every figure of the
specification is met. Release 1.1 set tighter aims of its own. The top
misses three of them, and the README lists them with their causes:

* CORE_CLK insertion 575.6 ps flat at SS against 570 ps, and skew 83.9 ps
  against 80 ps at SS. Three top SRAMs' clock pins arrive after every flop.
* Worst slew 0.3131 ns at SS against 0.29 ns. The last ECO round's
  reroute lengthened a net that the round had judged on its earlier
  extraction.
* Flat setup on the memory response inputs is +2.5 ps at SS, where the
  top's sign-off reads the same constraints at +23.5 ps. The two count the
  memory budgets from different edges. The flat session counts from the
  slices' port registers (the mean arrival, as section Clocks gives it), and
  sign-off counts from the ``memK_clk`` pins, since their registers lie
  inside the slices' timing views.

Not checked.

* The DRC deck ran on 463 of the top's 2,312 windows and on 36 of the
  slice's 168. Markers in the rules that stock blocks also break are not
  judged.
* The SPEF is extracted once, with the kit's single set of rules, and every
  corner is timed on it.
* The single-address throughput bound and the entry timeout range in which
  one request per cycle holds are derived figures. The testbench measures
  one request per cycle only at the reset timeout of 32 cycles.
