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

The picture is the routed top of run 26, drawn by `flow/picture.tcl` and
`flow/picture.py` as `make top-picture` does (`doc/images/acu_slice.png` is
the routed slice of run 22, by `make slice-picture`).

## Status

The slice is signed off: its whole `signoff run` on the layout of run 22
ends in SIGNOFF PASS. The top is not: its whole `signoff run` on run 26
ends in SIGNOFF OPEN, with 28 checks passed and only the throughput goal
open. The project's own scripts pass but for CORE_CLK insertion, which
misses 600 ps by 14.3 ps. Every miss stands as a row in `signoff/pending`.
RTL freeze is declared (see below).

Figures below come from the runs named in the run table in `runs/`: the
slice's from its final layout (run 22) and its whole `signoff run` at commit
08a4179, the top's from its final layout (run 26, commit 5c4e807, on the
views of run 22), its whole `signoff run` at 8bc1bef and the project's own
scripts. The slice was rebuilt from its clock tree with the scripts of
5c4e807, and its databases, netlist, DEF, LEF and Liberty views came out
byte for byte equal to run 22's.

| target (specification) | measured | where |
|---|---|---|
| CORE_CLK 1176 ps at SS, 5% OCV, both modes, SS and FF | slice: setup +19.6 ps (SS), hold +10.0 ps (FF), shift setup +701.4 ps, every TNS zero; top: setup +5.2 ps at SS, hold +10.0 ps at FF, shift setup +353.7 ps at SS, every TNS zero | `signoff`, runs 22 and 26 |
| CORE_CLK insertion under 600 ps from the corner | slice tree: mean 279 ps at its port registers; top: 519.3 to 614.3 ps flat at SS (spine 294 ps to the slice pins), missed by 14.3 ps | run 22; run 26, `scripts/clock_tree.tcl` |
| skew under 100 ps, offsets within 15 ps | slice 38.8 ps, port skew 28.7 ps; top 95.0 ps flat at SS and 98.0 ps at FF; no scheduled offsets | runs 22 and 26 |
| clock-pin slew at most 60 ps at TT | slice 41.4 ps; top 30.4 ps | runs 22 and 26 |
| hold buffers under 10% of cell area | slice 3.17%; top 2.22% | `scripts/hold_buffers.tcl`, runs 22 and 26 |
| SLVT at most 32% of cells | slice 2.83%; top 2.40% | `scripts/vt_share.py`, runs 22 and 26 |
| static IR drop 3% (1% slice, 2% top) | slice 0.93% (6.5 mV); top 0.91% (VDD) and 0.87% (VSS) | runs 22 and 26 |
| DRC and LVS | slice: no marker beyond the rules that stock blocks break (36 of 168 windows); top: no marker beyond the rules that stock blocks break (463 of 2,312 windows); connectivity LVS passes at both levels | runs 22 and 26 |
| ingress to merge at most 7 cycles | 6 from a running slice, 6 from an idle gated one | `scripts/latency` |
| throughput 1000 requests per 1000 cycles | 997 | workload run |
| no unknown control output after reset | 0 of 20,808 samples | `scripts/xcheck` |
| scan shift through every chain | slice 3 chains, 5,463 flops pass; top 27 chains, 47,950 flops pass | `scripts/scan_shift`, runs 22 and 26 |
| flat timing across the hierarchy | passes: func setup +5.2 ps at SS, hold +10.0 ps at FF; shift setup +227.5 ps at SS, hold +10.0 ps at FF | `scripts/flat_timing.tcl`, run 26 |
| coverage 90% of lines and branches | slice 100% and 99.5%; top 100% and 99.7% | `signoff run --only coverage` |
| mutants caught (26 of 30, 14 of 20 in control) | slice 28 of 30 and 19 of 20; top 29 of 30, 27 of 30 by the main bench alone | `signoff run --only mutants` |
| cells: slice about 26,000, top about 16,000 | slice 38,485 in the final layout; top 31,241 standard cells in the final layout | runs 22 and 26 |
| slice outline 52% at 1.2:1 | core 113.184 x 136.080 um (die 113.400 x 137.160 um), 55.7% in the final layout | run 22 |
| top die 2:1 | 672.84 x 336.42 um | run 26 |

Closed: the specification, the reference and protocol models, the RTL of both
levels (frozen), the testbench with its twelve runs and two further benches,
constraints for both modes at both levels, coverage at both levels in CI, the
flow from RTL to GDS with an ECO stage on the routed database, the slice's
signed-off layout, and the top's layout of run 26, which passes every
sign-off check but the throughput goal, and flat timing across the
hierarchy in both modes at SS and FF.

RTL freeze: the RTL is frozen at commit 9dc1b53. The last changes were
called for by the top's timing after its clock tree: each slice's up level
and its event pulses are registered at the top before the credit logic and
the counters. Later RTL changes need a reason from a report, a review or a
failing test; none has been made since.

Open:

- CORE_CLK insertion: the latest sinks, inside the slices, reach 614.3 ps
  flat at SS against 600 (run 26). The spine reaches the slice pins at
  294 ps, at about 40 ps per 100 um on M6 and M7, and the slice's tree
  takes up to 320 ps from its pin. The kit's extraction rules hold one
  width per layer, so a wider spine wire is extracted no faster. A slice
  tree of fewer levels is the remedy left.
- Skew passes with little room (95.0 ps at SS, 98.0 ps at FF against 100),
  because the sinks inside one slice spread over 95 ps in flat timing. The
  schedule has no offsets.
- Throughput 997 against 1000: one request issues per cycle, so a backlog
  left by a slice that waits for a way drains only when `req_ready` falls.

Three mutants survive in the slice and one in the top. Those in the slice
(bit 3 of the response FIFO's read count, the error term of the update push,
and a second lookup for an entry already in timeout) show no difference at
the ports that the tests could find. The top's holds its up level to the
slices high. The top and the slices leave reset through alike
synchronizers, and the two-state bench does not produce the one-cycle skew
between them that the up level covers.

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
corner loaded. OpenSTA leaves the slice's clock-gated registers untimed
while `scan_en` is held at 1, so the slice's shift SDC read alone gives more
setup slack at SS than sign-off does (747.8 ps against 701.4 ps on run 22).

## Layout

| folder | content |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `sim/` | behavioural models of the SRAM macros and the clock gate cell |
| `tb/` | top-level testbench and the second bench |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC by level and mode, and the clock schedule |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the sign-off record |
| `tests/` | pytest suites, and in `tests/cases/` the inputs the project writes |
