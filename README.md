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

The picture is the routed top of run 20, drawn by `flow/picture.tcl` and
`flow/picture.py` as `make top-picture` does (`doc/images/acu_slice.png` is
the routed slice of run 15, by `make slice-picture`).

## Status

The design is not signed off. Both levels have been taken through every
stage to GDS and the whole of `signoff run`: the slice in run 15 and the top
in run 20, on the views of that slice. Every miss stands as a row in
`signoff/pending`. RTL freeze is declared (see below).

Figures below come from the runs named in the run table in `runs/`. The
slice's come from its final layout (run 15, flow of commit c6fe5eb) and its
whole `signoff run`, repeated at commit 9c4d0fa. The top's come from its
final layout (run 20, commits 9c4d0fa and d0eb0d0), its whole `signoff run`
and the project's own scripts. Commit 53749a9 then renamed the nets of the
top's link anchors, whose names clashed with their inverters' in the final
netlist, and the top has not yet been rebuilt on it.

| target (specification) | measured | where |
|---|---|---|
| CORE_CLK 1176 ps at SS, 5% OCV, both modes, SS and FF | slice: setup -3.1 ps on 2 of 11,453 endpoints, hold +10.1 ps; top: memory-channel outputs -83.7 ps at SS, every other path met in both modes (+3.0 ps setup at SS, +5.8 ps hold at FF), though 944 anchor nets had no parasitics (see Open) | `signoff`, runs 15 and 20 |
| CORE_CLK insertion under 600 ps from the corner | slice tree 279 ps (sign-off's latency); top: 619 to 756 ps (mean 659) flat at SS on a renamed copy of run 20, missed | run 15; run 20 |
| skew under 100 ps, offsets within 15 ps | slice 37 ps, port skew 26.7 ps; top 137 ps flat on the renamed copy, missed; no scheduled offsets | runs 15 and 20 |
| clock-pin slew at most 60 ps at TT | slice 117.6 ps on 78 memory-side flops; top 110.6 ps on 44 of 4,246 pins, missed | runs 15 and 20 |
| hold buffers under 10% of cell area | slice 3.43%; top 5.49% | `scripts/hold_buffers.tcl` |
| SLVT at most 32% of cells | slice 2.89%; top 3.31% | `scripts/vt_share.py` |
| static IR drop 3% (1% slice, 2% top) | slice 0.93% (6.5 mV); top not judged (see Open) | runs 15 and 20 |
| DRC and LVS | slice: no marker beyond the rules that stock blocks break (36 of 168 windows); top: no marker beyond the rules that stock blocks break (463 of 2,312 windows); connectivity LVS passes at both levels | runs 15 and 20 |
| ingress to merge at most 7 cycles | 6 from a running slice, 6 from an idle gated one | `scripts/latency` |
| throughput 1000 requests per 1000 cycles | 997 | workload run |
| no unknown control output after reset | 0 of 20,808 samples | `scripts/xcheck` |
| scan shift through every chain | slice 3 chains, 5,463 flops pass; top 27 chains, 47,950 flops pass on the renamed copy of run 20 | `scripts/scan_shift` |
| coverage 90% of lines and branches | slice 100% and 99.5%; top 100% and 99.7% | `signoff run --only coverage` |
| mutants caught (26 of 30, 14 of 20 in control) | slice 28 of 30 and 19 of 20; top 29 of 30, 27 of 30 by the main bench alone | `signoff run --only mutants` |
| cells: slice about 26,000, top about 16,000 | slice 38,774 in the final layout; top 33,142 standard cells in the final layout | runs 15 and 20 |
| slice outline 52% at 1.2:1 | core 113.184 x 136.080 um (die 113.400 x 137.160 um), 55.9% in the final layout | run 15 |
| top die 2:1 | 672.84 x 336.42 um | run 20 |

Closed: the specification, the reference and protocol models, the RTL of both
levels (frozen), the testbench with its twelve runs and two further benches,
constraints for both modes at both levels, coverage at both levels in CI, the
flow from RTL to GDS with an ECO stage on the routed database, the slice's
layout, which passes every sign-off check but the three below, and the top's
layout, which in run 20 passed placement, macros, grid, routing, antenna,
DRC, LVS, corners, the SDC checks, constraints and exceptions (crossings and
parasitics passed in run 19).

RTL freeze: the RTL is frozen at commit 9dc1b53. The last changes were
called for by the top's timing after its clock tree: each slice's up level
and its event pulses are registered at the top before the credit logic and
the counters. Later RTL changes need a reason from a report, a review or a
failing test.

Open:

- Slice: setup -3.1 ps on two memory-port inputs, clock-pin slew on the
  memory-side flops (the router keeps its clock layers only for clock nets
  without register pins, so every leaf net is routed on M2 and M3), and 97
  pins over the Liberty slew limit, which the ECO's `repair_design` leaves
  because it has no wire estimate on a routed database. A trial of leaf
  placement and load splitting (run 18s) cut the slew misses to 17 and the
  clock slew to 88.6 ps but cost the memory inputs 77 ps, and was not adopted.
- Top: run 20's final netlist declares 944 names twice (each link anchor's
  inverter and its new net share a name, which Verilog forbids), so
  sign-off could not read it for gate-level simulation, equivalence, RTL
  and structure checks, crossings, power and IR, its extraction left those
  944 nets without parasitics, and the project's flat timing, insertion and
  skew and scan shift scripts failed on it. The floorplan now names them
  apart (commit 53749a9); the top must be rebuilt. Run 19, before that
  change, passed crossings and timed every internal path in both modes.
  The memory channels' outputs miss by 83.7 ps at SS: the top has no
  MEM_CLK register, so its memory budget counts from the ideal edge, while
  the slice's counts from its own mean MEM_CLK arrival, about 100 ps later;
  the slice's memory budget must count from its `mem_clk` pin. Clock-pin
  slew and 6 pins over the slew limit have the same causes as in the slice.
  Timed flat on a copy of run 20 with those nets renamed by hand (outside
  make, record *Top links along the margins*), the top misses setup by
  69.4 ps at SS on the response links, whose slice registers arrive about
  90 ps after the top's (the tree was balanced on placement estimates), and
  by 114.5 ps on the memory inputs, which carry the top's hold buffers; hold
  misses by 1.6 ps at FF on one path.
- CORE_CLK insertion at the top reaches 756 ps against 600 (mean 659 ps,
  skew 137 ps, flat on the renamed copy): the spine runs on single-width M5
  at about 50 ps per 100 um, and the routed slice's view states 341 ps inside
  the slice.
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
