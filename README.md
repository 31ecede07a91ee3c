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

The picture is the routed top of run 31 (the same layout as run 32's), drawn by `flow/picture.tcl` and
`flow/picture.py` as `make top-picture` does (`doc/images/acu_slice.png` is
the routed slice of run 30, the same as run 32's, by `make slice-picture`).

## Status

Both levels are signed off, and release 1.0 is commit fd4839f. Run 32 was
`make -k -j4 THREADS=8 signoff` in a fresh clone of 93a1cfb with an empty
build folder. Its whole `signoff run --record` ends in SIGNOFF PASS at
`acu_slice` and at `acu` with the locked limits compared, and every project
script on the final layouts passes, as does every hand-off read-back. The
top's second ECO round was killed by the kernel for lack of memory while a
slice release run shared the machine, and `make` was started again in the
same folder at the same commit, which redid the top from its ECO stage.
Run 33 took run 32's layouts to fd4839f: `make handoff` wrote every view
again, now with the slice's `shift` SDC giving sign-off's slack, and
`signoff run --release` ended in SIGNOFF PASS at both levels with the locked
limits compared, the top's at its second run, once the slice's release
report stood under `build/signoff/acu_slice`, where the top's levels and
power checks read it (record *Clean sign-off run*). From 93a1cfb to fd4839f
no RTL, constraint or flow stage changed. `signoff/pending` is empty.

The netlists and DEF files of run 32 are byte for byte those of runs 30 and
31 (record *Clean sign-off run* in `runs/`), and every figure below,
read in run 32's reports, equals theirs.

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

Closed: the specification with the input queue change, the reference and
protocol models, the RTL of both levels (frozen), the testbench with its
extra runs, constraints for both modes at both levels, coverage and
mutants at both levels in CI, the flow from RTL to GDS with ECO rounds on
the routed database, the slice's own CORE_CLK tree, the slice's signed-off
layout, the release runs of both levels and release 1.0, a clean `make
signoff` from a fresh clone (run 32), CORE_CLK insertion and skew at the top, flat
timing across the hierarchy in both modes at SS and FF, and the hand-off
views of both levels with their read-back, whose SDC gives sign-off's slack
at every mode and corner (run 33).

RTL freeze: the RTL is frozen again at commit 964fed8. The change since the
first freeze (9dc1b53) is the slice input queue, which issues the oldest
request whose set is not blocked and holds ten requests, for the throughput
goal (record *Slice input queue depth*). Later RTL changes need a reason
from a report, a review or a failing test; none has been made since.

Open:

- Thin margins on the final layouts: the top's worst slew is 0.3171 ns
  against 0.32 ns, the latest CORE_CLK sink is 565.7 ps against the aim of
  570 ps, and the slice keeps 3.3 ps of hold at FF on its `scan_in[0]` port
  path.
- The input queue holds ten requests, the most that the fixed slice outline
  takes. The deepest need measured with a deep queue was 12, so the depth
  keeps no margin on the measured occupancy. The workload gives 1000 at
  every seed with it.
- The floorplan check lists one miss: the slice placed at 58.4% of its core
  against the check's 58% bound. The outline is held at the size that the
  first synthesis gave at 52%, and the die-area limit holds it there.
- The locked size figures (52,000 cells for the slice, 32,000 for the top)
  are twice the statement of work's estimates of 26,000 and 16,000, and
  both levels' netlists lie above the estimates (record *Cells by unit*).
- Sign-off's DRC deck runs on a sample of windows: 36 of the slice's 168 and
  463 of the top's 2,312. The other windows were not drawn.
- The slice's hand-off SDC of `shift` gives sign-off's slack only on the
  changed view of the kit's clock gate (section Hand-off views); on the
  kit's own view OpenSTA leaves the gated registers untimed in `shift`.

Two mutants survive in the slice and one in the top, and `tb/EXTRA.rst`
gives for each why no port can tell it from the design: bit 3 of the
response FIFO's read count (the clock-gate enable is held high by other
terms whenever it would matter), the error term of the update push (the
update FIFO is empty and has room in the one cycle where it counts), and
the top's up level held high (the top and the slices leave reset through
alike synchronizers on one pin, which the two-state bench does not skew).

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
condition `(ENA) + (!ENA * SE)`. With `scan_en` held at 1, as in `shift`,
OpenSTA then passes no rising edge through the gate, and the registers behind
it go untimed: read that way, the slice's shift SDC gave 746.7 ps of setup
at SS and -0.091 ps of hold at FF (run 32), where sign-off reads 687.6 ps and
+3.3 ps. `flow/icg_liberty.py` writes copies of the kit's sequential Liberty
with that one condition taken off (the delays are untouched) into
`build/handoff/work/liberty/`, and the hand-off's timing reads them. The
slice's SDC then gives sign-off's worst setup and hold slack at every mode
and corner, within the 0.001 ps step that both print (run 33), and the SDC says in a
comment how it was read. An integrator who times the slice flat in `shift` needs the same
change to the kit's view.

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
