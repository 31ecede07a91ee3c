===========
Release 1.1
===========

Run 35 is the clean sign-off run of release 1.1: ``make -k -j4 THREADS=8
signoff`` in a fresh clone of 1f40a78 whose build folder was empty, so that
every result came from the committed files. It started at 05:37 UTC. The
locked limits lay beside the clone, so every sign-off run compared them
(``PASS lock``).

Slice
=====

The slice went from the RTL to GDS in two hours: synthesis 42 s, placement
392 s, clock tree 163 s, global route 472 s, detailed route 2,056 s, two
ECO rounds on the routed database (06:29 to 07:35) and the final report. As
in run 34, the first ECO round's detailed route stopped on a pin without
access on a net that the round had not touched, and the stage freed that
net and routed again::

  [ERROR DRT-1231] Pin u_input.slot\[2\].request\[20\]$_DFFE_PP_/D does not have access point
  eco: _06651_ freed for the access of u_input.slot\[2\].request\[20\]$_DFFE_PP_/D
  eco: 1 untouched nets freed for pin access

The second round freed none, and the router ended with no violation. Each
round split two nets for slew at the ECO session's 290 ps threshold.

``signoff run signoff/acu_slice.toml --record``, as ``make`` runs it, ended
in SIGNOFF PASS::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  grid         7 of 7 items passed
  PASS  drc          3 of 3 items passed, 931 s
  PASS  ir           2 of 2 items passed, 1581 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS acu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, and those of the project's scripts on the same layout:

.. list-table::
   :header-rows: 1

   * - figure
     - run 32 (release 1.0)
     - run 35 (release 1.1)
   * - func setup at SS / at FF
     - +17.5 ps / not quoted
     - +29.3 ps / +215.3 ps
   * - func hold at SS / at FF
     - not quoted / +3.3 ps (``scan_in[0]``)
     - +20.4 ps / +11.9 ps
   * - shift setup at SS / at FF
     - +687.6 ps / not quoted
     - +641.6 ps / +833.0 ps
   * - shift hold at SS / at FF
     - not quoted
     - +20.4 ps / +11.9 ps
   * - worst slew
     - 0.3177 ns at SS
     - 0.2807 ns at SS (``_48496_/A``), 0.2848 ns at FF
   * - CORE_CLK arrival at SS (mean), skew, port skew
     - not quoted
     - 212.3 ps, 37.7 ps, 18.0 ps
   * - clock-pin slew
     - 38.4 ps
     - 34.5 ps
   * - IR drop, VDD / VSS
     - 0.85% / 0.92%
     - 0.85% / 0.92% (6.47 mV)
   * - power
     - 45.347 mW
     - 45.467 mW
   * - hold buffers (``scripts/hold_buffers.tcl``)
     - 2.16%
     - 2.73% (2,120 buffers, 154.55 of 5,666.98 um², spares apart)
   * - SLVT (``scripts/vt_share.py``)
     - 3.32%
     - 3.12% of 43,524 cells with the spares, 3.19% of 42,572 without
   * - cells
     - 40,624 synthesized, 42,117 in the layout
     - 40,624 synthesized, 42,572 in the layout and 952 spares
   * - spare cells
     - none
     - 56 clusters, 952 cells, 117.57 um², 2.07% of the design's 5,666.98 um²
   * - DRC
     - 36 of 168 windows, no marker outside the 14 stock rules
     - the same
   * - scan shift (``scripts/scan_shift``)
     - 3 chains, 6,297 flops
     - 3 chains, 6,297 flops; 112 spare flops on no chain

Run 34's slice, built from run 32's synthesis and floorplan before the
spares' supply fix, read the same setup at every corner and the same hold
at FF and TT. Its hold at SS was +20.7 ps, and it placed one cell fewer
(43,523 against 43,524) with 0.4 um more wire, so the two layouts are not
the same.

The four named paths meet timing (``scripts/schedule_paths.tcl``); the
tightest is ``combine_forward`` with +72.7 ps of setup at SS, and
``scan_fanout`` holds +25.8 ps at FF.

The slice's hand-off (``make handoff``'s slice part) read back all nine
views: the GDS with one top cell and 96,138 placed cells, the abstract with
502 signal pins, the physical netlist, and the SDC of each mode and corner,
whose worst setup and hold lay within 0.001 ps of the committed constraints
(func SS setup 29.342 ps, shift FF hold 11.918 ps).

Slice release run
-----------------

``signoff run signoff/acu_slice.toml --release -j 7 --out
build/release/acu_slice`` ran in the same clone once the recorded figures
were in ``runs/signoff.csv``, beside the top's flow, and ended in SIGNOFF
PASS::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 1877 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS acu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its main testbench caught 28 of 30 drawn mutants and 20 of 20 in control
logic. The survivors are the two that the testbench notes argue::

  note: survivor 6 (all): rtl/acu_async_fifo.v:137: u_mem.u_response_fifo.read_count[3] stuck at 0 (Yosys's $mux, pin Y, bit 3 of 4)
  note: survivor 29 (all): rtl/acu_slice_lookup.v:331: '~stage_error' stuck at 1, in the logic of u_lookup.stage_push

Trial metal-only change
=======================

The trial ran in a clone of its own at 1f40a78, on copies of run 35's final
slice (``1_synth.v`` and ``6_final`` netlist, DEF, database, SPEF and GDS),
with ``make -o build/acu_slice/6_final.odb THREADS=4 slice-metal-change``
and ``eco/acu_slice_trial.change``: the spare inverters of cluster 22 put in
front of the A pin of ``_45017_`` on net ``_00163_``. The spares and that
load stand where they stood in run 34. From the stage's report::

  nets changed and rerouted 4
    spare_22_low
    _00163_
    eco_trial_0
    eco_trial_1
  untouched nets rerouted 0
  router violations 0
  nets compared 43388
  layers of the new wiring M1 M2 M3 via:VIA12 via:VIA23

  mode check base change
  func setup 29.3 29.3
  func hold 12.0 12.0
  func setup net _00163_ 343.4 334.7
  func hold net _00163_ 23.0 25.6

The route took 50 s with a peak of 2.0 GB, and the whole stage under six
minutes at four threads. The result is scratch and not part of the release.

The trial's sign-off, ``signoff run signoff/acu_slice_trial.toml`` in that
clone, whose ``[frozen]`` table starts from the copy of run 35's final
database, passed 29 checks and failed one: its record check, since
``runs/signoff.csv`` has no row for the new name ``acu_slice_trial``. With
``--record``, which writes that row in the trial's clone only, it ended in
SIGNOFF PASS::

  PASS  frozen       9 of 9 items passed, 146 s
  SIGNOFF PASS acu_slice_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen items were ``base_layers``, ``pins``, ``outline`` and the layers
V3, M4, V4, M5, V5 and M6, each with 0 changes; its figures were 0 cells
added, removed, resized or moved and 4 nets rerouted. The grid check, which
failed on run 34's base, passed. The first try of this sign-off was killed
by the kernel for lack of memory in its routing check (``openroad exited
with -9``) while the top's detailed route held 25 GB; it had been started
with a raised OOM score so that the kernel would take it before the clean
run, and it was started again once the top's route had ended.

Top
===

The top placed its 690 spare cells (30 clusters over the west region's
logic and 12 gates-only clusters along the links, 79.4 um²) and went
through its clock tree, global route (07:59 to 08:29) and detailed route
(to 09:25), with no router violation. Its two ECO rounds ran from 09:25 to
10:48. The first split 207 nets at the 290 ps threshold and changed 1,185
cells; the second split 12 and changed 258. Neither round met a pin without
access. The flow's final report::

  acu before round 1 hold wns_ps -3.0 tns_ps -4.1
  acu final func setup wns_ps 23.5 tns_ps 0.0
  acu final func hold wns_ps 10.6 tns_ps 0.0

The GDS was written at 10:59 and the top's sign-off started after it. The
stop that ended the session at about 11:06 killed that sign-off, the top's
scan-shift script and the top's hand-off; the build folder kept every
built stage. In the next session ``make -k -j4 THREADS=8 signoff`` ran again
in the same clone and build folder at 11:23 UTC. The stages are
content-stamped, so no flow stage was redone. The phony sign-off targets ran
again in full: the slice's ``--record`` run (SIGNOFF PASS, 28 passed, the
same 15 figures as before) and then the top's. The unfinished project
scripts and the top's hand-off completed. The make ended at 12:50 with no
error.

``signoff run signoff/acu.toml --record``, as ``make`` runs it, ended in
SIGNOFF PASS::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  electrical   13 of 13 items passed, 146 s
  PASS  slack        36 of 36 items passed, 150 s
  PASS  lvs          7 of 7 items passed, 1095 s
  PASS  routing      5 of 5 items passed, 1685 s
  PASS  mutants      2 of 2 items passed, 2057 s
  PASS  ir           2 of 2 items passed, 2563 s
  PASS  drc          3 of 3 items passed, 3705 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS acu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From its report:

.. list-table::
   :header-rows: 1

   * - figure
     - run 32 (release 1.0)
     - run 35 (release 1.1)
   * - func setup at SS / at FF
     - +11.4 ps / not quoted
     - +23.5 ps (``u_slice7/mem_req_data[117]`` to ``mem7_req_data[117]``;
       +25.1 ps inside, ``rsp_ready`` to ``u_response_fifo.stage_data1[56]``)
       / +236.5 ps
   * - func hold at SS / at FF
     - not quoted / +10.0 ps
     - +34.9 ps / +10.6 ps (``u_request_queues.queue[2].tail[2]`` to
       ``u_request_queues.u_ram0.u_ram/waddr_in[2]``)
   * - shift setup at SS / at FF
     - +362.3 ps / not quoted
     - +412.9 ps / +591.0 ps (``core_rst_n`` to ``u_slice7/core_rst_n``)
   * - shift hold at SS / at FF
     - not quoted
     - +34.9 ps / +10.6 ps, as in func
   * - worst slew
     - 0.3171 ns at SS
     - 0.3131 ns at SS (``eco1_split_14517999/A``), 0.2872 ns at TT,
       0.2836 ns at FF (``_27128_/A2``)
   * - CORE_CLK mean arrival at SS, skew, port skew (sign-off, the top's own
       registers; see below)
     - not quoted
     - 513.4 ps, 23.5 ps, 11.8 ps
   * - clock-pin slew at TT
     - 34.2 ps
     - 40.1 ps (limit 60)
   * - IR drop, VDD / VSS
     - 0.91% / 0.86%
     - 0.91% / 0.86% (6.35 mV, at ``u_request_queues.u_ram2``), limit 2%
   * - power (workload, TT)
     - 407.1 mW
     - 408.3 mW, of which 395.3 mW is the slices' own runs
   * - DRC
     - 463 of 2,312 windows, no marker outside the 15 stock rules
     - the same windows and rules, 0 markers judged
   * - LVS (connectivity)
     - passes
     - passes: 0 shorts, 0 of 35,631 nets open
   * - coverage, lines / branches
     - 100% / 99.7%
     - 100% / 99.7% (371 of 372)
   * - mutants (this run's draw)
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20; the survivor is ``link_in_up`` stuck at 1

Sign-off's CORE_CLK figures count only the top's own registers, since the
slices' registers lie inside their timing views. It puts their mean 36 ps
earlier than the project's flat script does (513.4 against 549.4 ps at
SS). The flat script reads each sink's late arrival, which carries the
constraints' 5% late derate. The two figures were not reconciled further.

The top's hand-off read back all seven of its views. These were the GDS with
one top cell and 359,711 placed cells, the abstract with 2,067 signal pins
and two timing views, the physical netlist, and the SDC of each mode at SS
and FF. The SDC's worst setup and hold lay within 0.001 ps of the committed
constraints (func SS setup 23.450 ps, func FF hold 10.618 ps). The top's
scan chains shift (``scripts/scan_shift``: 27 chains, 54,630 flops, and 956
spare flops, the slices' 8 x 112 and the top's 60, on no chain).

The project's scripts on the top's final layout, as ``make signoff`` ran
them:

.. list-table::
   :header-rows: 1

   * - figure
     - run 32 (release 1.0)
     - run 35
     - aim of release 1.1
   * - CORE_CLK insertion, flat at SS (``scripts/clock_tree.tcl``)
     - 491.5 to 565.7 ps
     - 491.6 to 575.6 ps (mean 512.0)
     - at most 570 ps: missed by 5.6 ps
   * - CORE_CLK skew, flat, SS / FF
     - 74.2 / 65.7 ps
     - 83.9 / 69.2 ps
     - at most 80 ps: missed at SS by 3.9 ps
   * - CORE_CLK insertion, flat at FF
     - 330.7 to 396.4 ps
     - 330.2 to 399.5 ps
     -
   * - flat func setup at SS / hold at FF (``scripts/flat_timing.tcl``)
     - +7.7 / +10.0 ps
     - +2.5 / +10.6 ps
     - the sign-off aims are per level
   * - flat shift setup at SS / hold at FF
     - +280.9 / +10.0 ps
     - +340.4 / +10.6 ps
     -
   * - hold buffers (``scripts/hold_buffers.tcl``)
     - 2.20%
     - 2.91% (1,610 buffers, 117.37 of 4,027.27 um², spares apart)
     - under 10%
   * - SLVT (``scripts/vt_share.py``)
     - 2.45%
     - 2.38% of 33,136 cells with the spares, 2.43% of 32,446 without
     - at most 32%
   * - spare cells
     - none
     - 42 clusters, 690 cells, 79.43 um², 1.97% of 4,027.27 um²
     - 1.5 to 2.5%

The flat setup figure of +2.5 ps is in MEM_CLK, on the memory channel's
input ``mem7_rsp_valid`` through the top's input buffer to
``u_slice7/u_mem.response_data_in[29]``, whose slice part fans out through a
94-load BUFx24 net; the same path of slice 3 follows it. The slice's
CORE_CLK paths read +29.3 ps flat, as in the slice's own sign-off.

The flat figure counts the memory inputs from a different clock edge than
the top's sign-off does. The top's constraints give the memory channels'
budgets from the mean MEM_CLK arrival at the registers
(``at_mean_arrival MEM_CLK``). In the flat session those registers are the
slices' port registers, and the launch edge stands at their mean of 103.0 ps
at SS. In the top's sign-off every MEM_CLK register lies inside a slice's
timing view, so the top's constraints find none and count from the
``memK_clk`` pin (0 ps, as sign-off's effective constraints show: ``-clock
MEM_CLK`` with no reference pin). On this path the capture register's early
arrival is 86.7 ps, so flat timing reads the inputs about 100 ps tighter than
sign-off, and the outputs about 100 ps looser. Sign-off's worst MEM_CLK path
is the output ``mem7_req_data[117]``, at +23.5 ps in its path report. Read
flat, its required time would count from the 103.0 ps mean as well, so it
should be looser by about that much. That flat output path was not read. Inside the slice, the path runs through a hold buffer
(``hold4397``, 40.2 ps) and the 94-load ``rsp_valid`` fan-out (BUFx24,
142.4 ps to the NOR2 behind it).

Causes of the top's missed aims
-------------------------------

Read afterwards from run 35's final top, outside ``make``, in scratch
sessions that were not committed: the flat session of
``scripts/clock_tree.tcl`` with every CORE_CLK sink listed by arrival, and
an OpenSTA session of the top with the slice's SS view that traced the
clock path to each top SRAM.

*CORE_CLK insertion and skew.* Only three sinks of 48,765 arrive after
570 ps at SS, and all three are clock pins of top SRAMs: 575.6 ps
(``u_response_fifo.u_ram0``), 571.3 ps (``u_response_fifo.u_ram1``) and
570.7 ps (``u_request_queues.u_ram1``). The fourth is
``u_request_queues.u_ram0`` at 565.9 ps. The latest flop is at 562.3 ps (the
response collector's skid registers and ``u_distribution.dist_data``). The
earliest sink is at 491.6 ps, in slice 3's input slots. Each group's
arrivals at SS:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - earliest
     - mean
     - latest
   * - top flops
     - 4,248
     - 536.3 ps
     - 549.4 ps
     - 562.3 ps
   * - top SRAMs
     - 5
     - 560.9 ps
     - 568.9 ps
     - 575.6 ps
   * - slice flops, each copy
     - 5,557
     - 491.6 to 497.9 ps
     - 505.1 to 511.5 ps
     - 526.5 to 532.8 ps

The top's registers are held about 30 ps after the slices on purpose (the
clock schedule's register tree), and the flops alone would give a skew of
70.7 ps. Each top SRAM's two clock pins hang on a buffer of their own
(``clkbuf_sram_N_core_clk``, BUFx16f) that carries 50 to 52 fF. Those
buffers are driven from the tree's fourth level: ``clkbuf_4_2_0_core_clk``
drives 13 loads and 44.8 fF and takes 34.4 ps, and the SRAM buffer adds
39 to 47 ps more. On ``u_response_fifo.u_ram0`` the wire to the pin, which
lies on the SRAM's west edge, adds 17.6 ps on top. Nothing in the flow
balances these buffers against the register leaves, so the SRAMs come
4 to 13 ps after the latest flop. That sets both the insertion miss
(+5.6 ps) and the skew miss (+3.9 ps at SS). A fix belongs in the stage
that hangs the SRAMs on the register tree: drive them from a level above,
or balance their buffers to the flops' leaves. Run 35 does not have that
fix, and it would need a new clean run.

*Slew.* Sign-off's worst pin is the one that the scratch reading found:
``eco1_split_14517999/A`` at 0.3131 ns at SS. That is the input of the split
buffer that the first ECO round put on ``net12497``, the request
distribution's ``in_data[6]``, whose driver ``place12498`` goes to slices 2
and 6 directly and to slices 3 and 7 through the split. The extracted load
of that net was 27.1 fF before round 1 (``eco_1.spef``, four slice pins,
BUFx3 driver). It was 44.1 fF after round 1's split and reroute
(``eco_2.spef``, BUFx6f driver), which left the pin under 290 ps in round
2's session, so round 2 did not list it. Round 2's reroute left it at
55.0 fF in the final extraction, and no later round read that extraction.
The next pin, ``u_slice0/scan_en`` at 298.7 ps, lies behind the split buffer
that round 2 put on ``eco1_split_net_917859``. That round's split of the far half
of the loads was also never read again. Both misses come from the last ECO
round's reroute, which nothing checks against the 290 ps threshold: a
slew-only round after the last one, or a split that repeats until its own
estimate is under the threshold, would catch them. Run 35 has neither.

Slew at the top, read once outside the flow in an OpenROAD session on the
final database and SPEF at SS with the func constraints (a scratch script,
not committed): no pin over the limit of 0.32 ns, and three over 0.29 ns,
the worst ``eco1_split_14517999/A`` at 313.1 ps, then ``u_slice0/scan_en``
at 298.7 ps and ``eco1_split_4317897/A`` at 290.8 ps. The first is the input
of a buffer that the first round's split put in; the second round's list
before its split had 20 pins over 290 ps and split 12 nets. Sign-off's own
electrical check names the same pin, at 0.3131 ns.

Top release run
---------------

``signoff run signoff/acu.toml --release -j 7 --out build/release/acu`` ran
in the same clone at 12:51, once the top's recorded figures were in
``runs/signoff.csv`` and the slice's report of the same make stood under
``build/signoff/acu_slice``. It ended at 14:15 in SIGNOFF PASS::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 2986 s
  PASS  drc          3 of 3 items passed, 5001 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS acu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its main testbench caught 29 of 30 drawn mutants and 20 of 20 in control
logic. The survivor is the one that the late core-reset test catches::

  note: survivor 25 (all): rtl/acu.v:152: link_in_up stuck at 1

Release runs at the release commit
----------------------------------

Release 1.1 is commit 8535e81. It differs from 1f40a78 only in documents,
run records and ``runs/signoff.csv``, which now holds both levels' figures
of run 35 and the trial's. That commit was checked out in run 35's clone,
over the same build folder. Both release runs were then made again with
their own output folders, side by side at ``-j 7`` each, from 14:33::

  SIGNOFF PASS acu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS acu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each compared the lock and matched the record (17 of 17). The mutant counts
and survivors were those above: slice 28 of 30 and 20 of 20, top 29 of 30
and 20 of 20.

Checksums
=========

``scripts/checksums write runs/run35.sha256`` recorded the eight final
results of run 35 (both levels' ``6_final`` netlist, DEF, database and GDS)
with the make command, and ``scripts/checksums check`` on the same build
folder read 8 of 8 the same. The GDS is streamed without time stamps.

Slice rebuild, run 36
=====================

Run 36 built the slice once more, to see whether release 1.1's results come
back from their commit. It used a fresh clone of 1f40a78 with an empty build
folder: ``make THREADS=8 build/acu_slice/6_final.gds``, from 11:50 to 14:30
beside the top's sign-off and release runs. Its first ECO round stopped on
the same pin without access and freed the same net (``_06651_``), and the
final report read the same +29.3 ps of setup and +12.0 ps of hold.
``scripts/checksums check runs/run35.sha256 --build`` on its folder read
the slice's four results (netlist, DEF, database and GDS) the same as run
35's. It read the top's four as missing, since the top was not built, so the
check as a whole failed::

  acu_slice/6_final.v: same
  acu_slice/6_final.def: same
  acu_slice/6_final.odb: same
  acu_slice/6_final.gds: same
  acu/6_final.v: missing
  ...
  checksums FAIL: 4 of 8 differ or are missing

The slice's results therefore come back byte for byte from the release
commit's files, the GDS included. For the top that has not been shown.
