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
ends in SIGNOFF PASS. The top is not: @TOPVERDICT@ Every miss stands as a row in
`signoff/pending`. RTL freeze is declared (see below).

Figures below come from the runs named in the run table in `runs/`: the
slice's from its final layout (run 22) and its whole `signoff run` at commit
08a4179, the top's from its final layout (run 24, commit @TOPCOMMIT@, on the
views of run 22), its whole `signoff run` and the project's own scripts. The
slice's inputs are the same at both commits.

@TABLE@

Closed: the specification, the reference and protocol models, the RTL of both
levels (frozen), the testbench with its twelve runs and two further benches,
constraints for both modes at both levels, coverage at both levels in CI, the
flow from RTL to GDS with an ECO stage on the routed database, the slice's
signed-off layout, and the top's layout, which @TOPCLOSED@

RTL freeze: the RTL is frozen at commit 9dc1b53. The last changes were
called for by the top's timing after its clock tree: each slice's up level
and its event pulses are registered at the top before the credit logic and
the counters. Later RTL changes need a reason from a report, a review or a
failing test; none has been made since.

Open:

@OPEN@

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
