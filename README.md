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

![Top after its clock tree: eight slices at the east, the top's logic and SRAMs in the west region](doc/images/acu.png)

The picture is the routed top of run 24, drawn by `flow/picture.tcl` and
`flow/picture.py` as `make top-picture` does (`doc/images/acu_slice.png` is
the routed slice of run 22, by `make slice-picture`).

## Status

The slice is signed off: its whole `signoff run` on the layout of run 22
ends in SIGNOFF PASS. The top is not: its
whole `signoff run` on run 24 ends in SIGNOFF OPEN, with 26 checks passed and
slack, electrical and the throughput goal open. Every miss stands as a row in
`signoff/pending`. RTL freeze is declared (see below).

Figures below come from the runs named in the run table in `runs/`: the
slice's from its final layout (run 22) and its whole `signoff run` at commit
08a4179, the top's from its final layout (run 24, commit 847aec8, sign-off at 5d00bb4, on the
views of run 22), its whole `signoff run` and the project's own scripts. The
slice's inputs are the same at both commits.

| target (specification) | measured | where |
|---|---|---|
| CORE_CLK 1176 ps at SS, 5% OCV, both modes, SS and FF | slice: setup +19.6 ps (SS), hold +10.0 ps (FF), shift setup +701.4 ps, every TNS zero; top: setup -112.9 ps at SS on 106 endpoints behind one response link (TNS -9.04 ns), hold -1.6 ps at FF on 2 endpoints, shift setup +372.3 ps at SS | `signoff`, runs 22 and 24 |
| CORE_CLK insertion under 600 ps from the corner | slice tree: mean 279 ps at its port registers; top: 597 to 722.5 ps (mean 660) flat at SS, missed | run 22; run 24, `scripts/clock_tree.tcl` |
| skew under 100 ps, offsets within 15 ps | slice 38.8 ps, port skew 28.7 ps; top 125.7 ps flat at SS and 187.5 ps at FF, missed; no scheduled offsets | runs 22 and 24 |
| clock-pin slew at most 60 ps at TT | slice 41.4 ps; top 36.7 ps | runs 22 and 24 |
| hold buffers under 10% of cell area | slice 3.17%; top 3.05% | `scripts/hold_buffers.tcl`, runs 22 and 24 |
| SLVT at most 32% of cells | slice 2.83%; top 2.36% | `scripts/vt_share.py`, runs 22 and 24 |
| static IR drop 3% (1% slice, 2% top) | slice 0.93% (6.5 mV); top 0.91% (VDD, 6.3 mV) and 0.87% (VSS); run 21 read 4.7% on VSS before the grid change | runs 22 and 24 |
| DRC and LVS | slice: no marker beyond the rules that stock blocks break (36 of 168 windows); top: no marker beyond the rules that stock blocks break (463 of 2,312 windows); connectivity LVS passes at both levels | runs 22 and 24 |
| ingress to merge at most 7 cycles | 6 from a running slice, 6 from an idle gated one | `scripts/latency` |
| throughput 1000 requests per 1000 cycles | 997 | workload run |
| no unknown control output after reset | 0 of 20,808 samples | `scripts/xcheck` |
| scan shift through every chain | slice 3 chains, 5,463 flops pass; top 27 chains, 47,950 flops pass | `scripts/scan_shift`, runs 22 and 24 |
| flat timing across the hierarchy | func misses setup by 111.9 ps at SS (TNS -9.53 ns, the response link of slice 7 as in `signoff`) and hold by 9.2 ps at FF on 26 output ports (`req_ready`, `rsp_data`); shift misses hold by 7.2 ps at FF; shift at SS passes | `scripts/flat_timing.tcl`, run 24 |
| coverage 90% of lines and branches | slice 100% and 99.5%; top 100% and 99.7% | `signoff run --only coverage` |
| mutants caught (26 of 30, 14 of 20 in control) | slice 28 of 30 and 19 of 20; top 29 of 30, 27 of 30 by the main bench alone | `signoff run --only mutants` |
| cells: slice about 26,000, top about 16,000 | slice 38,485 in the final layout; top 31,697 placed cells in the final layout | runs 22 and 24 |
| slice outline 52% at 1.2:1 | core 113.184 x 136.080 um (die 113.400 x 137.160 um), 55.7% in the final layout | run 22 |
| top die 2:1 | 672.84 x 336.42 um | run 24 |

Closed: the specification, the reference and protocol models, the RTL of both
levels (frozen), the testbench with its twelve runs and two further benches,
constraints for both modes at both levels, coverage at both levels in CI, the
flow from RTL to GDS with an ECO stage on the routed database, the slice's
signed-off layout, and the top's layout, which in run 24 passed every sign-off check but slack,
electrical and the throughput goal: among them placement, macros, grid,
routing, IR drop, DRC, LVS, clocks, crossings, equivalence, gate-level
simulation and the level check on the signed-off slice.

RTL freeze: the RTL is frozen at commit 9dc1b53. The last changes were
called for by the top's timing after its clock tree: each slice's up level
and its event pulses are registered at the top before the credit logic and
the counters. Later RTL changes need a reason from a report, a review or a
failing test; none has been made since.

Open:

- Top timing (run 24): setup -112.9 ps at SS on 106 endpoints, all behind
  the response link from slice 7 to the collector. The ECO round repaired
  that link to +5.7 ps on estimated wires, and its detailed reroute in the
  same round added 118 ps. The top runs one ECO round, since a second one
  stopped in run 20 on a net whose global route it could not rebuild
  (RSZ-0074). Hold misses by 1.6 ps at FF on two distribution bits into
  slice 0. Flat timing agrees on setup (-111.9 ps) and adds hold misses of
  up to 9.2 ps at FF on 26 output ports, whose budget counts from the mean
  CORE_CLK arrival over all registers (403 ps at FF, flat), while the top's
  port registers arrive up to 84 ps earlier (`u_ingress.req_ready` at 319
  ps).
- Slew: 5 pins over the 320 ps limit at SS (worst 586.7 ps at the input of
  a buffer that the ECO's load split put half way along a link in a
  margin, whose input wire stayed too long for its driver).
- CORE_CLK insertion reaches 722.5 ps against 600 (mean 660 ps), and skew
  outside scheduled groups is 125.7 ps at SS and 187.5 ps at FF against
  100 (flat, run 24): the spine runs on single-width M5 at about 45 ps per
  100 um and reaches the slice pins at about 395 ps, and the slice's view
  states 304 ps inside the slice. The schedule has no offsets yet.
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
