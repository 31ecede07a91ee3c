==========
RTL freeze
==========

The RTL of both levels is frozen at commit 9dc1b53. The first full passes of
both levels (runs 15 and 19) called for two changes at the top, both made
before the freeze:

* Each slice's ``out_up`` is registered at the top before the credit logic
  reads it (commit 70a0511). After the top's first clock tree the worst
  paths, -173.2 ps at SS, ran from a slice's up level across the die to the
  ingress register.
* The slices' event pulses are registered at the counters before the
  increment (commit 9dc1b53). After run 18's tree the worst path, -136.7 ps,
  ran from a slice's ``stat_open`` into a counter's carry chain.

Neither changes what the ports show. The top's bench, coverage and mutants
passed after each (lines 100%, branches 99.7%; mutants 90.0% by the main
bench alone after the counter run joined it). No path of run 20 calls for
another RTL change: its one setup miss is the memory channels' outputs,
which is a budget split between the levels, and its other misses are
physical.

Two known items are left to later changes with a reason from a report: the
throughput goal (997 against 1000 in the workload run, which needs more
issue bandwidth at the top or a deeper slice input queue), and the
surviving mutants listed in the README.
