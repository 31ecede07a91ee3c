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

![Placed top: eight slices at the east, the top's logic and SRAMs in the west region](doc/images/acu.png)

The picture is the placed top of run 7 of the run table in `runs/`, drawn by
`make top-picture` (`doc/images/acu_slice.png` is the slice, by
`make slice-picture`).

## Status

The design is not signed off. Both levels are built at full size through
global placement, and the slice also through a trial clock tree. Routing,
GDS and every sign-off check after placement are open, and each stands as a
row in `signoff/pending`.

Figures below come from commit ccf842e (the slice) and 05f12a1 (the top,
whose own RTL is unchanged since), and the runs named in the run table in
`runs/`. Mutant figures come from a clean-clone run of commit 5aa5b39.

| target (specification) | measured | where |
|---|---|---|
| CORE_CLK 1176 ps at SS, 5% OCV, slice placed WNS no worse than -60 ps | met, +7.2 ps worst setup slack | run 8, flow report |
| shift mode at 10 ns | met (0 ps) at both levels | runs 7 and 8 |
| top placed timing | -82.9 ps, TNS -0.72 ns | run 7 |
| CORE_CLK insertion under 600 ps from the corner | slice tree alone 343 to 417 ps; top trunk not built | run 9 |
| skew under 100 ps, offsets within 15 ps | not measured (no tree at the top) | open |
| hold buffers under 10% of cell area | not measured (no hold repair yet) | open |
| SLVT at most 32% of cells | slice 2.2%, top 4.7% (placed) | runs 7, 8 |
| ingress to merge at most 7 cycles | 6 from a running slice, 6 from an idle gated one | `scripts/latency` |
| throughput 1000 requests per 1000 cycles | 997 | `signoff run --only bench`, workload run |
| static IR drop 3% (1% slice, 2% top) | not measured | open |
| no unknown control output after reset | 0 of 20,808 samples | `scripts/xcheck` |
| mutants caught (85% of 30, 70% of 20 in control) | slice 28 of 30 and 19 of 20; top 29 of 30 and 20 of 20 (with the second bench) | `signoff run --only mutants` |
| cells: slice about 26,000, top about 16,000 | slice 36,052 placed, top 27,243 placed (own logic) | runs 7, 8 |
| slice outline 52% at 1.2:1 | 113.184 x 136.080 um core, 54.1% placed | `scripts/check_floorplan.tcl` |

Closed: the specification, the reference and protocol models, the RTL of both
levels, the testbench with its twelve runs and a second bench for mutants,
constraints for both modes at both levels, the flow through placement with its
floorplan and scan check, and the slice's placed timing.

Open: the top's response collector path (-82.9 ps placed), the slice's clock
insertion (343 to 417 ps leaves too little of the 600 ps limit for the
trunk), the clock trees and their schedule, routing, GDS and the full sign-off
at both levels, coverage, the throughput goal (997 against 1000), and the
project's scripts for flat timing, scan shift, insertion and skew, and the
clock schedule.

Four mutants survive. Three in the slice (bit 3 of the response FIFO's read
count, the error term of the update push, and a second lookup for an entry
already in timeout) show no difference at the ports that the tests could
find. The fourth holds the top's up level to the slices high. The top and the
slices leave reset through alike synchronizers, and the two-state bench does
not produce the one-cycle skew between them that the up level covers.

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator 5,
Icarus Verilog, KLayout's Python module, Python 3 with pytest, GNU make, and
rumur for the protocol models. The ASAP7 kit and the ORFS platform files are
used where they lie in `$FLOW_HOME`.

## Use

The test command, which CI runs, is:

    make -k -j3 THREADS=4 test

It runs `signoff run --only lock,design,bench,mutants` on both levels, the
slice flow through global placement with its constraint, macro and supply
checks, the floorplan and scan check, `signoff run --early` on both levels,
and the project's pytest suite.

Other targets: `make slice-place`, `make top-place`, `make slice-cts`,
`make model` (Murphi models, outside CI), `make signoff`. Stages are redone when
the content of their inputs changes. `build/` is a scratch folder.

## Layout

| folder | content |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `sim/` | behavioural models of the SRAM macros and the clock gate cell |
| `tb/` | top-level testbench |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tests/` | pytest suites, and in `tests/cases/` the inputs the project writes |
