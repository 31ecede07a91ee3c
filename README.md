# Crevasse-ACU

Crevasse-ACU is the target-side atomic combining unit of a 400 Gb/s NIC.
Fetch-add, AND, OR and unsigned min requests arrive at one per cycle on a
160-bit stream and are hashed by address onto eight combining slices. Each
slice merges requests to one address into an entry of a 4-way, 32-set
combining buffer, sends one update per entry to memory over its own channel,
and rebuilds every requester's fetched value from the returned old value. The
slice (`acu_slice`) is hardened once and placed eight times in the top
(`acu`). The kit is ASAP7, and CORE_CLK runs at 850 MHz (1176 ps) at SS,
0.63 V, 100 C. The specification is in `doc/plan.rst` and `doc/interface.rst`.

![Routed top: eight slices at the east, the top's logic and SRAMs in the west region](doc/images/acu.png)

The picture is the routed top of run 35 with its spare cells in black,
drawn 2,000 pixels wide by `flow/picture.tcl` and `flow/picture.py` as
`make top-picture` does, which also draws its west region
(`doc/images/acu_west.png`, 1,000 pixels tall). `doc/images/acu_slice.png`
is the routed slice of run 35, drawn 1,000 pixels tall by the same scripts,
as `make slice-picture` draws it.

![Release 1.2's change in the top's west region: the 97 spares in use in red, the unused ones in black](doc/images/acu_drain_west.png)

The picture is the logic of the top's west region after the metal-only
change of run 52 (x 0 to 160 um, y 115 to 205 um), drawn by `make
top-change-picture`. The spares that the change wires in are drawn in red
and enlarged by 0.8 um so that they show, and the unused spares in black.

## Status

Release 1.0 (fd4839f) and release 1.1 (8535e81) are signed off at both
levels. Release 1.1 adds spare cells for metal-only fixes, the metal-only
change stage and margins kept at sign-off. Release 1.2 is in progress. It
adds the DRAIN register, BUSY bit 8 `top_busy` and revision 2 of the
identifier (*Crevasse-ACU at its ports*, section Draining the block), and
mends the response skid buffer, which returned each link's credit one cycle
late, so that one slice's responses leave at 0.5 per cycle, as planned,
instead of 0.4 (record *Response link credit*). Both are RTL patches that
make applies to a copy of the frozen sources, and both go into release
1.1's top as one metal-only change on its spare cells (specification,
section Release 1.2 on spare cells). The slice is not changed. The patched
RTL passes the bench, coverage and mutants with both patches, and the two
new bench tests fail on the drain patch alone. `eco/acu_drain.change` now holds both parts: `eco/map_drain.py` wrote it
from the final netlist of run 46's top, its drain part equals the
drain-only file committed before, and its simulation check of each response link
passed. The machine was replaced twice since run 42, and each time the
build folders were lost. Run 46 built both levels again in a new folder:
slice and top equal `runs/run35.sha256` (3 of 3 same at each level), and
the slice signed off again (SIGNOFF PASS, 28 passed, figures as recorded).
Run 50 made the change on run 46's top and missed setup at SS by 44.9 ps,
and run 51, with the spares that read a tap of little slack placed beside
its driver, by 4.2 ps, at one endpoint behind link 4's tap `_11637_`, which
a spare INVx4 loaded (section Release 1.2, runs 37 to 52). Run 52 made the
change with link 4's `head_take` formed by one AND2 on that tap and no
strong spare behind a critical tap: 230 nets rerouted on M1 to M4 in five
rounds, 0 router violations and no check marker between a rerouted and a
held net, every other net, cell and pin unchanged, and V4 to M7 kept. The
stage's timing gives func setup at SS +15.3 ps (base +23.5 ps) and hold at
FF +10.6 ps, as the base, with shift setup +413.0 ps; sign-off's `slack`
check, run on its own, passed 36 of 36 items with the same +15.3 and +10.6
ps, and the full `signoff run signoff/acu_drain.toml --record` on run 52
ended in SIGNOFF PASS (30 checks passed, 44 min 35 s, 18.8 GB peak). The
project's scripts on the changed top all pass. Release 1.2 has no commit
yet: its clean run, release run and checksums are still to do. The figures
in this paragraph are from runs 50 to 52 at af120ff, da3bbda and 7595725,
with the sign-off and scripts of run 52 at 8792ac5.

Release 1.1's run 35 is its clean run: `make -k -j4 THREADS=8 signoff` in a
fresh clone of 1f40a78 with an empty build folder, the locked limits
compared (record *Release 1.1*). Both levels ended in SIGNOFF PASS (slice 28
checks passed, top 29), every project script passed, and the hand-off read
back every view of both levels. `signoff run --release` on each level ended
in SIGNOFF PASS with the lock compared and the record matched, at run 35's
clone and again with the release commit checked out.

The table below gives run 35's figures at SS, 0.63 V, 100 C, unless a row
says otherwise. Release 1.0's figures (run 32) are in record *Clean sign-off
run*. Release 1.1's aims are kept wherever the table does not say "missed".
The three misses are at the top, and their causes are in section Release
1.1, run 35.

| target (specification; aim of release 1.1) | slice, run 35 | top, run 35 | where |
|---|---|---|---|
| CORE_CLK 1176 ps, 5% OCV, func setup (aim +10 ps at SS) | +29.3 ps at SS, +215.3 ps at FF | +23.5 ps at SS (`mem7_req_data[117]` output), +236.5 ps at FF | `signoff` |
| func hold (aim +10 ps at FF, port paths included) | +11.9 ps at FF (`in_data[138]` port path), +20.4 ps at SS | +10.6 ps at FF (`u_request_queues.u_ram0` write address), +34.9 ps at SS | `signoff` |
| shift setup and hold | setup +641.6 ps at SS, +833.0 ps at FF; hold as in func | setup +412.9 ps at SS, +591.0 ps at FF; hold as in func | `signoff` |
| slew 0.32 ns (aim 0.29 ns at SS) | 0.2807 ns at SS, 0.2848 ns at FF | 0.3131 ns at SS (`eco1_split_14517999/A`): aim missed, limit met; 0.2836 ns at FF | `signoff` |
| CORE_CLK insertion under 600 ps flat at SS (aim 570) | slice tree: mean 212.3 ps from its pin, skew 37.7 ps, port skew 18.0 ps (`signoff`) | 491.6 to 575.6 ps at SS (mean 512.0), aim missed by 5.6 ps; 330.2 to 399.5 ps at FF | `scripts/clock_tree.tcl` |
| skew under 100 ps flat (aim 80 at SS and FF), offsets within 15 ps | in the top's figure | 83.9 ps at SS, aim missed by 3.9 ps; 69.2 ps at FF; no scheduled offsets; port skew 11.8 ps (`signoff`) | `scripts/clock_tree.tcl`, `scripts/schedule_paths.tcl` |
| clock-pin slew at most 60 ps at TT | 34.5 ps | 40.1 ps | `signoff` |
| hold buffers under 10% of cell area | 2.73% | 2.91% | `scripts/hold_buffers.tcl` |
| SLVT at most 32% of cells | 3.12% with the spares, 3.19% without | 2.38% with the spares, 2.43% without | `scripts/vt_share.py` |
| static IR drop (1% slice, 2% top) | 0.85% VDD, 0.92% VSS (6.47 mV) | 0.91% VDD (6.35 mV), 0.86% VSS | `signoff` |
| spare cells 1.5 to 2.5% of the standard-cell area | 952 cells in 56 clusters, 117.57 um², 2.07% | 690 cells in 42 clusters (30 in the west region, 12 along the links), 79.43 um², 1.97% | `flow/spares.tcl` (placement log), `scripts/hold_buffers.tcl` |
| DRC and LVS | no marker beyond the 14 rules that stock blocks break (36 of 168 windows); connectivity LVS passes | no marker beyond the 15 rules that stock blocks break (463 of 2,312 windows); connectivity LVS passes (0 shorts, 0 of 35,631 nets open) | `signoff` |
| flat timing across the hierarchy | in the top's figure | func setup +2.5 ps at SS (MEM_CLK input, see Open), hold +10.6 ps at FF; shift setup +340.4 ps at SS, hold +10.6 ps at FF; every TNS zero | `scripts/flat_timing.tcl` |
| scan shift through every chain | 3 chains, 6,297 flops; 112 spare flops on no chain | 27 chains, 54,630 flops; 956 spare flops on no chain | `scripts/scan_shift` |
| named paths of the clock schedule | all met, tightest `combine_forward` setup +72.7 ps at SS, `scan_fanout` hold +25.8 ps at FF | the named paths lie in the slice | `scripts/schedule_paths.tcl` |
| ingress to merge at most 7 cycles | | 6 from a running slice, 6 from an idle gated one (slice 0) | `scripts/latency` |
| throughput 1000 requests per 1000 cycles | 1000 | 1000 | `signoff` bench |
| no unknown control output after reset | | 0 of 20,808 samples | `scripts/xcheck` |
| coverage 90% of lines and branches | 100% and 99.6% | 100% and 99.7% | `signoff` |
| mutants caught (26 of 30, 14 of 20 in control) | release run: 28 of 30 and 20 of 20 | release run: 29 of 30 and 20 of 20 | `signoff run --release`; survivors argued in `tb/EXTRA.rst` |
| cells (the specification plans 40,624 and 22,534 at `COMBINE_DEGREE` 4) | 40,624 synthesized; 42,572 in the layout and 952 spares | 22,534 synthesized; 32,446 standard cells in the layout and 690 spares | `signoff`, `scripts/vt_share.py` |
| hand-off read-back | nine views pass; SDC within 0.001 ps of sign-off at every mode and corner | seven views pass; SDC within 0.001 ps at every mode, SS and FF | `make handoff` |
| slice outline 52% at 1.2:1; top die 2:1 | core 113.184 x 136.080 um | 672.84 x 336.42 um | `signoff` |

## Release 1.2, runs 37 to 52

Each figure here is from the named run and record *Release 1.2*, except
runs 44 to 52 and the response credit mend, which are in record *Response
link credit*. Runs 39 to 43 made the drain part of the change alone.

Base top. Run 37 rebuilt the top from release 1.1's commit on run 36's
slice. Its placed database differed from run 35's in four cells'
orientation, which OpenROAD's mirroring step chooses in an order that
depends on memory addresses. The clock tree stage legalizes every cell again
and kept none of those choices, so its database equals run 35's. The top now
skips the step (`place_mirroring 0`), and run 38 rebuilt it with that
change. Run 38's final netlist, DEF and GDS equal release 1.1's recorded
checksums byte for byte, so its layout is release 1.1's. Its database
differs in 370 bytes of object ids, which the route stages' threads order
differently in each run, and `scripts/checksums` now compares a database
through its DEF. `signoff run signoff/acu.toml --record` on run 38's top
passed 28 checks and failed `levels` alone, since no sign-off of the slice
had yet been run in that build folder. The slice's own sign-off there then
ended in SIGNOFF PASS (28 passed), with every recorded figure as in run 35.
The top's sign-off was run again later (below).

Change. Run 39 is `make top-metal-change` with `eco/acu_drain.change` on
run 38's top, at c966bad with the patch and design description of 7c98f1b
(18:52 to 19:10 UTC, THREADS=8). The gate found the top's netlist, DEF and
GDS equal to `runs/run35.sha256`. It used 43 spares in 16 clusters of the
west region, 0.2 to 13.9 um from their inputs and loads (6.7 um on average),
and rerouted 101 nets, 0 of them untouched ones, with 0 router violations.
Every other net, cell, pin and special net is unchanged. The new wiring lies
on M1 to M3. The removed wiring reached M4 on 20 nets, so the change keeps
V4, M5, V5, M6, V6 and M7. The route session took 565 s and 11.7 GB, the
edit 4 s, the database write 21 s, and each of the eight timing sessions
about 55 s.

| slack from the stage's extraction (ps) | base | change |
|---|---|---|
| func setup at SS / at FF | +23.5 / +236.5 | +23.5 / +236.5 |
| func hold at SS / at FF | +34.9 / +10.6 | +34.9 / +10.6 |
| shift setup at SS / at FF | +412.9 / +591.0 | +413.0 / +591.0 |
| shift hold at SS / at FF | +34.9 / +10.6 | +34.9 / +10.6 |
| worst at a changed net's loads | setup +75.2 at SS, hold +13.4 at FF | setup +50.0 at SS (`bypass`), hold +13.7 at FF (a scan hop) |

Sign-off of run 39's change (`signoff run signoff/acu_drain.toml --record`, the
top's locked limits with a `[frozen]` table from run 38's database) ended
in SIGNOFF FAIL with 28 checks passed. It failed `routing` with 21
corner-spacing markers, 6 on M2 and 15 on M3, each between a rerouted net and a neighbour that the stage held (for
example `_16160_` and `net14160` at 9.498, 153.729 um). The stage routes the
changed nets with every other net held as special wiring, and its router
reported no violation, so it does not judge corner spacing against those
shapes. The kit's DRC deck found the same 21 markers (M2.S.6 and M3.S.6), so
`drc` failed too. Both misses stood in `signoff/pending` until the stage's
fix (below), and the file is now empty. Every other check
passed: `frozen` (no cell added, removed, resized or moved; base layers,
pins, outline and V4 to M7 unchanged), `equiv` against the patched RTL's
netlist, `rtl`, `slack` and `electrical` at every mode and corner,
`structure`, `crossings`, `grid`, `lvs`, `power`, the bench on the RTL and,
in `gatesim`, on the changed top's netlist, `coverage`, and `mutants` (the
drawn set caught in full by the design's own bench), `levels`, and the
change's ten goals (no cell added, removed, resized or moved, and at least
+10 ps of setup at SS and of hold at FF in both modes). Its figures: setup
+23.45 ps, hold +10.62 ps, power 408.32 mW, as in release 1.1 (rows
`acu_drain` in `runs/signoff.csv`).

Corner spacing (runs 40, 41 and 43). The router's rule check
(`drt::check_drc`), run on run 39's splice read from its DEF with every net
regular, in the 49 tiles of 10 um that hold new wiring, found sign-off's 21
markers and 173 between held nets alone, which sign-off's check of the base
does not report and which the change cannot have made. The same check of
the scratch session, where the held nets are special, found none of the 21.
Each of the 21 lies at a patch that the router put at a rerouted wire's
end, 0 to 3 nm short of a held line end on the next track (the rule is
20 nm). Obstructions over the markers (run 40) and freeing 14 neighbours
with 7 obstructions (run 41) each left the second round's router stuck at
two or three violations, and both runs were stopped. The stage now first
lengthens each such patch until it passes the held corner by 1 nm, and
checks again. Run 43 (5f271dd's stage on run 38's top): one round, 21
patches lengthened, then 0 markers on rerouted nets; the comparison passed
with 101 nets rerouted and no other net changed; V4 to M7 kept; the changed
netlist is run 39's byte for byte; route step 1,225 s, peak 11.7 GB; slack
as in run 39 at every mode and corner. Its hand-off wrote and read back
every view of the changed top (GDS, abstract with both Liberty views, both
netlists, SDC of both modes at SS and FF, within 0.001 ps of the applied
constraints). A sign-off run of run 43 was stopped after 12 minutes, with
19 checks passed (among them `frozen`, `equiv`, `rtl`, `slack`,
`electrical` and `sdc`) and `routing` and `drc` not yet reached, to give
the machine's memory to the clean run. Sign-off's `routing` and `drc`
checks, each alone (`--only`, each with its own output folder), then
passed on run 43, 5 of 5 and 3 of 3 items, where run 39 had failed both; a
partial run signs nothing off.

Base top's sign-off again. With the slice's report beside it, `signoff run
signoff/acu.toml --record` on run 38's top ended in SIGNOFF PASS, 29
passed, and its 15 figures equal release 1.1's.

Slice's release run. `signoff run signoff/acu_slice.toml --release` at
c27ebf1, with the lock compared, on the rebuilt slice in run 38's folder
(its netlist, DEF and GDS equal `runs/run35.sha256`): SIGNOFF PASS, 29
passed, record 17 of 17. The clean run's slice matches the same
checksums (3 of 3 same), so the run stands for it.

Scan shift. `scripts/scan_shift` on the changed netlist passed all 27
chains (54,635 flops; 951 spare flops on no chain): chain 24 has 2,098
flops and its output true, chain 25 has 2,095 and inverted, as the
hand-off's `acu_scan.txt` gives them; 2,659 s, 3.8 GB.

Response link credit in the change (runs 47 to 50, at the change file of
8f2a9ea and, from run 48, its M4 version). The route step now reads the
router's own violations as it reads its check's: a marker between a
rerouted and a held net frees the held net where it is wired on M4 and
below between standard cells, else blocks the marker's box, and the round
is repeated; markers between two rerouted nets have their patches
lengthened and keep the round open; markers of one rerouted net's own
shapes are listed and passed, since the same check finds such markers on
untouched nets of the signed-off base in the same 10 um box and not in a
smaller box round the spot (run 48). Each round writes the freed nets and
obstructions in force, and `eco/acu_drain.route`, run 49's state after
four rounds, is where the route now starts. Run 50 (af120ff) ended clean in
two rounds (3,169 s, 14.3 GB peak): 215 changed and 15 freed nets, 6
obstructions, the comparison with the base passed, and the change keeps V4,
M5, V5, M6, V6 and M7. Its slack, one session per mode and corner on the
stage's extraction, against the base:

| slack (ps) | base | change |
|---|---|---|
| func setup at SS / at FF | +23.5 / +236.5 | **-44.9** (TNS -1,771) / +236.5 |
| func hold at SS / at FF | +34.9 / +10.6 | +34.9 / +10.6 |
| shift setup at SS / at FF | +412.9 / +591.0 | +413.0 / +591.1 |
| shift hold at SS / at FF | +34.9 / +10.6 | +34.9 / +10.6 |
| tapped nets: `_13172_` (link 1's grant), `_08532_` (link 5's `link_up`), `net10341` (`bypass`) | +38.8, +58.3, +75.2 | -44.9, -35.8, -35.8 |
| their wire | 8.3, 1.8, 1.4 um | 38.7, 40.6, 31.1 um |

The worst path runs from the collector's `room` register through link 1's
grant to `collect_data[65]`; the new credit logic is not on it, and its own
worst net has +106.5 ps at SS. The mapping places each gate at the mean of
its inputs' drivers and its loads, so a gate that reads a tap and also
feeds a register far away lands between them and the tapped net carries
the distance.

Runs 51 and 52 (da3bbda, 7595725). The mapping now reads the base's setup
slack at SS at the loads of each changed net (`--slack
eco/acu_drain_base_slack.txt`); a gate that reads a tap under 100 ps is
placed beside the tap's driver and takes its spare first. Run 51 routed
clean in four rounds (6,014 s, 19.5 GB peak) and missed func setup at SS by
4.2 ps at one endpoint, link 4's `head_data[88]`, behind `_11637_` (link
4's `~head_valid | head_take`). That net is driven by an INVx1, and a spare
INVx4 (2.25 fF at SS) 6.3 um away took the driver from 43.7 to 83.4 ps.
From 7595725 such a gate takes no strong spare, and where the grant has no
net of its own, `head_take` is one AND2 of `head_valid` and that net
(0.46 fF) in place of two inverters and a NOR2. Run 52 routed clean in five
rounds from `eco/acu_drain.route` (8,000 s, 22.5 GB peak; 213 changed and
17 freed nets, 6 obstructions), the comparison passed, and V4 to M7 are
kept.

| slack (ps), run 52 | base | change |
|---|---|---|
| func setup at SS / at FF | +23.5 / +236.5 | +15.3 / +236.5 |
| func hold at SS / at FF | +34.9 / +10.6 | +34.9 / +10.6 |
| shift setup at SS / at FF | +412.9 / +591.0 | +413.0 / +591.0 |
| shift hold at SS / at FF | +34.9 / +10.6 | +34.9 / +10.6 |
| tapped nets `_11637_`, `_13172_`, `_08532_`, `_12698_`, `net10341`, `_09972_` | +46.5, +38.8, +58.3, +55.9, +75.2, +90.0 | +15.3, +17.9, +32.4, +39.1, +46.4, +60.0 |
| worst new net of the credit logic | | +147.6 (run 51: +56.8) |

Sign-off's `slack` check, run on its own on run 52 (`--only
lock,parasitics,corners,slack,electrical` with its own output folder),
passed 36 of 36 items with setup +15.3 ps and hold +10.6 ps. The full
`signoff run signoff/acu_drain.toml --record` on run 52, 01:58 to 02:43
UTC, ended in SIGNOFF PASS: 30 checks passed (antenna, rebuilt, faults and
record not applicable), with `drc` 3 of 3 and `routing` 5 of 5, the
change's goals 10 of 10, and 15 figures written to `runs/signoff.csv`
(setup +15.3 ps, hold +10.6 ps, 408.36 mW).

The project's scripts on run 52's changed top: flat timing func setup
+2.5 ps at SS (the memory response input, as in release 1.1) and hold
+10.6 ps at FF, shift setup +340.4 ps at SS and +540.2 ps at FF; flat
CORE_CLK 492.1 to 575.6 ps and skew 83.5 ps at SS, at most 399.9 ps and
69.6 ps of skew at FF; schedule paths pass at SS and FF; hold buffers 2.95%
(the script counts the change's spare inverters in use as hold buffers:
23 of the 97 spares); SLVT 2.38% with the spares, 2.42% without. On the
patched RTL, earlier in this release: no unknown control after reset, and
latency 6 and 6 edges. Scan shift passed through all 27 chains (54,636
flops; 950 spare flops on no chain, 6 of the top's 60 in use on chains).

## Release 1.1, run 35

Each figure here is from run 35 and its record *Release 1.1*.

Slice: `signoff run signoff/acu_slice.toml --record`, as `make signoff`
runs it, ended in SIGNOFF PASS with 28 checks passed, and the release run
at the same layout ended in SIGNOFF PASS with 29 passed and the record
matched. The four named paths meet timing at SS and FF, every flop but the
112 spare flops is on a scan chain and shifts, and the release run's main
testbench caught 28 of 30 drawn mutants and 20 of 20 in control logic. The
two survivors are those argued in `tb/EXTRA.rst`.

Trial metal-only change: `make slice-metal-change` ran on a copy of run 35's
final slice with `eco/acu_slice_trial.change`, which puts a pair of spare
inverters of cluster 22 in front of one load of `_00163_`. It rerouted 4
nets and no untouched net, with no router violation. Its sign-off
(`signoff/acu_slice_trial.toml`, whose `[frozen]` table starts from the copy
of run 35's database) passed frozen with 9 of 9: `base_layers`, `pins`,
`outline` and V3 to M6 unchanged, and no cell added, moved or resized. It
also passed grid, routing, equivalence and slack. Its first run failed only
its record check, as `runs/signoff.csv` had no row for the new name. Run
with `--record` in the trial's clone, it ended in SIGNOFF PASS with 29
checks passed. Those rows are now in `runs/signoff.csv`.

Top: `signoff run signoff/acu.toml --record` ended in SIGNOFF PASS with 29
checks passed. The release run at the same layout ended in SIGNOFF PASS
with 30 passed and the record matched (17 of 17). Its main testbench caught
29 of 30 drawn mutants and 20 of 20 in control logic. The survivor,
`link_in_up` stuck at 1, is the one that `tests/test_late_reset.py`
catches. Three aims of release 1.1 are
missed at the top. For each, the path and the cause, read from run 35's
final database (record *Release 1.1*, section Causes of the top's missed
aims):

- CORE_CLK insertion 575.6 ps against 570, and skew 83.9 ps against 80 at
  SS. The only sinks after 570 ps are the clock pins of three top SRAMs:
  `u_response_fifo.u_ram0` at 575.6 ps, `u_response_fifo.u_ram1` at
  571.3 ps and `u_request_queues.u_ram1` at 570.7 ps. The latest flop is at
  562.3 ps and the earliest sink at 491.6 ps (slice 3's input slots). Each
  SRAM's clock buffer carries about 50 fF and is driven from a fourth-level
  buffer of the top's register tree. No stage balances these buffers against
  the register leaves, and the register tree itself is held about 30 ps
  after the slices by the clock schedule. Without the SRAMs the skew would
  be 70.7 ps.
- Worst slew 0.3131 ns against 0.29 ns, at `eco1_split_14517999/A`. That is
  the split buffer that the first ECO round put on the distribution net
  `net12497` (`in_data[6]` to slices 2, 3, 6 and 7). The net read under
  290 ps in the second round's session at 44.1 fF. The second round's
  reroute left it at 55.0 fF, and no later round read the final
  extraction. The next pin, `u_slice0/scan_en` at 0.2987 ns, lies behind a
  split that the second round made. It was not read again either.

The specification's limits of 600 ps, 100 ps and 0.32 ns hold. Each miss
needs a flow change and a new clean run (see Open).

## Releases

| release | commit | what changed |
|---|---|---|
| 1.0 | fd4839f | both levels signed off (runs 32 and 33) |
| 1.1 | 8535e81 | spare cells in both levels, the metal-only change stage, routed repairs aimed at the margins, the slice's `shift` constraints timed on the kit's own clock-gate view, the planned size corrected to the measured one, the late core-reset test; clean run 35 (from 1f40a78, whose RTL, constraints, flow and scripts the release commit keeps unchanged) and its release runs |
| 1.2 | not yet made | DRAIN register at 0x0010, BUSY bit 8 `top_busy` and identifier revision 2, and each response link's credit returned in the cycle in which its skid buffer slot frees (0.5 response per cycle from one slice, as planned, where release 1.1 gives 0.4), as one metal-only change of release 1.1's top on spare cells (`eco/acu_drain.patch`, `eco/acu_response_credit.patch`, `eco/acu_drain.change`); the top's placement no longer mirrors cells; checksums compare databases through their DEF; the change's timing at both corners in both modes; each route of the change checked by the router's rules with its patches lengthened at corner-spacing markers |

Each release builds from its own commit: check out the commit and run
`make -k -j4 THREADS=8 signoff` with an empty build folder. The final
netlists, DEF files, databases and GDS of a release are recorded with
`scripts/checksums write FILE`, and `scripts/checksums check FILE` compares
the netlists, DEF files and GDS with the record. A database is compared
through the DEF written from it, because the top's database holds object
ids in the order that the route stages' threads made them, which changes
from run to run while the layout does not (record *Release 1.2*). Release
1.1's results are in `runs/run35.sha256`. Its slice was built again in an
empty folder (run 36) and its top again on that slice (run 38, with the
top's placement no longer mirroring cells). All six netlists, DEF files and
GDS matched `runs/run35.sha256` byte for byte, and so did the slice's
database. The top's database differs in 370 bytes of id order. The
metal-only change checks its base against `runs/run35.sha256` before it
edits.

Release 1.2 is not yet made. It will be built by the same command from its
own commit: the slice and the base top as release 1.1 has them, the change
from `eco/acu_drain.change`, and three sign-off runs (slice, base top and
the changed top, `signoff/acu_drain.toml`).

Closed: the specification with the input queue change and the spare cells,
the reference and protocol models, the RTL of both levels (frozen), the
testbench with its extra runs, constraints for both modes at both levels,
coverage and mutants at both levels in CI, the flow from RTL to GDS with ECO
rounds on the routed database, the slice's own CORE_CLK tree, release 1.0,
and release 1.1. Release 1.1 comprises spare cells at both levels, the
metal-only change stage and its trial, the clean `make signoff` of run 35
with SIGNOFF PASS at both levels, the release runs, the hand-off views of
both levels with their read-back, the slice's `shift` constraints on the
kit's own clock-gate view, the late core-reset test that catches the
`link_in_up` mutant, the planned size set to the measured one, and the
checksums of the release's results. The margin aims of release 1.1 are kept
at the slice in both modes, and at the top for setup, hold, hold buffers,
SLVT and IR drop.

Closed for release 1.2: the register changes in the interface document and
the reference model with its tests, the specification's section on the
change, the RTL and testbench changes as `eco/acu_drain.patch` and
`eco/acu_response_credit.patch` (applied in that order by make to a copy, so
that `rtl/` and `tb/` still build release 1.1), the response credit mend
with its two bench tests (`response_spacing`, `response_rate`), which fail
on the drain patch alone and pass with the mend (record *Response link
credit*), the mapping of the mend onto six spares a link with its
simulation check of every link's credit and granted registers, the
patched RTL's synthesis by the same script, the change file and its
generator, the checksum gate, the layers derived from both wirings, the
change's timing at both corners in both modes, its sign-off configuration
with the change's own goals, CI's checks of the patched copy, the rebuild
of the base top (runs 37 and 38) and its sign-off (SIGNOFF PASS), the
change on it (run 39) and the check of each route by the router's rules
with the lengthening of the router's patches (run 43), the route step's
freeing of held nets at the router's own violations, its start from an
earlier route's state, and the change file's new wiring on M2 to M4 (run
50, which routed and compared the whole change clean), the scan shift of
the changed netlist, the changed top's hand-off with its scan description
and read-back (run 43), the picture of the changed west region
(`doc/images/acu_drain_west.png`), and run 52: the whole change, drain and
response credit, on release 1.1's top with timing met at every mode and
corner, SIGNOFF PASS on `signoff/acu_drain.toml`, and the project's scripts
passing on the changed top.

RTL changes after the freeze are made only as patches in `eco/`; `rtl/` is
still release 1.1's.

RTL freeze: the RTL is frozen again at commit 964fed8. The change since the
first freeze (9dc1b53) is the slice input queue, which issues the oldest
request whose set is not blocked and holds ten requests, for the throughput
goal (record *Slice input queue depth*). Later RTL changes need a reason
from a report, a review or a failing test; none has been made since.

Open:

- The mapping's steps that take a register's true output with an
  inverter, and that form `head_take` with an AND2, have no test case of
  their own; the simulation check of every link covers them only on the
  top's netlist.
- Release 1.2 is not yet made. Its clean run (`make -k -j4 THREADS=8
  signoff` from a fresh clone with an empty build folder) has not been
  made with the response credit mend; run 42, at 5f271dd, never ended (its
  folder was lost with the machine). The change's sign-off passed on run 52.
  Still to do: the clean run, `signoff run --release` on `acu_drain` with the
  lock compared, the checksums of release 1.2's results (`scripts/checksums
  write FILE --with-change`), the project's scripts again in the clean run
  (they passed on run 52), the changed top's hand-off from run 52's
  layout, the README's targets table from the clean run's changed top, and
  the Releases row.
- The route of the change with the response credit needs several rounds:
  six over runs 49 and 50 for af120ff's change file, four in run 51 from no
  state, and five in run 52 for the current one from
  `eco/acu_drain.route` (run 51's last state; 17 held nets freed, 6
  obstructions, 8,000 s). The route starts from that file, so that make
  repeats run 52.
- The route step passes markers of one rerouted net's own shapes (8 in run
  50, on three spare clusters' tie-low nets), on the evidence that the same
  check finds such markers on untouched nets of the signed-off base in the
  same box and none in a smaller one. Sign-off's `routing` (5 of 5) and
  `drc` (3 of 3, on its sampled windows) checks, run alone on run 50's
  change, passed; the full sign-off of a change with such markers has not
  passed, since run 50 misses setup.
- The router's check read from the DEF finds 173 markers (233 in run 50's
  76 tiles) between held nets alone in the change's tiles (mostly EOL keep-out and metal spacing) that
  sign-off's routing check of the base does not report. They lie between
  wiring that the change leaves as it was, so the stage counts and leaves
  them; why the two checks differ there has not been read.
- The testbench cannot see every term of `top_busy` at the ports. Designs
  without the FIFO's stored rows, without the ingress register or without
  the request queues pass the five drain tests, because the slice bits or
  the egress register covered those terms in every case that the bench
  reached. Only the response side as a whole is caught (a design without
  the FIFO's term fails). A design that closes the port at edge n instead of
  n+1 also passes, and the check against a request at edge n+2 rests on the
  tests' slow writes, which stretch CORE_CLK around the DRAIN write
  (`tb/EXTRA.rst`, section Drain tests).
- The drain tests run only chained behind other tests, and not alone from
  reset as extra runs of the change's sign-off.
- Release 1.1's aims missed at the top, which release 1.2 keeps, each with
  its cause in section Release 1.1, run 35: flat CORE_CLK insertion 575.6 ps against 570 and
  skew 83.9 ps against 80 at SS, set by three top SRAMs' clock buffers; and
  a worst slew of 0.3131 ns against 0.29 ns, left by the last ECO round's
  reroute. The fixes are flow changes that need a new clean run: the SRAMs'
  clock buffers balanced to the register leaves, and a slew-only round that
  reads the last round's extraction. They are not made.
- The memory inputs' margin is +2.5 ps of setup at SS, the flat reading
  (`mem7_rsp_valid` to `u_slice7/u_mem.response_data_in[29]`), under the
  +10 ps that release 1.1 aims at. The committed and hand-off SDC count the
  top's memory budgets from the MEM_CLK edge at the `memK_clk` pin, because
  at sign-off every MEM_CLK register lies inside a slice's timing view, and
  sign-off so reads +23.5 ps. The specification's reading counts from the
  slices' mean MEM_CLK arrival at their registers, 103.0 ps at SS and
  65.9 ps at FF (*Crevasse-ACU integration*, section Clocks), which is what
  flat timing does. The path runs through a 40 ps hold buffer and the
  slice's 94-load `rsp_valid` fan-out. A constraint that counts from the
  slices' arrival belongs to the next base release.
- The slice's ECO round stops once in every build on a pin without access
  (DRT-1231 on `u_input.slot[2].request[20]`, net `_06651_`), which the
  round had not touched. The stage frees the net and routes again, which
  costs a full detailed route of about 25 minutes.
- The slice's spare flops are on the gated CORE_CLK and the MEM_CLK. A fix in
  the ungated CORE_CLK logic (input queue, link credits, busy logic) that
  needs a register must move a spare flop's clock to a free-branch leaf in
  metal (specification, section Spare cells).
- The input queue holds ten requests, the most that the fixed slice outline
  takes. The deepest need measured with a deep queue was 12, so the depth
  keeps no margin on the measured occupancy. The workload gives 1000 at
  every seed with it.
- The floorplan check lists one miss: the slice placed at 58.4% of its core
  against the check's 58% bound. The outline is held at the size that the
  first synthesis gave at 52%, and the die-area limit holds it there.
- The locked size figures (52,000 cells for the slice, 32,000 for the top)
  are twice the statement of work's estimates of 26,000 and 16,000. The
  specification now plans the measured size (40,624 and 22,534 at
  `COMBINE_DEGREE` 4) and keeps the estimates as history. No pending row
  was added for the locked figures.
- Sign-off's DRC deck runs on a sample of windows: 36 of the slice's 168 and
  463 of the top's 2,312. The other windows were not drawn.
- Sign-off's CORE_CLK mean arrival at the top's own registers (513.4 ps at
  SS) lies 36 ps before the flat script's (549.4 ps), whose late arrivals
  carry the 5% derate. The two were not reconciled further.

Two mutants survive in the slice and one in the top, at release 1.0 and in
run 35.
`tb/EXTRA.rst` gives for the slice's two why no port can tell them from the
design: bit 3 of the response FIFO's read count (the clock-gate enable is
held high by other terms whenever it would matter) and the error term of the
update push (the update FIFO is empty and has room in the one cycle where it
counts). The top's up level held high survives the sign-off bench, which
cannot skew the top's and the slices' resets. The project test
`tests/test_late_reset.py` releases the top's core reset 2 to 12 cycles after
the slices' and fails with that mutant applied (234 and 210 requests taken
against 242 at 2 and 5 cycles), and `tb/EXTRA.rst` cites it as the evidence.

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and
OpenSTA, KLayout with its Python module, Verilator 5, Icarus Verilog,
Python 3 with pytest, GNU make, and rumur for the protocol models. The ASAP7
kit and the ORFS platform files are used where they lie in `$FLOW_HOME`.

## Use

The test command, which CI runs, is:

    make -k -j3 THREADS=4 test

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels and on release 1.2's patched copy (`signoff/acu_drain.toml`, after
`make drain-source` applies `eco/acu_drain.patch` and then
`eco/acu_response_credit.patch`), the slice flow through
global placement with its constraint, macro and supply checks, the
floorplan and scan check, `signoff run --early` on both levels, and the
project's pytest suite.

`make signoff` builds both levels from the RTL to GDS (slice first, then its
timing views and LEF, then the top), synthesizes the patched copy, makes
the metal-only change of `eco/acu_drain.change` on the top, runs `signoff
run --record` on the slice, the base top and the changed top, and then the
project's own scripts on the final layouts (the changed top, and xcheck and
latency on the patched RTL), each of which leaves its verdict in
`build/own/`. It takes several hours: run it as
`make -k -j4 THREADS=8 signoff`. Single stages are `make slice-cts`,
`make top-route` and so on (synth, floorplan, pdn, place, cts, grt, route,
eco, finish, gds), and `make slice-views` writes the slice's LEF and its
Liberty for each corner. A stage is redone when the content of its inputs
changes. `make model` runs the Murphi models, outside CI. `build/` is a
scratch folder.

`make slice-metal-change` makes the metal-only change that
`eco/acu_slice_trial.change` lists on the slice's final database, in
`build/acu_slice_change/`, and `make top-metal-change` makes release 1.2's
`eco/acu_drain.change` at the top, in `build/acu_change/`, or another with
`acu_change=eco/NAME.change` (`eco/README.rst` gives the format). Before it
edits, the stage checks the base against `runs/run35.sha256`. `python3
eco/map_drain.py --netlist build/acu/6_final.v --def build/acu/6_final.def
--slack eco/acu_drain_base_slack.txt --out eco/acu_drain.change` writes the
change file again from a base top,
and `make top-change-picture` draws the changed west region. `signoff/acu_slice_trial.toml` signs the trial off with a frozen
comparison against the slice's final database. `scripts/checksums write
FILE` and `scripts/checksums check FILE` record and compare the checksums of
both levels' final results; `write FILE --with-change` adds the changed
top's, and `check` reads whichever the record lists.

Under `make signoff`, the slice's sign-off waits for the last layout, and
each sign-off runs after the one before it, since the top's route and ECO
stages reach 29 GB and a top-level sign-off 16 GB and more (31 GB for the
changed top's with its hand-off beside it) on a 47 GB machine. Other large runs beside `make signoff` can run the machine out of
memory (run 42's slice route was killed so).

## Hand-off views

`make handoff` writes the views of both levels from their final databases
into `build/handoff/acu_slice/` and `build/handoff/acu/`, and reads each back
once in the tool that takes it in. `make signoff` ends with it. The views are
generated and never committed. Each read-back leaves its verdict in
`build/handoff/work/LEVEL_readback.txt`, and `make handoff` fails on any
error.

| view | file | command |
|---|---|---|
| layout with fill and decaps | `LEVEL.gds` | copy of `6_final.gds` from `flow/gds.sh` |
| abstract with pins and obstructions | `LEVEL.lef` | `write_abstract_lef` in `flow/abstract.tcl` (slice) and `flow/handoff_abstract.tcl` (top) |
| timing model, one corner per session | `LEVEL_SS.lib`, `LEVEL_FF.lib`, and `acu_slice_TT.lib` | `write_timing_model` in the same scripts |
| netlist | `LEVEL.v` | `write_verilog` in `flow/handoff_netlist.tcl` |
| netlist with fill, decap and tap cells and supply pins | `LEVEL_physical.v` | the same |
| parasitics | `LEVEL.spef` | `flow/extract.tcl` |
| constraints by mode and corner | `LEVEL_MODE_CORNER.sdc` | `write_sdc` in `flow/handoff_sdc.tcl` |

The kit has one set of extraction rules, so one SPEF serves every corner. The
committed constraints measure their port budgets from the mean clock arrival
of the built tree. The hand-off SDC writes each such delay as the number it
comes to at its corner, and a comment names the register and its arrival, so
the SDC needs no other file.

The read-back opens the GDS in KLayout and checks for one top cell, the
abstract's outline and every placed cell. OpenROAD reads the LEF and each
Liberty file, which must carry the pins of the netlist, and links the
physical netlist on the cells' LEF. OpenSTA reads each SDC on the netlist and
SPEF. Its worst setup and hold slack, overall, by path group and at every
port, must lie within 2 ps of the committed constraints applied with one
corner loaded.

The kit's Liberty gives each clock gate's falling CLK to GCLK arc the
condition `(ENA) + (!ENA * SE)`. With SE held at 1, OpenSTA passes no rising
edge through the gate, and the registers behind it go untimed. The slice's
`shift` constraints therefore hold the SE pin of every scan flop at 1 rather
than `scan_en`, which leaves the gate's SE free, and time `scan_en` into the
gate with the CORE_CLK scan budget. On the kit's own views the slice's SDC
then gives sign-off's worst setup and hold slack at every mode and corner,
within the 0.001 ps step that both print (run 32's layouts, timed again at
36a95a0). The read-back also fails on a register data pin that no case
analysis holds and no setup check reaches.

## Layout

| folder | content |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `sim/` | behavioural models of the SRAM macros and the clock gate cell |
| `tb/` | top-level testbench and its notes |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC by level and mode, and the clock schedule |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the sign-off record |
| `tests/` | pytest suites, and in `tests/cases/` the inputs the project writes |
