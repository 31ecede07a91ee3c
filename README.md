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

## Status

Release 1.0 (fd4839f) is signed off at both levels. Release 1.1, which adds
spare cells for metal-only fixes, the metal-only change stage and margins
kept at sign-off, is not yet released.

Run 35 is release 1.1's clean run: `make -k -j4 THREADS=8 signoff` in a
fresh clone of 1f40a78 with an empty build folder, the locked limits
compared (record *Release 1.1*). Its slice ended in SIGNOFF PASS, and
`signoff run --release` on that slice ended in SIGNOFF PASS too. The trial
metal-only change on a copy of run 35's slice passed its frozen comparison.
The top of run 35 had not reached its sign-off when these figures were
written: its state is in section Release 1.1, run 35, and its sign-off, its
release run, the checksums of the final results and the top's picture with
spares are still to be made.

The table below is release 1.0's, from run 32 (`make -k -j4 THREADS=8
signoff` in a fresh clone of 93a1cfb with an empty build folder, SIGNOFF
PASS at both levels with the locked limits compared) and run 33 (`signoff
run --release` at fd4839f, SIGNOFF PASS at both levels). From 93a1cfb to
fd4839f no RTL, constraint or flow stage changed, and the netlists and DEF
files of run 32 are byte for byte those of runs 30 and 31 (record *Clean
sign-off run*).

| target (specification) | measured | where |
|---|---|---|
| CORE_CLK 1176 ps at SS, 5% OCV, both modes, SS and FF | slice: func setup +17.5 ps (SS), hold +3.3 ps (FF, a scan-in port path), shift setup +687.6 ps (SS), every TNS zero; top: func setup +11.4 ps (SS), hold +10.0 ps (FF), shift setup +362.3 ps (SS), every TNS zero | `signoff`, run 32 |
| CORE_CLK insertion under 600 ps from the corner (aim 570) | top: CORE_CLK 491.5 to 565.7 ps flat at SS (mean 511.3 ps), 330.7 to 396.4 ps at FF; slice tree 216 to 252 ps from its pin at SS | `scripts/clock_tree.tcl`, run 32 |
| skew under 100 ps outside scheduled groups (aim 80), offsets within 15 ps | top 74.2 ps flat at SS and 65.7 ps at FF; port registers within 19.8 ps (slice) and 8.7 ps (top) of their mean at SS; no scheduled offsets, and the four named paths meet timing without one | `scripts/clock_tree.tcl`, `scripts/schedule_paths.tcl`, run 32 |
| clock-pin slew at most 60 ps at TT | slice 38.4 ps; top 34.2 ps | `signoff`, run 32 |
| hold buffers under 10% of cell area | slice 2.16%; top 2.20% | `scripts/hold_buffers.tcl`, run 32 |
| SLVT at most 32% of cells | slice 3.32%; top 2.45% | `scripts/vt_share.py`, run 32 |
| static IR drop 3% (1% slice, 2% top) | slice 0.85% (VDD) and 0.92% (VSS, 6.5 mV); top 0.91% (VDD) and 0.86% (VSS) | `signoff`, run 32 |
| DRC and LVS | slice: no marker beyond the 14 rules that stock blocks break (36 of 168 windows); top: no marker beyond the 15 rules that stock blocks break (463 of 2,312 windows); connectivity LVS passes at both levels | `signoff`, run 32 |
| ingress to merge at most 7 cycles | 6 from a running slice, 6 from an idle gated one | `scripts/latency`, run 32 |
| throughput 1000 requests per 1000 cycles | 1000 (workload run, seeds 1 to 6 in the input-queue record) | `signoff` bench, run 32 |
| no unknown control output after reset | 0 of 20,808 samples | `scripts/xcheck`, run 32 |
| scan shift through every chain | slice 3 chains, 6,297 flops pass; top 27 chains, 54,630 flops pass | `scripts/scan_shift`, run 32 |
| flat timing across the hierarchy | passes: func setup +7.7 ps at SS, hold +10.0 ps at FF; shift setup +280.9 ps at SS, hold +10.0 ps at FF; every TNS zero | `scripts/flat_timing.tcl`, run 32 |
| coverage 90% of lines and branches | slice 100% and 99.6%; top 100% and 99.7% | `signoff run --only coverage` |
| mutants caught (26 of 30, 14 of 20 in control) | by the main testbench alone, as a release counts them: slice 28 of 30 and 20 of 20, top 29 of 30 and 20 of 20; the survivors are argued in `tb/EXTRA.rst` | `signoff run --release`, run 33 |
| cells synthesized: slice 40,624, top 22,534 own (the statement of work estimated 26,000 and 16,000) | slice 40,624 synthesized, 42,117 in the final layout; top 22,534 synthesized, 31,832 standard cells in the final layout | run 32 |
| slice outline 52% at 1.2:1 | core 113.184 x 136.080 um (die 113.400 x 137.160 um), sized at 52% from the first synthesis; the current netlist fills 58.4% of it at the floorplan and 59.8% in the final layout | run 32 |
| top die 2:1 | 672.84 x 336.42 um | run 32 |

## Release 1.1, run 35

Slice: `signoff run signoff/acu_slice.toml --record`, as `make signoff`
runs it, ended in SIGNOFF PASS with 28 checks passed (lock, grid, IR and DRC
on 36 of 168 windows among them), and the release run at the same layout in
SIGNOFF PASS with 29 passed and the record matched. Every aim of release 1.1
that the slice alone can show is kept; the CORE_CLK insertion and skew aims
are flat figures of the whole chip, which need the top.

| aim of release 1.1 | slice, run 35 (sign-off and project scripts) |
|---|---|
| setup at least +10 ps at SS | func +29.3 ps at SS (+215.3 ps at FF); shift +641.6 ps at SS (+833.0 ps at FF) |
| hold at least +10 ps at FF, port paths included | func and shift +11.9 ps at FF (+20.4 ps at SS), worst on the `in_data[138]` port path |
| worst slew at most 0.29 ns at SS | 0.2807 ns at SS (0.2848 ns at FF), against the limit of 0.32 ns |
| CORE_CLK insertion and skew (flat, at the top) | the slice's own tree: mean arrival 212.3 ps at SS from its pin, skew 37.7 ps, port skew 18.0 ps (sign-off) |
| hold buffers, SLVT and IR drop inside their limits | hold buffers 2.73% (limit 10%); SLVT 3.12% with the spares, 3.19% without (limit 32%); IR 0.85% VDD and 0.92% VSS (limit 1%) |
| spare cells 1.5 to 2.5% of the standard-cell area | 952 cells in 56 clusters, 117.57 um², 2.07% of the design's 5,666.98 um² |

The cells are 40,624 synthesized and 42,572 in the layout, with the 952
spares apart. The four named paths meet timing at SS and FF
(`scripts/schedule_paths.tcl`), every flop but the 112 spare flops is on a
scan chain and shifts (`scripts/scan_shift`), and the release run's main
testbench caught 28 of 30 drawn mutants and 20 of 20 in control logic, the
two survivors being those argued in `tb/EXTRA.rst`.

Trial metal-only change: `make slice-metal-change` on a copy of run 35's
final slice, with `eco/acu_slice_trial.change` (a pair of spare inverters
of cluster 22 put in front of one load of `_00163_`), rerouted 4 nets and no
untouched net, with no router violation. Its sign-off
(`signoff/acu_slice_trial.toml`, whose `[frozen]` table starts from the copy
of the copy of run 35's database) passed frozen (9 of 9: `base_layers`,
`pins`, `outline` and V3 to M6 unchanged, no cell added, moved or resized),
grid, routing, equivalence and slack. Its first run failed only its record
check, as `runs/signoff.csv` has no row for the new name; run with
`--record` in the trial's clone, it ended in SIGNOFF PASS with 29 checks
passed.

Top: the top of run 35 placed 690 spare cells in 42 clusters (79.43 um², 1.97%
of its 4,027.27 um² of design cells) and reached GDS with no router
violation; its flow's final report reads +23.5 ps of setup at SS and +10.6
ps of hold at FF. Its sign-off had started and not ended when this was
written; by then its electrical, slack and corners checks had passed, its
slack tables reading +23.4 ps of setup at SS and +10.6 ps of hold at FF. The project scripts on its final layout: flat CORE_CLK insertion
491.6 to 575.6 ps at SS and skew 83.9 ps (330.2 to 399.5 ps and 69.2 ps at
FF), which misses the aims of 570 and 80 ps at SS; flat timing func setup
+2.5 ps at SS (MEM_CLK, the memory response input of slices 7 and 3) and
hold +10.6 ps at FF; hold buffers 2.91%; SLVT 2.38% with the spares (2.43%
without). A reading of slew outside the flow found no pin over 0.32 ns and
three over 0.29 ns, the worst at 313.1 ps (record *Release 1.1*). The
checksums of both levels' final results are in `runs/run35.sha256`.

## Releases

| release | commit | what changed |
|---|---|---|
| 1.0 | fd4839f | both levels signed off (runs 32 and 33) |
| 1.1 | not yet released; clean run 35 at 1f40a78, slice signed off | spare cells in both levels, the metal-only change stage, routed repairs aimed at the margins below, the slice's `shift` constraints timed on the kit's own clock-gate view, the planned size corrected to the measured one, the late core-reset test |

Each release builds from its own commit: check out the commit and run
`make -k -j4 THREADS=8 signoff` with an empty build folder. The final
netlists, DEF files, databases and GDS of a release are checked against its
recorded checksums with `scripts/checksums check FILE`. The GDS is written
without time stamps from release 1.1 on, so that its checksum holds too.

Closed: the specification with the input queue change, the reference and
protocol models, the RTL of both levels (frozen), the testbench with its
extra runs, constraints for both modes at both levels, coverage and
mutants at both levels in CI, the flow from RTL to GDS with ECO rounds on
the routed database, the slice's own CORE_CLK tree, the slice's signed-off
layout, the release runs of both levels and release 1.0, a clean `make
signoff` from a fresh clone (run 32), CORE_CLK insertion and skew at the top, flat
timing across the hierarchy in both modes at SS and FF, and the hand-off
views of both levels with their read-back, whose SDC gives sign-off's slack
at every mode and corner (run 33). Since release 1.0: the slice's `shift`
constraints give sign-off's slack on the kit's own clock-gate view, the late
core-reset test that catches the `link_in_up` mutant, the planned size set to
the measured one, and the flow, scripts and tests of release 1.1 (spare
cells, the metal-only change stage tried on run 34's slice, the checksums
of a release's results). In release 1.1's clean run (run 35): the slice's
layout with spares, its sign-off and its release run, and the trial
metal-only change on a copy of that slice.

RTL freeze: the RTL is frozen again at commit 964fed8. The change since the
first freeze (9dc1b53) is the slice input queue, which issues the oldest
request whose set is not blocked and holds ten requests, for the throughput
goal (record *Slice input queue depth*). Later RTL changes need a reason
from a report, a review or a failing test; none has been made since.

Open:

- Release 1.1 is not released. Still to be made in run 35's build folder:
  the top's sign-off and hand-off (`make -k -j4 THREADS=8 signoff` again,
  which keeps every built stage), `signoff run --release` on the top with
  the slice's report under `build/signoff/acu_slice`, the commit of both
  levels' recorded figures, and the README's targets table from run 35.
  If that build folder is lost, a new clean run must give the checksums of
  `runs/run35.sha256`.
- The top of run 35 misses three aims of release 1.1 by the project's
  scripts: flat CORE_CLK insertion 575.6 ps against 570 and skew 83.9 ps
  against 80 at SS, and a worst slew of 313.1 ps against 290 (a reading
  outside the flow, on a buffer that the ECO's split added). The latest
  sinks and the cause of the slew have not been read. The specification's
  limits (600 ps, 100 ps, 0.32 ns) hold.
- Flat timing of run 35 reads +2.5 ps of setup at SS on the memory response
  input (`mem7_rsp_valid` to `u_slice7/u_mem.response_data_in[29]`),
  against +7.7 ps in run 32; the slice's CORE_CLK paths read +29.3 ps.
- Until the top's sign-off of run 35, release 1.0's thin margins stand at
  the top: its worst slew is 0.3171 ns against the aim of 0.29 ns, its
  setup +11.4 ps against +10, and its latest CORE_CLK sink 565.7 ps against
  570 ps. The slice of run 35 keeps every aim that it can show alone
  (section Release 1.1, run 35).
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

Two mutants survive in the slice and one in the top at release 1.0.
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
levels, the slice flow through global placement with its constraint, macro
and supply checks, the floorplan and scan check, `signoff run --early` on
both levels, and the project's pytest suite.

`make signoff` builds both levels from the RTL to GDS (slice first, then its
timing views and LEF, then the top), runs `signoff run --record` on each
level and then the project's own scripts on the final layouts, each of which
leaves its verdict in `build/own/`. It takes several hours: run it as
`make -k -j4 THREADS=8 signoff`. Single stages are `make slice-cts`,
`make top-route` and so on (synth, floorplan, pdn, place, cts, grt, route,
eco, finish, gds), and `make slice-views` writes the slice's LEF and its
Liberty for each corner. A stage is redone when the content of its inputs
changes. `make model` runs the Murphi models, outside CI. `build/` is a
scratch folder.

`make slice-metal-change` makes the metal-only change that
`eco/acu_slice_trial.change` lists on the slice's final database, in
`build/acu_slice_change/`, and `make top-metal-change
acu_change=eco/NAME.change` does so at the top (`eco/README.rst` gives the
format). `signoff/acu_slice_trial.toml` signs the trial off with a frozen
comparison against the slice's final database. `scripts/checksums write
FILE` and `scripts/checksums check FILE` record and compare the checksums of
both levels' final results.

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
