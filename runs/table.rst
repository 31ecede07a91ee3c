==========
Run table
==========

Every run that decided something is listed here, newest last. Timing is the
flow's own report at SS with 5% derates and the locked uncertainties, on
placement parasitics with ideal clocks, unless the stage says otherwise. From
the clock tree on, clocks are propagated and hold is read at FF. DRC is the
router's own count, and sign-off's where the line says so.

.. list-table::
   :header-rows: 1
   :widths: 5 9 12 11 11 9 9 10 24

   * - run
     - level
     - stage reached
     - WNS func (ps)
     - TNS func (ns)
     - WNS shift (ps)
     - hold
     - overflow, DRC
     - cells (placed), note
   * - 1
     - slice
     - global placement
     - -494.8
     - -342.7
     - -8018.2
     - not timed
     - not routed
     - 32,709 synthesized; first RTL and constraints (record *First synthesis and slice outline*)
   * - 2
     - slice
     - global placement
     - -160.5
     - -4.4
     - 0.0
     - not timed
     - not routed
     - 32,933; loops shortened in RTL, shift constraints fixed (record *Slice placed timing*)
   * - 3
     - slice
     - global placement
     - -184.9
     - -0.29
     - 0.0
     - not timed
     - not routed
     - 36,093; adders mapped for delay, combine loop met (record *Slice placed timing*)
   * - 4
     - slice
     - clock tree (trial)
     - not timed
     - not timed
     - not timed
     - not timed
     - not routed
     - insertion 350 to 421 ps (record *Slice trial clock tree*)
   * - 5
     - top
     - global placement
     - -307.5
     - -34.9
     - 0.0
     - not timed
     - not routed
     - 28,190 with 17,678 taps; response collector path (record *Top placed timing*)
   * - 6
     - top
     - global placement
     - -798.9
     - -650.9
     - 0.0
     - not timed
     - not routed
     - collector output register with the FIFO's full flag, worse (record *Top placed timing*)
   * - 7
     - top
     - global placement
     - -82.9
     - -0.72
     - 0.0
     - not timed
     - not routed
     - 27,243 with 17,678 taps; collector with a registered room flag (record *Top placed timing*)
   * - 8
     - slice
     - global placement
     - +7.2 (met)
     - 0.0
     - 0.0
     - not timed
     - not routed
     - 36,052; timeout pick in groups of 16 (record *Slice placed timing*)
   * - 9
     - slice
     - clock tree (trial)
     - not timed
     - not timed
     - not timed
     - not timed
     - not routed
     - insertion 343 to 417 ps on run 8 (record *Slice trial clock tree*)
   * - 10
     - slice
     - clock tree
     - not timed
     - not timed
     - not timed
     - not timed
     - not routed
     - insertion 338 to 431 ps, LVT, gate at its sinks' centre (record *Slice first full layout*)
   * - 11
     - slice
     - clock tree
     - +0.4
     - 0.0
     - not timed
     - +10.0
     - not routed
     - insertion 289 to 362 ps, SLVT, clusters of 40 in 60 um
   * - 12
     - slice
     - GDS, sign-off
     - +12.1 (extracted)
     - 0.0
     - not timed
     - -5.6 (TNS -0.11 ns)
     - no overflow; 0 router violations
     - signoff FAIL: clock port open, IR 3.2%, clock slew 115 to 165 ps (record *Slice first full layout*)
   * - 13
     - top
     - global placement
     - -28.6
     - -0.20
     - not timed
     - not timed
     - not routed
     - response collector held beside its FIFO (record *Top first full layout*)
   * - 14
     - top
     - clock tree
     - -172.5
     - -42.5
     - not timed
     - +10.0
     - not routed
     - hand-built spine to the slices, registers balanced at 700 ps, slice views from the slice's tree
   * - 15
     - slice
     - GDS, sign-off
     - -3.1 (signoff)
     - -0.005
     - not timed
     - +10.1 (signoff)
     - 0 router violations
     - signoff FAIL on slack, clock slew, electrical slew only; IR 0.93% (record *Slice first full layout*)
   * - 16
     - top
     - global route (repair not finished)
     - -582.6
     - -399.2
     - not timed
     - repair not finished
     - no overflow, 11.8% of resources
     - worst at scan_out[22] from slice 7's chain (record *Top first full layout*)
   * - 17
     - top
     - clock tree
     - -173.2
     - -42.9
     - not timed
     - +10.0
     - not routed
     - as run 14 with a strong buffer at the register tree's root
   * - 18
     - top
     - detailed route (stopped)
     - -165.2 (global route)
     - -5.23
     - not timed
     - +5.3 (global route)
     - no overflow, 42 s of global routing
     - links anchored in the margins (commit f3a0e13), slice views of run 15 (record *Top links along the margins*)
   * - 18s
     - slice
     - GDS, sign-off (trial)
     - -77.0 (signoff)
     - -2.36
     - not timed
     - -2.0 (flow, FF)
     - 17 slew pins, clock slew 88.6 ps
     - leaf buffers at their sinks and load splitting in the ECO, not adopted (record *Slice leaf and slew trial*)
   * - 19
     - top
     - GDS, sign-off
     - -84.9 (signoff)
     - -3.67
     - not timed
     - +10.0 (signoff)
     - 0 router violations, DRC passes
     - event pulses registered (9dc1b53); 157 loops in the netlist from anchor nets named after ports
   * - 20
     - top
     - GDS, sign-off
     - -83.7 (signoff)
     - -3.66
     - not timed
     - +5.8 (signoff)
     - 0 router violations, sign-off DRC passes
     - anchors keep the top's nets (9c4d0fa), one ECO round (d0eb0d0), slice views of run 15 (record *Top links along the margins*)
   * - 21
     - top
     - GDS, sign-off
     - -83.7 (signoff)
     - -4.18
     - +347.2 (signoff)
     - +5.8 (signoff)
     - 0 router violations, sign-off DRC passes
     - anchor nets named apart (53749a9), slice views of run 15: netlist checks pass; response link -56.7 ps, VSS drop 4.7% (record *Slice fence and memory-port budget*)
   * - 22
     - slice
     - GDS, sign-off
     - +19.6 (signoff)
     - 0
     - +701.4 (signoff)
     - +10.0 (signoff)
     - 0 router violations, sign-off DRC passes
     - fence membership for new buffers, memory ports from the pin, ECO load split (5e76808 to 39f9d83): SIGNOFF PASS (record *Slice fence and memory-port budget*)
   * - 23
     - top
     - detailed route (stopped)
     - +4.6 (global route)
     - 0
     - not timed
     - +10.0 (global route)
     - no overflow
     - slice views of run 22, SRAM leaves; the router was killed for memory while two sign-off runs ran beside it
   * - 24
     - top
     - GDS, sign-off
     - -112.9 (signoff)
     - -9.04
     - +372.3 (signoff)
     - -1.6 (signoff)
     - 0 router violations, sign-off DRC passes
     - slices' grid halo 1.9 um (847aec8), slice views of run 22: SIGNOFF OPEN on slack, electrical and the throughput goal; IR 0.91% (record *Slice fence and memory-port budget*)
   * - 25
     - top
     - GDS, sign-off
     - +7.3 (signoff)
     - 0.0
     - +341.4 (signoff)
     - +6.7 (signoff)
     - 0 router violations; sign-off DRC 136 markers (M6.W.3, M7.W.3), 1 M6 spacing
     - spine on double-width M6 and M7 every 200 um, chain set again in the ECO, resistance-aware global route, M2 held back in the margins (8856c3f): SIGNOFF FAIL on DRC and routing, electrical open (2 pins), flat timing passes (record *Top clock spine and link layers*)
   * - 25b
     - top
     - GDS, sign-off of slack and electrical only
     - +7.3 (signoff)
     - 0.0
     - not read
     - +5.9 (flow)
     - 0 router violations
     - ECO of run 25 again with weak drivers sized and the chain swapped to SLVT inside the ECO: slack and electrical pass; flat skew 100.4 ps at FF
   * - 26
     - top
     - GDS, sign-off
     - +5.2 (signoff)
     - 0.0
     - +353.7 (signoff)
     - +10.0 (signoff)
     - 0 router violations, sign-off DRC and routing pass
     - double spacing only on the non-leaf clock nets, SLVT delay chain, weak drivers of split nets sized (5c4e807): SIGNOFF OPEN on the throughput goal alone; flat timing passes; insertion 614.3 ps (record *Top clock spine and link layers*)
   * - 27
     - slice
     - GDS, partial sign-off
     - +20.7 (signoff)
     - 0.0
     - +712.0 (signoff)
     - +1.0 (signoff)
     - 0 router violations; DRC not run
     - input queue change at 5c5dbaf, slice CORE_CLK tree built from its sinks (9fb5cdb): view insertion 186 to 223 ps at SS against 211 to 304; IR 0.97% VDD (record *Slice CORE_CLK tree from its sinks*)
   * - 27
     - top
     - detailed route (ECO stopped, out of memory)
     - +7.0 (global route)
     - 0.0
     - not read
     - +7.6 (global route)
     - not read
     - on run 27's slice views: flat CORE_CLK 457.3 to 523.2 ps at SS, skew 66.0 ps at SS and 100.1 ps at FF, the top's registers 70 ps early at FF (``scripts/clock_tree.tcl`` on the routed database and the first ECO round's extraction)
   * - 28
     - slice
     - GDS, sign-off of layout, timing and decks
     - +16.3 (signoff)
     - 0.0
     - +601.0 (signoff)
     - +8.0 (signoff)
     - 0 router violations, sign-off DRC passes
     - RTL at bb3bd44, M5 straps at 2.7 um (8933c61): IR 0.85% VDD, 0.92% VSS; view insertion 173 to 228 ps at SS; port skew 16.6 ps; clock slew 32.0 ps at TT

   * - 29
     - slice
     - stopped in global route
     - not read
     - not read
     - not read
     - not read
     - not read
     - RTL at 964fed8 with the ECO-stage branch balance of a5c69e2; stopped when its machine was restarted, and taken up by run 30
   * - 30
     - slice
     - GDS, whole sign-off
     - +17.5 (signoff)
     - 0.0
     - +687.6 (signoff)
     - +3.3 (signoff, ``scan_in[0]`` port path)
     - 0 router violations, sign-off DRC passes
     - clean ``make signoff`` from a fresh clone of b6a5a58, RTL at 964fed8: SIGNOFF PASS; global route +0.1 ps, after routing +13.0, after the ECO +17.5; view insertion 213 ps mean at SS; IR 0.92%; 42,117 cells (record *Clean sign-off run*)
   * - 30
     - top
     - GDS, sign-off stopped in DRC
     - +4.9 (flow, final)
     - 0.0
     - +362.3 (hand-off read-back)
     - +9.3 (flow, final)
     - 0 router violations; sign-off electrical fails on 2 slew pins
     - one ECO round: a split buffer legalized 259 um from its driver left 0.39 ns of slew at its input; flat CORE_CLK 490.4 to 549.6 ps at SS, skew 59.2 ps at SS and 74.6 ps at FF; flat timing passes (record *Clean sign-off run*)
   * - 31
     - top
     - GDS, whole sign-off
     - +11.4 (signoff)
     - 0.0
     - +362.3 (signoff)
     - +10.0 (signoff)
     - 0 router violations, sign-off DRC passes
     - run 30's build folder at 941056e, top redone from its ECO stage with a second round: SIGNOFF PASS at both levels, every own script passes; flat CORE_CLK 491.5 to 565.7 ps at SS, skew 74.2 ps at SS and 65.7 ps at FF; IR 0.91%; 31,832 cells (record *Clean sign-off run*)
   * - 32
     - slice
     - GDS, whole sign-off, release
     - +17.5 (signoff)
     - 0.0
     - +687.6 (signoff)
     - +3.3 (signoff, ``scan_in[0]`` port path)
     - 0 router violations, sign-off DRC passes
     - clean ``make signoff`` from a fresh clone of 93a1cfb with the locked limits compared: SIGNOFF PASS; netlist and DEF the same as run 30's, byte for byte; ``signoff run --release`` SIGNOFF PASS (record *Clean sign-off run*)
   * - 32
     - top
     - GDS, whole sign-off
     - +11.4 (signoff)
     - 0.0
     - +362.3 (signoff)
     - +10.0 (signoff)
     - 0 router violations, sign-off DRC passes
     - same run; the second ECO round was killed for lack of memory and ``make`` started again in the same folder, redoing the top from its ECO stage: SIGNOFF PASS, every own script and read-back passes; netlist and DEF the same as run 31's, byte for byte (record *Clean sign-off run*)
   * - 33
     - slice
     - hand-off views, release
     - +17.5 (signoff)
     - 0.0
     - +687.6 (signoff)
     - +3.3 (signoff, ``scan_in[0]`` port path)
     - sign-off DRC passes
     - run 32's layout at fd4839f: ``make handoff`` with the clock gate's mended Liberty, whose ``shift`` SDC now reads sign-off's slack at SS, TT and FF (was +873.4 ps setup and -0.091 ps hold at FF); ``signoff run --release`` with the locked limits compared: SIGNOFF PASS, mutants 28 of 30 and 20 of 20 by the main testbench (record *Clean sign-off run*)
   * - 33
     - top
     - hand-off views, release
     - +11.4 (signoff)
     - 0.0
     - +362.3 (signoff)
     - +10.0 (signoff)
     - sign-off DRC passes
     - run 32's layout at fd4839f: ``make handoff`` with every read-back passing and the same figures as run 32; ``signoff run --release`` with the locked limits compared: SIGNOFF FAIL on levels and record (power 44.36 mW against 407.14) while the slice's report was not under ``build/signoff``, then SIGNOFF PASS with it there, mutants 29 of 30 and 20 of 20 by the main testbench (record *Clean sign-off run*)
   * - 34
     - slice
     - global route
     - +2.3 (global route)
     - 0.0
     - not timed
     - +10.7 (global route)
     - 1,435 overflows, 415,915 um
     - spares set ahead of legalization: legalized HPWL +22% (+7% without spares), the memory-side fence's cells moved by up to 27 um; stopped (record *Spare cells and sign-off margins*)
   * - 34
     - slice
     - GDS, whole sign-off
     - +29.3 (signoff)
     - 0.0
     - +641.6 (signoff)
     - +11.9 (signoff, ``in_data[138]`` port path)
     - no overflow; 0 router violations
     - spares in the free sites after legalization, 952 cells, 2.07% of the design's cell area; worst slew 0.2807 ns at SS; the first ECO round stopped on DRT-1231 and was run again with the net freed; sign-off passed 26 checks, DRC among them, and failed its grid and IR checks on the spare gates' 1,680 supply pins (record *Spare cells and sign-off margins*)
   * - 34
     - slice
     - trial metal-only change
     - +29.3
     - 0.0
     - +641.6
     - +12.0
     - 0 router violations
     - a spare inverter pair in front of one load of ``_00163_``: 4 nets rerouted, 0 untouched nets, every other net unchanged; sign-off's frozen check passed with V3 to M6 kept (record *Spare cells and sign-off margins*)
   * - 35
     - slice
     - GDS, whole sign-off, release
     - +29.3 (signoff)
     - 0.0
     - +641.6 (signoff)
     - +11.9 (signoff, ``in_data[138]`` port path)
     - no overflow; 0 router violations; sign-off DRC passes
     - clean ``make -k -j4 THREADS=8 signoff`` of 1f40a78 in a fresh clone with an empty build folder, locked limits compared: SIGNOFF PASS; 42,572 cells and 952 spares; worst slew 0.2807 ns at SS; IR 0.92%; the first ECO round stopped on DRT-1231 and routed again with the net freed; ``signoff run --release`` SIGNOFF PASS, mutants 28 of 30 and 20 of 20 (record *Release 1.1*)
   * - 35
     - slice
     - trial metal-only change
     - +29.3
     - 0.0
     - +641.6
     - +12.0
     - 0 router violations
     - on a copy of run 35's final slice: a spare inverter pair in front of one load of ``_00163_``, 4 nets rerouted, 0 untouched nets; sign-off's frozen check passed with V3 to M6 kept (record *Release 1.1*)
   * - 35
     - top
     - SIGNOFF PASS (29 passed)
     - +23.5 (sign-off, func SS)
     - 0.0
     - +412.9 (sign-off, shift SS)
     - +10.6 (sign-off, FF)
     - no overflow; 0 router violations
     - 690 spares in 42 clusters, 1.97% of the design's cell area; ECO rounds split 207 and 12 nets at 290 ps; worst slew 0.3131 ns at SS (aim 0.29 missed); flat CORE_CLK 491.6 to 575.6 ps and skew 83.9 ps at SS (aims 570 and 80 missed, set by three top SRAMs); flat func setup +2.5 ps on the memory response input; the sign-off was resumed in the same build folder after a stop (record *Release 1.1*)
   * - 36
     - slice
     - GDS
     - +29.3
     - 0.0
     - not timed
     - +12.0
     - no overflow; 0 router violations
     - rebuild of release 1.1's slice from 1f40a78 in an empty folder; its netlist, DEF, database and GDS match ``runs/run35.sha256`` byte for byte (record *Release 1.1*)
   * - 37
     - top
     - clock tree
     - not timed
     - not timed
     - not timed
     - not timed
     - not routed
     - rebuild of release 1.1's top from 8535e81 on run 36's slice: placed database differs from run 35's in four cells' orientation (mirroring step); its clock tree database equals run 35's; stopped in global route (record *Release 1.2*)
   * - 38
     - top
     - GDS; sign-off 28 passed, ``levels`` failed
     - +23.5 (sign-off, func SS)
     - 0.0
     - +412.9 (sign-off, shift SS)
     - +10.6 (sign-off, FF)
     - no overflow; 0 router violations
     - rebuild with the top's mirroring step skipped, from 00238f3: netlist, DEF and GDS equal ``runs/run35.sha256``, the database differs in 370 bytes of id order; ``levels`` failed for want of the slice's report in the folder; the slice's sign-off there: SIGNOFF PASS, 28 passed (record *Release 1.2*)
   * - 39
     - top
     - metal-only change
     - +23.5 (stage, func SS)
     - 0.0
     - +413.0 (stage, shift SS)
     - +10.6 (stage, FF)
     - 0 router violations
     - release 1.2's change on run 38's top: 43 spares in 16 clusters, 101 nets rerouted, 0 untouched; V4 to M7 kept; equiv, rtl and frozen passed (record *Release 1.2*)
   * - 38
     - top
     - sign-off again: SIGNOFF PASS, 29 passed
     - +23.5 (sign-off, func SS)
     - 0.0
     - +412.9 (sign-off, shift SS)
     - +10.6 (sign-off, FF)
     - sign-off routing and DRC pass
     - run 38's top signed off again with the slice's report in its folder; its 15 recorded figures equal release 1.1's (record *Release 1.2*)
   * - 39
     - top
     - sign-off: SIGNOFF FAIL, 28 passed
     - +23.45 (sign-off)
     - 0.0
     - not quoted
     - +10.62 (sign-off)
     - 21 corner-spacing markers (routing and DRC)
     - each marker between a rerouted net and a held one, at a patch of the change's router (record *Release 1.2*)
   * - 40
     - top
     - metal-only change, second round
     - not timed
     - not timed
     - not timed
     - not timed
     - round 1: 21 markers by the stage's check; round 2: 2 shorts left by the router
     - the 21 markers made obstructions; the router stuck from its 41st iteration; stopped (record *Release 1.2*)
   * - 41
     - top
     - metal-only change, second round
     - not timed
     - not timed
     - not timed
     - not timed
     - round 2: 3 router violations
     - 14 held neighbours freed (115 nets routed), 7 obstructions; stuck; stopped (record *Release 1.2*)
   * - 42
     - both
     - the top's detailed route; never ended
     - not timed
     - not timed
     - not timed
     - not timed
     - not read
     - ``make -k -j4 THREADS=8 signoff`` in a fresh clone of 5f271dd, empty build folder, from 00:51 UTC; the slice's detailed route killed for memory at 01:31 and the make run again at 01:38; its slice matched ``runs/run35.sha256`` and its top's placed and clock tree databases matched run 38's; stopped in the top's detailed route with the session, and its build folder was lost with the machine (record *Release 1.2*)
   * - 43
     - top
     - metal-only change
     - +23.5 (stage, func SS)
     - 0.0
     - +413.0 (stage, shift SS)
     - +10.6 (stage, FF)
     - 0 router violations; 0 markers on rerouted nets after 21 patches lengthened
     - 5f271dd's stage on run 38's top: one round; netlist equal to run 39's; 101 nets rerouted, no other net changed; V4 to M7 kept; hand-off read back (record *Release 1.2*)
   * - 44
     - slice
     - GDS, views and sign-off
     - +29.2 (before the second ECO round)
     - 0.0
     - not read
     - +7.4 (before the second ECO round)
     - sign-off's routing and DRC pass
     - 4016a79 in a new build folder after the machine was replaced; netlist, DEF and GDS equal ``runs/run35.sha256``; ``signoff run signoff/acu_slice.toml --record``: SIGNOFF PASS, 28 passed, figures as recorded (record *Response link credit*)
   * - 45
     - top
     - detailed route; stopped
     - not timed
     - not timed
     - not timed
     - not timed
     - router violations 9,657, 1,279, 901 and 0 after its first pass and three iterations; stopped before its ECO rounds
     - 4aaa0aa on run 44's slice; placed and clock tree databases equal run 38's; the base for the change with the response credit mend (record *Response link credit*)
   * - 46
     - slice
     - GDS, views and sign-off
     - +29.2 (before the second ECO round)
     - 0.0
     - not read
     - +7.4 (before the second ECO round)
     - sign-off's routing and DRC pass
     - 8a3bfd2's flow in a new build folder after the machine was replaced again, 03:12 to 04:41 UTC; netlist, DEF and GDS equal ``runs/run35.sha256``; ``signoff run signoff/acu_slice.toml --record`` (04:53 to 05:12): SIGNOFF PASS, 28 passed, figures as recorded (record *Response link credit*)
   * - 46
     - top
     - GDS
     - +23.5 (before the second ECO round)
     - 0.0
     - not read
     - +11.3 (before the second ECO round)
     - router violations 0 after three iterations, as in run 45
     - on run 46's slice, 04:41 to 07:04 UTC; placed and clock tree databases equal run 38's, and netlist, DEF and GDS equal ``runs/run35.sha256`` (3 of 3 same); the base for the change with the response credit mend (record *Response link credit*)
   * - 47
     - top change
     - route, first round; failed
     - not timed
     - not timed
     - not timed
     - not timed
     - router violations 939 down to 2 shorts between new and held nets (M2, M3), which stayed
     - ``make top-metal-change`` with the change file of 8f2a9ea (drain and response credit, 99 spares, 215 nets) on run 46's top; the stage failed on the 2 shorts (record *Response link credit*)
   * - 48
     - top change
     - route, second round's check; failed
     - not timed
     - not timed
     - not timed
     - not timed
     - router 817 down to 1 short in round 1 (M2-M4), 0 in round 2; the check stopped on one-net markers of a tie-low net
     - ``make top-metal-change`` at 8ed37a6: the change file's new wiring on M2 to M4 and the router's short freeing its held net (record *Response link credit*)
   * - 49
     - top change
     - route, four rounds; failed
     - not timed
     - not timed
     - not timed
     - not timed
     - markers between rerouted and held nets after lengthening: 10, 4, 1 in rounds 2 to 4
     - ``make top-metal-change`` at d973d75; 11 held nets freed, 5 obstructions; its state after round 4 is ``eco/acu_drain.route`` (record *Response link credit*)
   * - 50
     - top change
     - final database, GDS, timing
     - -44.9 (TNS -1.771; +23.5 in the base)
     - -1.771
     - +413.0
     - +10.6
     - router 0 and check 0 on rerouted nets after two rounds from ``eco/acu_drain.route``; V4 to M7 kept
     - ``make top-metal-change`` at af120ff; 230 nets rerouted; setup missed at SS through three tapped nets rerouted 15 to 40 um to their spares (record *Response link credit*)
   * - 51
     - top change
     - final database, GDS, timing
     - -4.2 (TNS -0.004; +23.5 in the base)
     - -0.004
     - +413.0
     - +10.6
     - router 0 and check 0 on rerouted nets after four rounds from no state; V4 to M7 kept
     - ``make top-metal-change`` at da3bbda, change file mapped with the base's tap slack; 224 nets rerouted; setup missed at SS by 4.2 ps at the loads of ``_11637_`` (record *Response link credit*)
   * - 52
     - top change
     - final database, GDS, timing
     - +15.3 (+23.5 in the base)
     - 0.0
     - +413.0
     - +10.6
     - router 0 and check 0 on rerouted nets after five rounds from ``eco/acu_drain.route``; V4 to M7 kept
     - ``make top-metal-change`` at 7595725, link 4's ``head_take`` on one AND2 and no strong spare behind a critical tap; 230 nets rerouted; ``signoff run signoff/acu_drain.toml --record``: SIGNOFF PASS, 30 checks passed (record *Response link credit*)
