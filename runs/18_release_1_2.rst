===========
Release 1.2
===========

Release 1.2 adds the DRAIN register, BUSY bit 8 and revision 2 of the
identifier as a metal-only change of the top on its spare cells. The slice
keeps release 1.1's layout, configuration and views.

The base top rebuilt
====================

Only release 1.1's slice had been rebuilt byte for byte (run 36). Run 37
rebuilt the top from the release commit, 8535e81, with ``make THREADS=8
build/acu/6_final.gds`` in run 36's build folder, where the slice had been
built from an empty folder and the top never had been. Synthesis, the
floorplan and the power grid matched run 35 byte for byte, but the placed
database did not:

.. list-table::
   :header-rows: 1

   * - result
     - run 35
     - run 37
   * - ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``
     - 4f5a3149..., a4a843f8..., b8bd4a18...
     - the same
   * - ``4_place.odb``
     - f4f794ff...
     - a11e6675...

The two placement logs are the same up to the mirroring step::

  run 35: [INFO DPL-0020] Mirrored 17095 instances
          [INFO DPL-0022] HPWL after           677060.2 u
  run 37: [INFO DPL-0020] Mirrored 17097 instances
          [INFO DPL-0022] HPWL after           677060.3 u

The DEFs of the two placed databases differ in four cells and only in their
orientation: ``_27167_``, ``_27170_`` and ``_30626_`` side by side near
(128, 120) um, and ``u_response_collector.link[4].u_skid.head_data[77]``
a few um away. The OpenROAD change *dpl: make optimize_mirroring
deterministic* gives the cause: the step sorts nets by wire length alone,
with a sort that is not stable, over nets taken from a hash map keyed by
their address in memory, so nets of equal length are mirrored in an order
that changes from one run to the next. The OpenROAD on this machine (26Q2)
shows that effect; its source was not read. Run 37 was
stopped in its global route, on the belief that the difference would reach
the final layout. Its clock tree database, read afterwards, equals run 35's
(``5_cts.odb`` 868796a7... in both), because that stage legalizes every
cell again and does not keep the mirroring step's choices.

The top no longer runs the step (``place_mirroring 0`` in
``flow/acu_settings.tcl``, which ``flow/place.tcl`` reads), so that its
placed database is the same in every run. The change leaves the layout as it
was, since the next stage discarded the step's work. The slice keeps the
step, and its placement, redone with the changed script in two folders,
matched run 36's byte for byte.

Run 38 built the top again with that change, from 00238f3, in a copy of run
36's build folder (``make THREADS=8 build/acu/6_final.gds``, 16:54 to 18:46
UTC). A second folder placed the top once more and gave the same placed
database byte for byte (d3cf3414...). The clock tree stage's output equals
run 35's (``5_cts.odb`` 868796a7... in both): that stage legalizes every
cell again, and the orientations that the mirroring step had chosen did not
survive it in run 35 either. Every later stage read as in run 35, for
example before the two ECO rounds::

  acu before round 1 setup wns_ps 23.5 tns_ps 0.0
  acu before round 1 hold wns_ps -3.0 tns_ps -4.1
  acu before round 2 setup wns_ps 23.5 tns_ps 0.0
  acu before round 2 hold wns_ps 11.3 tns_ps 0.0

Against ``runs/run35.sha256``:

.. list-table::
   :header-rows: 1

   * - result
     - slice (run 36)
     - top (run 38)
   * - ``6_final.v``
     - same
     - same
   * - ``6_final.def``
     - same
     - same
   * - ``6_final.gds``
     - same
     - same
   * - ``6_final.odb``
     - same
     - differs in 370 bytes

The top's database differs in two short lists of object ids near its start
and in a few words further on, where the ids stand in another order. The
global route stage already writes a database that differs from run 35's in
783 bytes from the same input, so the order comes from the route stages'
threads. The DEF written from the database, the netlist, the GDS and the
SPEF (but for its date line) are equal to run 35's, so run 38's top is
release 1.1's layout. ``scripts/checksums`` therefore compares a database
through the DEF written from it and no longer by its bytes, and the check of
the eight results reads::

  checksums PASS: 6 of 6 same; databases not compared: 2

The metal-only change's gate (``metal_change_checksums``, still
``runs/run35.sha256``) passes on run 38's top for the same reason.

Sign-off of the rebuilt base
============================

``signoff run signoff/acu.toml --record`` on run 38's top passed 28 checks
and failed one::

  FAIL  levels       0 of 1 items passed, 0 s
          fail acu_slice: no run of its own has judged this GDS; see 'signoff help levels'

No sign-off of the slice had been run in that build folder, and without the
slice's report the top's power was that of the top alone (44.59 mW against
408.32 mW in run 35). ``signoff run signoff/acu_slice.toml --record`` then
ran there and ended in SIGNOFF PASS with 28 checks passed and every
recorded figure as in run 35. The top's sign-off was not run again in this
session.

The change, run 39
==================

Run 39 is ``make THREADS=8 drain-synth top-metal-change`` on run 38's build
folder, at c966bad with the patch and design description of 7c98f1b, from
18:52 to 19:10 UTC. The patched RTL synthesizes to 22,489 cells and 4,257
flops: release 1.1's 4,254, ``drain``, ``sent`` and ``sent_seen``.
``eco/map_drain.py`` wrote the change file from run 38's final netlist and
DEF in 11 s.

The stage's gate::

  acu/6_final.v: same
  acu/6_final.def: same
  acu/6_final.odb: not compared, the layout is compared through its DEF
  acu/6_final.gds: same
  checksums PASS: 3 of 3 same; databases not compared: 1

and its route and comparison::

  metal_change: 288 edits, 101 nets changed
  metal_change: round 1, 101 nets to route, 35573 held
  [INFO DRT-0199]   Number of violations = 0.
  metal_change PASS: every other net, cell, pin and special net is unchanged
  metal_change: layers kept V4 M5 V5 M6 V6 M7

.. list-table:: Step times and peak memory
   :header-rows: 1

   * - step
     - time
     - peak memory
   * - edit
     - 4 s
     - 0.39 GB
   * - route with the held copy and the splice
     - 565 s
     - 11.7 GB
   * - database and DEF written
     - 21 s
     - 0.48 GB
   * - comparison and layers
     - 12 s
     - 0.71 GB
   * - timing, each of eight sessions
     - 48 to 62 s
     - 1.05 GB
   * - GDS
     - 22 s
     - 0.94 GB

The change's overall slack equals the base's at every mode and corner (func
setup +23.5 ps at SS and +236.5 ps at FF, hold +34.9 ps at SS and +10.6 ps
at FF; shift setup +412.9 to +413.0 ps at SS and +591.0 ps at FF). At the
loads of the changed nets the worst setup is +50.0 ps at SS on ``bypass``
(+75.2 ps before) and the worst hold +13.7 ps at FF on a scan hop, so no
hold repair was needed.

A first trial of the mapping on a copy of run 35's top failed sign-off's
``equiv``: the register file's reset had been taken from a net that random
simulation could not tell from the core reset, ``_20177_``, which is the
reset ORed with a carry term of a counter. The DRAIN register then had no
partner in the synthesized netlist. The generator now takes copies of a
net only through buffers and inverters, and with that change ``equiv``,
``rtl`` and ``frozen`` passed on run 39 (``--only equiv,rtl,frozen``)::

  PASS  equiv        6 of 6 items passed, 117 s
  PASS  rtl          6 of 6 items passed, 122 s
  PASS  frozen       9 of 9 items passed, 134 s

Three full sign-off runs of ``signoff/acu_drain.toml`` were lost before
they ended: the first two when the machine ran out of memory with other
runs beside them, the third when this session's runs were stopped. The third had
passed every check up to and including ``gatesim``, the bench on the
changed top's netlist.

The fourth sign-off run of ``signoff/acu_drain.toml``, started at 21:10 UTC
with no other large run beside it, failed one check::

  FAIL  routing      4 of 6 items passed, 1937 s
          fail rules/Corner_Spacing/M2: 6 in .../routing/violations.txt: _16160_ and net14160 at 9.498 153.729 um, ...
          fail rules/Corner_Spacing/M3: 15 in .../routing/violations.txt: _08346_ and net10189 at 58.815 176.333 um, ...

Each marker lies between a net that the change rerouted and a neighbour
that the stage's route session held as special wiring. That session's
router ended with no violation, so it does not judge corner spacing
against special shapes, and the stage's own comparison checks connections
and wiring but not spacing. The slice trial, with four nets, met none. The
miss stands in ``signoff/pending``. A fix is not yet made. Every other
check that ended passed, among them ``frozen``, ``equiv``, ``rtl``,
``slack``, ``electrical``, ``lvs``, ``ir``, ``bench``, ``gatesim``,
``coverage`` and ``mutants``.

The kit's DRC deck then found the same markers::

  FAIL  drc          3 of 5 items passed, 3493 s
          fail rule/M2.S.6: 6 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (7.33, 159.74) in acu, ...
          fail rule/M3.S.6: 15 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (28.97, 154.41) in acu, ...
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF FAIL acu_drain (not signed off): 28 passed; failed: routing, drc; not applicable: antenna, rebuilt, faults, record

The goals are the change's own targets: no cell added, removed, resized or
moved, and at least +10 ps of setup at SS and of hold at FF in both modes.

The base top's sign-off with the slice's report
===============================================

``signoff run signoff/acu.toml --record`` ran again on run 38's top in its
build folder, at 00238f3, now that the slice's sign-off report lay beside
it (23:20 to 00:10 UTC, with no other large run beside it)::

  PASS  routing      5 of 5 items passed, 1430 s
  PASS  mutants      2 of 2 items passed, 1810 s
  PASS  ir           2 of 2 items passed, 2183 s
  PASS  drc          3 of 3 items passed, 2966 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS acu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The 15 figures that it wrote to ``runs/signoff.csv`` equal release 1.1's
rows, so the file did not change.

Scan shift of the changed top
=============================

``scripts/scan_shift acu`` on run 39's changed netlist
(``6_final.v``, sha256 8c7b0b4b...) with the slice's netlist, in 2,659 s
and 3.8 GB::

  chain 24 core_clk length 2098 true PASS
  chain 25 core_clk length 2095 inverted PASS
  chain 26 reg_clk length 66 true PASS
  simulated 2829 shift cycles, 2658 s in all
  coverage acu: 4254 of 4254 flops on chains, 0 on none; 60 spare flops, 5 in use, 55 on no chain
  coverage acu_slice: 6297 of 6297 flops on chains, 0 on none; 112 spare flops, 0 in use, 112 on no chain, in each of 8 copies
  scan_shift PASS: chains 27 flops 54635, and 951 spare flops on no chain

Every other chain has its release 1.1 length and polarity. The five spare
flops in use are on chains 24 and 25, and the 951 spare flops on no chain
are release 1.1's 956 less those five. The change's route moves wires, not
cells or connections, so this netlist stands for the changed top's until a
route changes a connection.

Corner spacing at the change (runs 40, 41 and 43)
=================================================

A session read run 39's splice from its DEF, every net regular, and ran
the router's rule check (``drt::check_drc``) round the new wiring. In one
box of 121 by 62 um the session passed 19 GB and the machine stopped it, so
the check is tiled: the 49 tiles of 10 um that hold new wiring, grown by
1 um, took 446 s and 2.9 GB at four threads. They found the 21 markers of
sign-off, each between a rerouted net and a held one, and 173 more between
held nets alone (Lef58EolKeepOut 120, Corner Spacing 9 of them, Metal
Spacing 30, Lef58SpacingEndOfLine 12, Min Width 2), which sign-off's check
of the base does not report and which lie between wiring that the change
leaves as it was. The same check on the scratch session's DEF, where the
held nets are special, found none of the 21 in six boxes round them, so
the router's own check does not judge corner spacing between its wires and
special shapes.

Run 40 (the stage of d4a02ac in a clone of the project's main line, the
top's settings file as at 00238f3 so that the base stages' content stamps
held, on run 38's build folder) made each of the 21 markers' boxes a
routing obstruction for a second round. That round's router stayed at two
shorts on M2 from its 41st iteration on, and the run was stopped. Each
obstruction fills the gap between a held line end and the next track, so
it forbids the new wiring to pass the line end on that track as well as to
end beside it.

Run 41 freed the held neighbour where its wiring reached no layer above M4
and it joined standard cells alone (14 nets, so 115 nets were routed in
the second round), and made the other 7 markers obstructions (neighbours
with wiring on V4 or above, or the clock net ``clknet_leaf_4_core_clk``).
The second round's router stayed at three violations (one short on M3, two
EOL keep-out on M2), and the run was stopped.

Each of the 21 markers lies at a patch that the router had added to the
end of a rerouted net's wire, for example ``NEW M2 ( 9477 153711 ) RECT (
14 -9 19 9 )`` on ``_16160_``, which ends 3 nm short in x of
``net14160``'s line end on the next track (6 on M2, 3 nm short; 15 on M3,
0 to 3 nm short in y). Lengthening each such patch along the marker's
shorter side until it passes the held corner by 1 nm, and checking the
lengthened splice in the same 49 tiles (332 s, 2.9 GB, eight threads),
left no marker on a rerouted net and the same 173 between held nets. The
stage now does this before any freeing or obstruction (5f271dd).

Run 43 is ``make top-metal-change`` with the stage of 5f271dd in the same
clone and build folder (00:51 to 01:22 UTC, THREADS=8, beside the first
hours of the clean run). One round sufficed::

  metal_change: round 1, 101 nets to route, 35573 held, 0 obstructions
  metal_change: 101 changed nets and 0 released nets spliced, 0 obstructions in 1 rounds
  metal_change PASS: every other net, cell, pin and special net is unchanged
  metal_change: layers kept V4 M5 V5 M6 V6 M7

From ``reports/route_check.txt``::

  round 1: 21 markers on rerouted nets, 173 between held nets alone, in 49 boxes of 10 um
  round 1: 21 patches lengthened
    _16160_ on M2: patch at ( 9477 153711 ) 14 -9 19 9 to 14 -9 23 9, against net14160
    ...
  round 1, patches lengthened: 0 markers on rerouted nets, 173 between held nets alone

The route session took 521 s and 11.7 GB, the two checks 315 s and 375 s
at 2.8 GB, and the whole route step 1,225 s. The changed netlist is run
39's byte for byte (sha256 8c7b0b4b...), so the 43 spares, their
connections and the scan chains are as in run 39. The slack from the
stage's extraction is run 39's at every mode and corner, and at the
changed nets' loads the worst setup is +50.0 ps at SS (``net10341``) and
the worst hold +13.7 ps at FF.

``make handoff`` on run 43 wrote the changed top's views and read each one
back (01:23 to 01:34 UTC)::

  handoff PASS: acu GDS: one top cell, 672.84 by 336.42 um as in the abstract, 359711 placed cells as in the database
  handoff PASS: acu abstract: 2067 signal pins and 13 obstructions, the same pins in acu.v and 2 timing views
  handoff PASS: acu physical netlist: instances 359711 physical 326562, as in the database
  handoff PASS: acu func SS setup wns_ps 23.450 (applied 23.450), hold wns_ps 34.931 (applied 34.931), 4143 figures, largest difference 0.001 ps
  handoff PASS: acu func FF setup wns_ps 236.537 (applied 236.537), hold wns_ps 10.618 (applied 10.618), 4143 figures, largest difference 0.001 ps
  handoff PASS: acu shift SS setup wns_ps 412.965 (applied 412.965), hold wns_ps 34.931 (applied 34.931), 4143 figures, largest difference 0.000 ps
  handoff PASS: acu shift FF setup wns_ps 591.048 (applied 591.048), hold wns_ps 10.618 (applied 10.618), 4143 figures, largest difference 0.001 ps

Its scan description, ``acu_scan.txt``, gives chain 24 at 2,098 flops with
its output true and chain 25 at 2,095 with its output inverted, as the
shift simulation found them.

The clean run (run 42)
======================

``make -k -j4 THREADS=8 signoff`` began twice before this run, each in a
fresh clone with an empty build folder, and each was stopped within half an
hour, in the slice's placement, because the commit was superseded: at
d4a02ac, whose ``signoff/pending`` still held the change's two rows (a row
under which nothing fails fails sign-off), and at c77a173, whose stage
would have freed neighbours and set obstructions as run 41 did.

Run 42 is the same command in a fresh clone of 5f271dd with an empty
build folder, started at 00:51:51 UTC with the locked limits beside the
clone. At 01:31 the machine ran out of memory while the slice's detailed
route (14.6 GB), a sign-off run of run 43 and run 43's hand-off ran side by
side, and it killed the route::

  Out of memory: Killed process 7805 (openroad.bin) total-vm:15076148kB, anon-rss:14630296kB

``make -k`` went on with what did not need the slice's route and ended at
01:31:46. The sign-off run of run 43 was stopped, and the same make was run
again in the same clone and folder at 01:38:33, where the content stamps
redo the slice's detailed route and every stage after it. Under ``make
signoff`` the slice's sign-off now waits for the last layout (5f271dd), so
that no sign-off runs beside the top's route and ECO stages.

The slice's release run
=======================

``signoff run signoff/acu_slice.toml --release`` at c27ebf1, in a fresh
clone whose build folder is run 38's, where the slice's netlist, DEF and
GDS equal ``runs/run35.sha256`` (``scripts/checksums check --level
acu_slice``: 3 of 3 same), from 01:39 to 02:10 UTC beside the clean run's
slice route::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  ir           2 of 2 items passed, 1809 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS acu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice is release 1.1's in release 1.2. This run was made on a rebuilt
copy of it rather than on the clean run's, whose slice was not yet built.
The clean run's slice, once built (03:15 UTC), matched the same record::

  acu_slice/6_final.v: same
  acu_slice/6_final.def: same
  acu_slice/6_final.odb: not compared, the layout is compared through its DEF
  acu_slice/6_final.gds: same
  checksums PASS: 3 of 3 same; databases not compared: 1

Sign-off's routing check of run 43
==================================

``signoff run signoff/acu_drain.toml --only routing`` with its own output
folder, on run 43's changed top in the same clone (02:25 to 02:40 UTC,
beside the clean run's slice ECO rounds)::

  PASS  routing      5 of 5 items passed, 917 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  SIGNOFF PARTIAL acu_drain (not signed off): 1 passed; not run: lock, design, ...

Run 39's change failed this check with 21 corner-spacing markers; run
43's passes it. A partial run signs nothing off: the full sign-off of the
change is the clean run's.

Then ``--only drc`` on the same layout (02:50 to 03:33 UTC)::

  PASS  drc          3 of 3 items passed, 2578 s
          note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
          note: the deck ran on 463 of the die's 2312 windows; --seed draws others
          note: 191236 markers lie in 15 rules that stock blocks break too, and are not judged

Run 39's DRC, on the same windows, had found the 21 markers there (M2.S.6
and M3.S.6); run 43's has none.

Flat timing of run 43's changed top (``scripts/flat_timing.tcl`` through
make, beside the clean run's top placement; 4.7 GB each)::

  flat_timing PASS: acu func SS setup wns_ps 2.5 tns_ps 0.0, hold wns_ps 22.6 tns_ps 0.0 (8 copies of acu_slice)
  flat_timing PASS: acu func FF setup wns_ps 178.6 tns_ps 0.0, hold wns_ps 10.6 tns_ps 0.0 (8 copies of acu_slice)

As in run 39: +2.5 ps of setup at SS on the memory inputs, +10.6 ps of hold
at FF. The other project scripts were not run on run 43; the clean run runs
them all.

By 03:50 UTC run 42 had built the slice (equal to ``runs/run35.sha256``,
above) and the top through its clock tree. The top's placed and clock tree
databases equal run 38's byte for byte (sha256 d3cf3414... and
868796a7..., the latter also run 35's). The top's global route
database differs from run 38's in object ids, as run 38's did from run 35's
(82,343,298 against 82,343,274 bytes). At 04:26 UTC the run was in the
top's detailed route, at its first optimization iteration, when the
session stopped and ended it. The machine was replaced before the next
session, and the clone and its build folder were lost with it, so run 42
never ended. Release 1.2 now also carries the response credit mend, and its
layouts were built again from the committed files (record *Response link
credit*).
