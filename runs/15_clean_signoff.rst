=================
Clean sign-off run
=================

Run 30 ran ``make -k -j4 THREADS=8 signoff`` in a fresh clone of b6a5a58
with an empty build folder. The RTL is that of 964fed8 (input queue depth
10), the slice has its own CORE_CLK tree, and the top's register tree stands
30 ps after the slices' mean arrival at SS. The slice reached GDS in
74 minutes and its whole ``signoff run --record`` ended in SIGNOFF PASS. The
top reached GDS 105 minutes later, after one ECO round, and its sign-off
failed the electrical check on two pins. Every project script on the final
layouts passed, and so did every hand-off read-back.

Top slew miss
=============

From the top's sign-off of run 30::

  FAIL  electrical   7 of 13 items passed, 134 s
        fail slew/func/SS: 2 pins over; worst eco1_split_2117579/A 0.39 ns (at most 0.32), place12532/Y 0.3227 ns (at most 0.32)
        fail slew/func/FF: 1 pins over; worst eco1_split_2117579/A 0.3605 ns (at most 0.32)

Both nets carry a bit of the request bus (``in_data[82]`` and
``in_data[13]``) to six and four slices. The ECO's load split
(``flow/split_loads.tcl``) had put the farther half of ``in_data[82]``'s
loads (slices 3, 6 and 7) behind a BUFx6f at their centre. That centre lies
over slice 6, so legalization moved the buffer into the channel north of
slice 7, 259 um from its driver (``place12227``, a BUFx6f). The buffer's own
input wire then broke the limit. The top ran a single ECO round, so the slew
after the split was never measured on extracted wires. The slice runs two
rounds and had no such miss.

The top now runs a second ECO round from the first round's extraction, as
the slice does (``acu_eco_rounds`` in the Makefile, 5b3eec1). The note that
had kept the top at one round dated from run 20, when a second round stopped
in setup repair (RSZ-0074).

Run 30 was stopped in the top's sign-off while its DRC deck ran, once the
slew miss was known, so the top's DRC, goals and record of run 30 were not
read.

Run 31
======

Run 31 is the same build folder, brought to 5c10a91 (the second ECO round,
the bench's ``waiting_slots`` phase and documents) and run again with
``make -k -j4 THREADS=8 signoff``. Every stage whose inputs had the same
content was kept, so the slice's layout and views are run 30's, and the top
was redone from its ECO stage. It is not a fresh clone. The slice's
sign-off ran again with the new bench and passed, with the room-wait
survivor of run 30 caught.

Slice, runs 30 and 31
=====================

Slack is sign-off's, with the 5% derates and the locked uncertainties. Every
TNS is zero.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mode
     - SS (setup, hold)
     - TT (setup, hold)
     - FF (setup, hold)
   * - func
     - +17.5 ps, +19.9 ps
     - +157.1 ps, +14.0 ps
     - +222.2 ps, +3.3 ps
   * - shift
     - +687.6 ps, +19.9 ps
     - +793.6 ps, +14.0 ps
     - +849.8 ps, +3.3 ps

The worst hold at FF is the port path from ``scan_in[0]`` into the update
FIFO's chain, and the worst internal hold is 19.9 ps at SS. Flat timing at
the top (below) keeps 9.9 ps of hold at FF with the slices inside.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Slice
   * - CORE_CLK from the slice pin, SS
     - 215.9 to 251.8 ps, mean 229.9 ps (``scripts/schedule_paths.tcl``)
   * - port registers, spread from their mean
     - 19.8 ps at SS, 19.0 ps at FF (sign-off, at most 58.8 ps)
   * - clock-pin slew at TT
     - 38.4 ps (at most 60)
   * - IR drop
     - 0.85% VDD, 0.92% VSS, at the tag SRAM ``u_lookup.u_tag0``
   * - DRC
     - no marker beyond the 14 rules that stock blocks break (36 of 168
       windows)
   * - cells
     - 40,624 synthesized, 42,117 placed, 59.8% of the core
   * - hold buffers, SLVT
     - 2.16% of cell area, 3.32% of cells
   * - mutants caught
     - run 30: 27 of 30 with both benches, 26 by the main bench alone;
       run 31: 28 of 30 and 27; control logic 20 of 20 and 19

Top, run 31
===========

The second ECO round split two more nets and set the register tree's delay
chain one buffer longer (from ``reports/eco_slack.txt`` and the ECO log)::

  acu before round 1 setup wns_ps -39.8 tns_ps -828.1
  clock balance: target 542.1 ps, top registers 515.5 ps, chain of 17 buffers of 18.2 ps, +1 buffers, top registers now 529.0 ps
  eco: 28 nets split for slew
  acu before round 2 setup wns_ps 4.9 tns_ps 0.0
  clock balance: target 543.7 ps, top registers 531.8 ps, chain of 18 buffers of 18.1 ps, +1 buffers, top registers now 545.2 ps
  eco: 2 nets split for slew

Before round 1 the routed top missed setup by 39.8 ps, with its own
registers 27 ps short of their target, 30 ps after the slices' mean. After
the chain buffer, the splits and repair_design of that round, the setup
repair found no violation (RSZ-0098). Which of the three closed the miss
was not separated.

.. list-table:: Top, flat across the hierarchy with the eight slices inside
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 30 (one ECO round)
     - Run 31 (two rounds)
   * - CORE_CLK insertion at SS, least to most
     - 490.4 to 549.6 ps
     - 491.5 to 565.7 ps
   * - skew at SS, at FF
     - 59.2 ps, 74.6 ps
     - 74.2 ps, 65.7 ps
   * - func setup at SS, hold at FF
     - +2.6 ps, +9.9 ps
     - +7.7 ps, +10.0 ps
   * - shift setup at SS, hold at FF
     - +280.9 ps, +9.9 ps
     - +280.9 ps, +10.0 ps
   * - hold buffers, SLVT
     - 2.20%, 2.45%
     - 2.20%, 2.45%
   * - sign-off electrical
     - 2 slew pins over at SS
     - passes (13 of 13 items)

The longer chain moved the top's own registers 13 ps later, which set the
most insertion at SS and raised the skew at SS. Both stay inside the aims of
570 ps and 80 ps.

Top sign-off, run 31
====================

The top's whole ``signoff run --record`` ended in SIGNOFF PASS with 28
checks passed::

  PASS  electrical   13 of 13 items passed, 155 s
  PASS  drc          3 of 3 items passed, 2276 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS acu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: Top sign-off slack, run 31 (every TNS zero)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mode
     - SS (setup, hold)
     - TT (setup, hold)
     - FF (setup, hold)
   * - func
     - +11.4 ps, +31.8 ps
     - +154.1 ps, +17.7 ps
     - +229.2 ps, +10.0 ps
   * - shift
     - +362.3 ps, +31.8 ps
     - +472.5 ps, +17.7 ps
     - +543.4 ps, +10.0 ps

The top's IR drop is 0.91% on VDD and 0.86% on VSS, at the request-queue
SRAMs. Its port registers lie within 8.7 ps of their mean at SS, and its
clock-pin slew is 34.2 ps at TT. The DRC deck ran on 463 of 2,312 windows
and left no marker beyond the 15 rules that stock blocks break. ``make``
ended with rc 0 after 108 minutes, with every project script and hand-off
read-back passing. The top's scan shift moved 54,630 flops through 27
chains.

Run 32
======

Run 32 was ``make -k -j4 THREADS=8 signoff`` in a fresh clone of 93a1cfb
with an empty build folder, in a checkout beside the locked limits, so that
sign-off compared them (``PASS lock`` at both levels). The slice reached its
sign-off in 65 minutes and passed. The top's second ECO round was killed by
the kernel for lack of memory (29 GB resident) while a slice release run
shared the machine::

  Out of memory: Killed process 27558 (openroad.bin) total-vm:29401920kB, anon-rss:28443464kB
  make: *** [Makefile:174: build/acu/6_eco.odb] Error 1

``make`` was started again in the same folder at the same commit. Every
stage before the top's ECO stage was kept, and the top was redone from its
routed database. The slice's sign-off ran again and passed again.

The second ``make`` ended after two hours with no error in its log, and its
sign-off runs ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 2882 s
  SIGNOFF PASS acu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS acu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The sign-off records that both runs wrote to ``runs/signoff.csv`` are the
committed ones, figure for figure. Every project script passed with the
same figures as in runs 30 and 31, and so did every hand-off read-back,
with views of the same sizes.

The final netlists and DEF files of both levels are the same as those of
runs 30 and 31, byte for byte, and so are the slice's synthesized netlist
and the top's routed and first-round ECO databases. The GDS files differ
only in their time stamps. Every figure of the sections above therefore
holds for run 32.

Release runs
============

``signoff run --release`` on the slice ran at 93a1cfb on run 32's layout,
from the same checkout, and ended in SIGNOFF PASS with 29 checks passed,
the locked limits compared and the record matched::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 526 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS acu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run needs about 20 GB beside the sign-off run of ``make``,
and a release run started at 93a1cfb next to run 32's top sign-off was
stopped when the machine had 5.4 GB left. The top's release therefore rests
on the run made earlier the same day at c334300, whose sources differ from
93a1cfb only in documents, on run 31's layout, which run 32 reproduced byte
for byte. Its checkout had no locked limits beside it, so that run compared
none (its lock check read N/A)::

  PASS  drc          3 of 3 items passed, 3415 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS acu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

At a release only the main testbench counts for the mutant check. It
catches 26 of 30 drawn mutants and 18 of 20 in control logic at the top,
the bar for the first figure, and 27 of 30 and 19 of 20 at the slice. The
top's survivors are a slice entry's state on its way to FREE, the queue
bypass of slice 1, the BUSY bit of slice 0, the top's up level (argued in
the testbench notes), one set's way order and one entry's deadline. The
extra benches (the second bench and a fourth random seed) catch all of them
but the up level.

Since c207498 the main testbench runs the ages, ways, BUSY and timeout-slot
tests after its merge, starve, csr and first random runs. With the extra
benches left out of the configuration, ``signoff run --only mutants`` on
that commit gives 29 of 30 and 20 of 20 at the top (survivor: the up level)
and 28 of 30 and 20 of 20 at the slice (survivors: the two argued in the
testbench notes). The workload run's figures are unchanged (1000 and 6,847
cycles). No release run was made at that commit; run 33 below made both
at a later one.

Run 33: hand-off views and release runs on run 32's layouts
===========================================================

Run 33 is a fresh clone, made at 23f13ae and brought to fd4839f, whose
build folder holds run 32's results: the level folders as hard links to run
32's files, and copies of its hand-off and project-script folders. The
hand-off below ran at 32fae7f and again at fd4839f, whose views are the
final ones; the figures of both are the same. From 93a1cfb to fd4839f the
sources changed in the testbench (c207498), the hand-off (23f13ae, fd4839f)
and the synthesis stamp (32fae7f); no RTL, constraint or flow stage changed.
The synthesis stamp no longer takes the whole design description, whose
bench section c207498 had changed, so ``make`` was told with ``-o`` to take
both levels' final databases and the slice's views as they were::

  make -k -o build/acu_slice/6_final.odb -o build/acu_slice/6_final.gds \
    -o build/acu/6_final.odb -o build/acu/6_final.gds \
    -o build/acu_slice/acu_slice.lef -o build/acu_slice/acu_slice_SS.lib \
    -o build/acu_slice/acu_slice_TT.lib -o build/acu_slice/acu_slice_FF.lib \
    THREADS=4 handoff

Each time it wrote every view of both levels again and read each back,
and every read-back passed.
The slice's shift SDC, read in OpenSTA on the kit's sequential Liberty,
had given 746.678, 826.842 and 873.411 ps of setup and 18.702, 9.757 and
-0.091 ps of hold at SS, TT and FF (run 32), since the kit's view of the
clock gate passes no rising edge once ``scan_en`` holds its SE pin at 1 and
the gated registers then go untimed. Read on the run-time copies that
``flow/icg_liberty.py`` writes, with the gate's open condition taken off
its falling CLK to GCLK arc, it gives sign-off's figures::

  handoff PASS: acu_slice shift SS setup wns_ps 687.554 (applied 687.554), hold wns_ps 19.875 (applied 19.875), 1011 figures, largest difference 0.001 ps
  handoff PASS: acu_slice shift TT setup wns_ps 793.629 (applied 793.629), hold wns_ps 14.014 (applied 14.014), 1011 figures, largest difference 0.001 ps
  handoff PASS: acu_slice shift FF setup wns_ps 849.831 (applied 849.831), hold wns_ps 3.267 (applied 3.267), 1011 figures, largest difference 0.001 ps

Sign-off of run 32 reads 0.687554, 0.793629 and 0.849831 ns of setup and
0.019875, 0.014014 and 0.003267 ns of hold in ``shift``. The slice's
``func`` figures and all of the top's are the same as in run 32, since
``func`` holds no clock gate open and the top has none of its own.

``signoff run --release`` ran at both levels from that checkout, with the
locked limits compared. Both runs were started at 32fae7f, and the checkout
was brought to fd4839f while they ran; that commit changes only a comment
that the hand-off SDC writes, and no file that sign-off reads (its report
lists the RTL, testbench, SRAM models, constraints, design descriptions
and layouts as inputs). The slice's
ended in SIGNOFF PASS::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 2306 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS acu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its main testbench alone caught 28 of 30 drawn mutants and 20 of 20 in
control logic. The survivors are the two that the testbench notes argue:
bit 3 of the response FIFO's read count and the error term of the update
push.

The top's first release run in that checkout ended in SIGNOFF FAIL on two
checks that read the slice's own sign-off report under
``build/signoff/acu_slice``, which the checkout did not have, since the
slice's release run had written its report elsewhere::

  FAIL  levels       0 of 1 items passed, 0 s
          fail acu_slice: no run of its own has judged this GDS; see 'signoff help levels'
  FAIL  record       16 of 17 items passed, 0 s
          fail power_mw: 44.36, recorded as 407.14 (within 8.14)

The top counts each slice copy with its own run's power, and 44.36 mW is
the top's own share: with eight copies at the slice's 45.347 mW it comes to
the recorded 407.14 mW. With the slice's release
report copied to ``build/signoff/acu_slice``, the top's release run ended
in SIGNOFF PASS::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 2284 s
  PASS  drc          3 of 3 items passed, 3884 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS acu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its main testbench alone caught 29 of 30 drawn mutants and 20 of 20 in
control logic; the survivor is the top's up level held high, which the
testbench notes argue. Its figures, power 407.14 mW included, are the
recorded ones.

Not run
=======

* The DRC deck covers a share of the windows at each level (36 of 168 at the
  slice, 463 of 2,312 at the top). Other windows were not drawn.
