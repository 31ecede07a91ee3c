=====================
Response link credit
=====================

Each slice's response link ends in a two-entry skid buffer at the top, and
the plan's loop is four cycles: a response sent at edge n leaves the skid
buffer at n+2 at the earliest, and its credit is usable by the slice for
n+4, which carries 0.5 response per cycle from one slice. Release 1.1 gives
0.4.

Cause
=====

``acu_response_skid`` grants a credit while ``head_valid + tail_valid +
granted`` is below 2. In the cycle in which the collector takes the head
(``head_take``), the head still counts, so the slot it frees counts as free
only after the edge at which the response leaves. The credit register is set
at n+3, the slice registers it at n+4 and sends at n+5, and the loop is five
cycles. The slice's own part of the loop is as planned.

The other credit links were read for the same fault. The slice's input
queue already grants the slot that its accept frees in the same cycle
(``claimed < DEPTH | accept``). The memory response credits count slots of
an asynchronous FIFO, whose pointers take the crossing delay that the plan
states. The top's distribution counter and the slice's output and request
credit counters are senders' counters. None of them changes.

Mend
====

``eco/acu_response_credit.patch`` counts the head as free in the cycle of
its take (``head_valid & ~head_take``). make applies it after
``eco/acu_drain.patch`` to the copy of the frozen sources, so the change is
part of release 1.2's patched top, and it is carried into release 1.1's
layout with the drain change, in the same metal-only change on spares.

The patch adds two tests to the bench, chained after ``drain`` in the merge
run (``+test=merge +then=ways,drain,response_rate,response_spacing``). They
were built with Verilator 5.046 at ``-O0`` and run on the drain patch alone
and with the mend:

.. list-table::
   :header-rows: 1

   * - test
     - drain patch alone
     - with the mend
   * - ``response_spacing`` (one entry's four responses at the port, every
       slice)
     - gaps 1, 4 and 1 on all eight slices, 9 failed checks
     - gaps 1, 3 and 1 on all eight slices (seeds 1 to 12), pass
   * - ``response_rate`` (one slice under merging traffic, 4000 cycles after
       a 1500-cycle start, at least 1996)
     - 1600 responses, 0.400 per cycle, fail
     - 2000, 0.500 per cycle (seeds 1 to 24), pass
   * - the merge run with both
     - 10 failed checks
     - pass, 11.2 s

Mapping on spares
=================

In release 1.1's synthesized netlist every link has one net for
``credit_next`` (links 2 and 3) or for its inverse (the other six), and it
feeds the credit register and both ``granted`` registers. Because
``head_take`` is high only with ``head_valid``, the patched ``credit_next``
is that net or'ed with ``head_take & link_up & ~granted[1] & ~(tail_valid &
granted[0])``. ``eco/map_drain.py`` keeps the net on its driver and moves
its loads to that function on six spares a link. Before it writes the
change file, it applies the file to the netlist in memory and simulates each
link's credit and granted registers against release 1.1's logic fed the
patched ``credit_next``, over 32 sets of 1,024 random patterns.

The patched copy's checks with both patches, ``make drain-bench``
(``signoff run signoff/acu_drain.toml --only
lock,design,bench,mutants,coverage``, after the same checks of the base
top), 18:51 to 19:27 UTC beside the slice's ECO rounds::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 12 s
  PASS  bench        24 of 24 items passed, 882 s
  PASS  coverage     3 of 3 items passed, 896 s
  PASS  mutants      2 of 2 items passed, 1148 s
          note: all: 100.0% by the design's own bench alone, which is what binds at a release
          note: control: 100.0% by the design's own bench alone, which is what binds at a release

The project's pytest suite passed, 229 tests, among them
``tests/test_credit_map.py``: it synthesizes the frozen collector with the
flow's script, maps the change onto stand-in spares, and shows the mapping's
check passing, and failing on a load left on the old net and on a gate fed
the wrong register.

The layouts built again
=======================

The machine was replaced after run 42 and its build folders were lost, so
both levels were built again from the committed files, in a new build folder
at 4016a79 (the slice) and 4aaa0aa (the top; the commits between them change
no input of the layouts' stages).

Run 44 built the slice with ``make -k -j4 THREADS=8 slice-views
build/acu_slice/6_final.gds`` from 16:20 to 19:28 UTC (detailed route
2,957 s, the two ECO rounds about 1 h 50 min, beside the bench builds). Its
ECO rounds read setup +22.3 and +29.2 ps and hold +2.4 and +7.4 ps before
rounds 1 and 2, and its results equal release 1.1's::

  acu_slice/6_final.v: same
  acu_slice/6_final.def: same
  acu_slice/6_final.odb: not compared, the layout is compared through its DEF
  acu_slice/6_final.gds: same
  checksums PASS: 3 of 3 same; databases not compared: 1

Its sign-off, ``signoff run signoff/acu_slice.toml --record`` (19:30 to
19:57 UTC, beside the top's placement and clock tree, peak 6.5 GB), ended
in SIGNOFF PASS with 28 checks passed, and every figure that it wrote to
``runs/signoff.csv`` equals the one recorded there.

Run 45 builds the top on run 44's slice with ``make -k -j4 THREADS=8
build/acu/6_final.gds drain-synth`` from 19:30 UTC. Its placed and clock
tree databases equal run 38's byte for byte (sha256 d3cf3414... and
868796a7...). Its detailed route began at about 20:25 UTC, much slower
than run 38's: the router's violations were 9,657 after its first pass,
1,279 after the first optimization iteration (21:33 UTC) and 901 after the
second (21:48 UTC), and 0 after the third. The run was stopped before its
ECO rounds, and the change with the mend was not made on it.

A trial of the mapping on run 45's routed database (before the ECO rounds,
its netlist and DEF written by OpenROAD) stopped at link 0: the QN net of
``granted[1]`` (``_04249_``) is wired on M1 to M5, and a tap there would
remove M5 wiring, which the change must keep. The mapping must take such a
register from a copy on a spare flop fed from its D net, as the drain part
does for ``ingress_valid`` and ``rsp_valid``, or from a lower net of the
same function. That is not yet written.

The machine was replaced again before the next runs, and the build folder
was lost. Run 46 rebuilt both levels in a new folder with ``make -k -j4
THREADS=8 build/acu/6_final.gds drain-synth``. The slice took 03:12 to
04:41 UTC (detailed route 1,364 s) and the top 04:41 to 07:04 UTC
(global route 1,359 s, detailed route 2,512 s), on a faster machine than
runs 44 and 45. The top's placed and clock tree databases again equal
run 38's, its detailed route again needed three iterations to reach 0
violations, and both levels equal release 1.1::

  acu_slice: checksums PASS: 3 of 3 same; databases not compared: 1
  acu: checksums PASS: 3 of 3 same; databases not compared: 1

The slice's sign-off ran again on run 46 (``signoff run
signoff/acu_slice.toml --record``, 04:53 to 05:12 UTC, peak 6.5 GB):
SIGNOFF PASS, 28 passed, with every written figure equal to the recorded
one.

The mapping now copies a skid register whose every output net runs above
M4 onto a spare flop fed from its D net, and takes the register's true
output, with a spare inverter, where only that polarity is wired low. On
run 46's final top it was run twice:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mapping
     - Where it stopped
   * - copies only
     - link 0: the outputs and the D net of ``granted[1]`` run above M4
   * - copies and the true output
     - link 4: no net of the arbiter's grant to link 4, and the head
       register's hold term, which the fallback builds it from, is wired up
       to M5 on every copy

A read of the final netlist shows why copies rarely help here. Of the 40 D
nets of the five skid registers (``tail_valid``, ``granted[0]``,
``granted[1]``, ``credit``, ``head_valid``) of the eight links, 24 are
wired on M5 or higher (link 7's ``tail_valid`` on M7), so a copy fed from
its D net would remove upper wiring too. All but two of the 40 registers
(link 3's ``granted[1]`` and ``head_valid``) have an output net, or a
buffered or inverted copy of one, wired on M4 or below, but not always in
the polarity that the change needs, and not always within 40 um of the
credit register. The mapping of link 4's grant
and of the later links is not written, and the change file still holds the
drain part alone. Whether the spares can carry the mend at all with V4 to M7
kept, or whether the top must be run again from the patched RTL, is still
open.

Two more steps let the mapping reach every link on run 46's top. Link 4's
grant has no net of its own within reach, so it is built from the head
register's hold term (``head_valid & ~head_take``), which is now also looked
for in the load-enable cone of the head data registers, and from
``head_valid``, taken from its true output with an inverter. The check's
seeds beyond the six mapping seeds lacked their biased presets, which
stopped the first full run with a KeyError. The full mapping then wrote
``eco/acu_drain.change`` (23 s) and its simulation check passed on all eight
links. Its drain part equals the committed one line for line, apart from
the comment list of D nets, which gains link 3's ``granted[1]``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Spares
   * - drain, ``top_busy``, revision 2
     - 43, as before
   * - response link credit
     - 56 in 10 clusters: 13 INV, 9 strong INV, 10 NAND2, 9 NOR2, 8 OAI22,
       6 AND2 and one flop copying link 3's ``granted[1]``; 0.1 to 22.8 um
       from their inputs and loads, 7.4 um on average

Run 47, ``make -k -j4 THREADS=8 top-metal-change`` on run 46's top from
08:24 UTC, made 664 edits on 215 nets and routed them with the 35,515 other
nets held. Its router's first round came down from 939 violations to 2
and stayed at 2 through the rest of its iterations (28 min 38 s), and the
stage stopped at 08:53 UTC::

  metal_change FAIL: the router left 2 violations (build/acu_change/reports/route_drc.rpt)
  violation type: Short
  	srcs: net:net10370 net:eco_drain_queues_67_idle
  	bbox = (120.5280, 169.1460) - (120.5460, 169.1910) on Layer M3
  violation type: Short
  	srcs: net:_02879_ net:eco_credit4_take_open
  	bbox = (148.4950, 137.8800) - (148.5320, 137.8980) on Layer M2

Each short is between a new net and a held one, which the router cannot
move. The first involves a drain net, which routed without a short in
run 39, when the drain part was routed alone. Not read further: the stage must free such a held net and route it
again, or the change must take other spares, before its compare, timing and
sign-off can run. Whether the spares carry the mend with V4 to M7 kept and
timing met is therefore still not known.

Runs 48 and 49: the change's route
----------------------------------

Both runs are ``make -k -j4 THREADS=8 top-metal-change`` on run 46's top,
with the same 664 edits on 215 nets.

Run 47's first short lay on a drain net that the router had taken straight
up one M3 track through a held via stack, and M2 and M3 were all that the
change file allowed. The removed wiring of 20 of the changed nets already
reaches M4, so ``eco/map_drain.py`` now writes ``layers M2-M4``; V4 and
above stay as the base has them. Written again from run 46's top (26 s), the
change file differs from 8f2a9ea's in that line alone. The route step now
reads the router's own violations: one between a changed and a held net
frees the held net where ``--free-top`` (M4) allows, else blocks its box,
and the round is repeated.

Run 48 (8ed37a6, 14:46 to 15:08 UTC). Round 1: the router went from 817
violations to 1 (635 s, 11.8 GB), the short between ``_02879_`` and
``eco_credit4_take_open`` on M2, as in run 47; ``_02879_`` (M1 to M4,
between standard cells) was freed. Round 2 (216 nets): the router ended
with 0 violations (321 s). Its splice check (362 s) then stopped the stage
on a Metal Spacing marker of the tie-low net ``spare_28_low`` alone, an
8 nm gap on M2 between two via enclosures that the net's own wire covers.
The router's check run on the splice with boxes of other sizes (an
OpenROAD session reading the DEF, ``drt::check_drc -box``) gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - box (um)
     - run 48's splice
     - base top (run 46's DEF)
   * - 120 to 130 by 180 to 190, the stage's tile
     - 21 markers, 8 on ``spare_28_low`` alone
     - 16 markers, 4 on ``spare_28_low`` alone, and others on
       ``_08707_``, ``_09811_`` and ``net10065`` alone
   * - 119 to 122 by 182 to 185
     - 1 marker, between two nets
     - 0
   * - 120 to 121.5 by 183 to 184.2
     - 0
     - 0

A marker that comes and goes with the box, and that the same check also
finds on untouched nets of the signed-off base, is the check's, so markers
of one net's own shapes are now listed in the stage's summary and passed,
and sign-off's rule checks judge the layout (d973d75).

Run 49 (d973d75, 15:18 to 16:37 UTC) ran all four rounds:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - round
     - nets routed
     - result
   * - 1
     - 215
     - the router's short on ``_02879_``, freed
   * - 2
     - 216
     - check: 56 markers between rerouted and held nets, 46 patches
       lengthened, 10 left; 4 nets freed, 5 obstructions (the other
       neighbours run above M4 or are clock nets)
   * - 3
     - 222
     - 53 markers, 49 patches lengthened, 4 left; 3 nets freed
   * - 4
     - 225
     - 51 markers, 50 patches lengthened, 1 left (``eco_credit2_next_new``
       against ``net10405``), and 2 markers between two rerouted nets
       (Corner Spacing, EOL spacing)

The stage ended unfinished. The trend is 10, 4, 1, but each round's router
makes some 50 new corner markers at its patches against held lines, which
lengthening clears. A lengthened patch is not judged by the router, so a
marker between two rerouted nets is now lengthened too and keeps the round
open. Each round writes the freed nets and obstructions in force, and a
route may start from them: ``eco/acu_drain.route`` holds run 49's state
after round 4 (11 nets freed, 5 obstructions), and ``make`` passes it to
the route (af120ff).

Run 50: the change made, and its timing
---------------------------------------

``make -k -j4 THREADS=8 top-metal-change`` at af120ff on run 46's top,
16:48 to 17:49 UTC. The base passed its checksums (3 of 3 same), and the
edit made 664 edits on 215 nets (5 s). The route started from
``eco/acu_drain.route`` (11 nets freed, 5 obstructions) and ended clean in
two rounds, in 3,169 s with a peak of 14.3 GB:

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - round
     - nets routed
     - result
   * - 1
     - 226
     - router 907 violations down to 0 (527 s); check: 56 markers between
       rerouted and held nets, 51 patches lengthened, 5 left; 4 nets freed,
       1 obstruction
   * - 2
     - 230
     - router 0 (467 s); check: 47 markers, 47 patches lengthened, 0 left;
       8 markers of one rerouted net's own shapes (tie-low nets of spare
       clusters 7, 10 and 28), listed and passed

In all, 215 changed nets and 15 untouched ones were rerouted, with 6
obstructions. The comparison with the base DEF passed: the other 35,500
nets, every cell, pin and special net unchanged. The change touches M1 to
M4 with V1 to V3 and keeps V4, M5, V5, M6, V6 and M7.

Timing, one session per mode and corner on the stage's own extraction
(slack in ps):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - mode, corner, check
     - base
     - change
   * - func SS setup
     - +23.5
     - **-44.9** (TNS -1,771 ps)
   * - func FF hold
     - +10.6
     - +10.6
   * - func SS hold, func FF setup
     - +34.9, +236.5
     - +34.9, +236.5
   * - shift SS setup, shift FF hold
     - +412.9, +10.6
     - +413.0, +10.6

The change misses setup at SS. The worst path runs from the response
collector's ``room`` register through the arbiter's grant of link 1 to
``collect_data[65]``, in the collector itself; the new credit logic is not
on it. The slack falls at the loads of three tapped nets, each of which is
rerouted to a spare 15 to 40 um away:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - tapped net (RTL signal)
     - setup at SS, base / change
     - wire, base / change
     - spare that reads it
   * - ``_13172_`` (link 1's ``head_take``, the grant)
     - +38.8 / -44.9
     - 8.3 / 38.7 um
     - ``spare_27_nand2_1``
   * - ``_08532_`` (link 5's ``link_up``)
     - +58.3 / -35.8
     - 1.8 / 40.6 um
     - ``spare_4_nand2_0``
   * - ``net10341`` (``bypass``, a drain tap)
     - +75.2 / -35.8
     - 1.4 / 31.1 um
     - ``spare_24_nor2_1``

The next taps are ``_12698_`` (+55.9 to +5.3, 0.8 to 17.9 um) and
``_11637_`` (+46.5 to +7.3). The credit logic itself has room: its worst
new net is +106.5 ps at SS. The mapping places each gate at the mean of its
inputs' drivers and its loads, so a gate that reads a tap near its driver
and the credit register at the far end of the link lands between them, and
the tapped net carries the whole distance. Read, not yet tried: the gate
that reads a tap with little slack belongs beside the tap's driver, or
behind a spare buffer there, which leaves that net some 1 to 10 um longer
instead of 15 to 40.

Sign-off of run 50. ``signoff run signoff/acu_drain.toml --record`` was
started at 17:52 UTC and stopped after 5 minutes, once ``slack`` had failed
(35 of 36 items) as the stage's timing said it would; ``lock``, ``size``,
``structure``, ``design``, ``parasitics``, ``electrical``, ``corners``,
``equiv``, ``placement``, ``crossings`` and ``frozen`` had passed. Its
``routing`` and ``drc`` checks were then run alone (``--only routing,drc``
with their own output folder, 17:57 to 18:50 UTC): ``routing`` passed 5 of
5 items and ``drc`` 3 of 3 (463 of 2,312 windows, as for the base). The
route's way of clearing markers, with the 8 one-net markers that it passed,
therefore left nothing that sign-off's rule checks find. A partial run
signs nothing off.

Run 51: the change mapped with the taps' slack
----------------------------------------------

``eco/map_drain.py --slack eco/acu_drain_base_slack.txt`` (da3bbda) reads
the base's setup slack at SS at the loads of every changed net (run 50's
stage, func SS base session) and weighs the driver of each tap under
100 ps eight times in the mean that places a gate; those gates take their
spares first. Six taps are critical: ``_08532_``, ``_09972_``, ``_11637_``,
``_12698_``, ``_13172_`` and ``net10341``. The spares that read them now lie
1.5 to 10.2 um from their drivers (run 50: 6.5 to 36.8 um). The simulation
check of every link passed.

``make -k -j4 THREADS=8 top-metal-change top_change_dir=build/acu_change51``,
17:59 to 19:46 UTC, from no route state with six rounds allowed: the router
left one short in round 1 (``_02879_``, freed, as in runs 47 to 49); after
lengthening, rounds 2 to 4 left 11, 2 and 0 markers between rerouted and
held nets, with 9 nets freed and 5 obstructions; 12 one-net markers were
listed and passed. The route took 6,014 s with a peak of 19.5 GB, beside
the sign-off checks of run 50. The comparison passed, and V4 to M7 are kept.
The state of its last round is now ``eco/acu_drain.route``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - slack (ps)
     - base
     - run 50
     - run 51
   * - func setup at SS
     - +23.5
     - -44.9
     - **-4.2** (TNS -4.2)
   * - func hold at FF; other modes and corners
     - +10.6
     - as the base
     - as the base
   * - at the loads of ``_11637_``, ``_13172_``, ``_08532_``
     - +46.5, +38.8, +58.3
     - +7.3, -44.9, -35.8
     - -4.2, +19.6, +31.0
   * - their wire (um)
     - 0.6, 8.3, 1.8
     - 8.3, 38.7, 40.6
     - 7.7, 11.3, 7.3
   * - worst new net of the credit logic
     - 
     - +106.5
     - +56.8

One endpoint is left, ``link[4].u_skid.head_data[88]`` from the collector's
``room`` register, through ``_11637_`` (link 4's ``~head_valid | head_take``), which
went from 0.6 to 7.7 um to an inverter 6.3 um from its driver. No sign-off
of run 51 was run.

Run 52: one AND2 on link 4's hold term
--------------------------------------

The path of run 51's miss, read in an STA session on each database (func,
SS, one corner loaded): ``_11637_`` is driven by ``_26813_``, an INVx1 that
feeds a BUFx5 beside it (1.25 fF in the base). Run 51 hung on it the spare
``spare_10_inv_strong_0``, an INVx4 with 2.25 fF of input, and 1.29 fF of
wire, 4.69 fF in all: the INVx1 went from 43.7 to 83.4 ps and the BUFx5
after it from 74.8 to 84.1 ps, 50.7 ps in all. The nets that carry the
hold term in its own polarity (``_11636_`` and the BUFx6f copy
``net10373``) run on M5, which the change keeps, and every other copy of
``_11637_`` lies behind the BUFx5 and would give the credit logic 75 ps
more. The spares nearest to the driver form cluster 10, 5.7 to 7.5 um away;
its one spare buffer is also the nearest for link 5's critical tap.

The mapping therefore changed in two ways (7595725). Where the grant has no
net of its own, ``head_take`` is ``head_valid & (~head_valid | head_take)``:
one AND2 (0.46 fF at its A pin) on ``_11637_`` and on ``head_valid``, where
run 51 used an inverter on each and a NOR2. A gate that reads a critical
tap takes no strong spare. The simulation of the changed netlist now stops
on a combinational loop, which an early name clash in the new step made it
run into without end. The change file has 97 spares (run 51: 99) and 213
changed nets; the credit part's spares are 0.4 to 22.8 um from their
points (7.4 um on average), and the drain part's are as before.

``make -k -j4 THREADS=8 top-metal-change``, 23:35 to 01:56 UTC, from
``eco/acu_drain.route`` (run 51's last state) with six rounds allowed. The
router ended each round with 0 violations. After lengthening, the check
left 4, 2, 2, 1 and 0 markers between rerouted and held nets in rounds 1
to 5; 17 held nets were freed and 6 obstructions set; 12 one-net markers
were listed and passed. The route took 8,000 s, with a peak of 22.5 GB in
the first router session. The comparison passed with 230 nets rerouted,
and V4, M5, V5, M6, V6 and M7 are kept.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - slack (ps)
     - base
     - run 51
     - run 52
   * - func setup at SS
     - +23.5
     - -4.2
     - **+15.3**
   * - func hold at FF
     - +10.6
     - +10.6
     - +10.6
   * - shift setup at SS
     - +412.9
     - +413.0
     - +413.0
   * - at the loads of ``_11637_``, ``_13172_``, ``_08532_``
     - +46.5, +38.8, +58.3
     - -4.2, +19.6, +31.0
     - +15.3, +17.9, +32.4
   * - at the loads of ``_12698_``, ``net10341``, ``_09972_``
     - +55.9, +75.2, +90.0
     - +41.1, +45.2, +60.7
     - +39.1, +46.4, +60.0
   * - worst new net of the credit logic
     - 
     - +56.8
     - +147.6

The worst setup path at SS is still the one through ``_11637_``, now with
15.3 ps. Sign-off's ``slack`` check, run alone with its own output folder
(``--only lock,parasitics,corners,slack,electrical``), passed 36 of 36
items: setup +15.3 ps, hold +10.6 ps; ``lock``, ``parasitics``,
``corners`` and ``electrical`` passed too.

Sign-off of run 52. ``signoff run signoff/acu_drain.toml --record``, 01:58
to 02:43 UTC (44 min 35 s, 18.8 GB peak), ended in SIGNOFF PASS: 30 checks
passed, and antenna, rebuilt, faults and record were not applicable. Among
them ``slack`` 36 of 36, ``routing`` 5 of 5, ``drc`` 3 of 3, ``lvs`` 7 of
7, ``frozen`` 9 of 9, ``equiv``, ``bench`` 24 of 24, ``gatesim`` 24 of 24,
``mutants`` and ``coverage``, and the change's ``goals`` 10 of 10. Its
figures, written to ``runs/signoff.csv``: setup +15.3 ps, hold +10.6 ps,
408.36 mW, 22,879 synthesized cells, bench throughput 1000 per mille in
6,881 cycles.

Excerpt of the stage's ``reports/timing.txt`` (change sessions)::

   change func FF setup wns_ps 236.5 tns_ps 0.0
   change func FF hold wns_ps 10.6 tns_ps 0.0
   change func SS setup wns_ps 15.3 tns_ps 0.0
   change func SS hold wns_ps 34.9 tns_ps 0.0
   change shift FF setup wns_ps 591.0 tns_ps 0.0
   change shift FF hold wns_ps 10.6 tns_ps 0.0
   change shift SS setup wns_ps 413.0 tns_ps 0.0
   change shift SS hold wns_ps 34.9 tns_ps 0.0
   change func SS setup net _11637_ loads 3 slack_ps 15.3

The project's scripts on the changed top, last line of each::

   flat_timing PASS: acu func SS setup wns_ps 2.5 tns_ps 0.0, hold wns_ps 22.6 tns_ps 0.0 (8 copies of acu_slice)
   flat_timing PASS: acu func FF setup wns_ps 178.6 tns_ps 0.0, hold wns_ps 10.6 tns_ps 0.0 (8 copies of acu_slice)
   flat_timing PASS: acu shift SS setup wns_ps 340.4 tns_ps 0.0, hold wns_ps 22.6 tns_ps 0.0 (8 copies of acu_slice)
   flat_timing PASS: acu shift FF setup wns_ps 540.2 tns_ps 0.0, hold wns_ps 10.6 tns_ps 0.0 (8 copies of acu_slice)
   clock_schedule PASS: acu SS 0 groups within 15 ps of target
   clock_schedule PASS: acu FF 0 groups, offsets judged at SS only
   schedule_paths PASS: acu SS clock trees only, the named paths lie in acu_slice
   schedule_paths PASS: acu FF clock trees only, the named paths lie in acu_slice
   scan_shift PASS: chains 27 flops 54636, and 950 spare flops on no chain
   hold_buffers PASS: acu hold_buffer_pct 2.95 (1633 hold buffers, 118.94 of 4037.57 um2 in 32543 standard cells, unused spares not included; 593 unused spare cell ...
   vt_share PASS: acu slvt_pct 2.38 (789 SL of 33136 standard cells, 12250 L, 20097 R, judged with the 690 spares among them; without the 593 unused spares 2.42% ( ...

