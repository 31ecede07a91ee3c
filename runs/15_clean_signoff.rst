=================
Clean sign-off run
=================

Run 30 ran ``make -k -j4 THREADS=8 signoff`` in a fresh clone of b6a5a58
with an empty build folder. The RTL is that of 964fed8 (input queue depth
10), the slice has its own CORE_CLK tree, and the top's register tree stands
30 ps after the slices' mean arrival at SS. The slice reached GDS in
74 minutes and its whole ``signoff run --record`` ended in SIGNOFF PASS. The
top reached GDS 105 minutes later, after one ECO round, and its sign-off
failed the electrical check on two pins. Every project script on the final
layouts passed, and so did every hand-off read-back.

Top slew miss
=============

From the top's sign-off of run 30::

  FAIL  electrical   7 of 13 items passed, 134 s
        fail slew/func/SS: 2 pins over; worst eco1_split_2117579/A 0.39 ns (at most 0.32), place12532/Y 0.3227 ns (at most 0.32)
        fail slew/func/FF: 1 pins over; worst eco1_split_2117579/A 0.3605 ns (at most 0.32)

Both nets carry a bit of the request bus (``in_data[82]`` and
``in_data[13]``) to six and four slices. The ECO's load split
(``flow/split_loads.tcl``) had put the farther half of ``in_data[82]``'s
loads (slices 3, 6 and 7) behind a BUFx6f at their centre. That centre lies
over slice 6, so legalization moved the buffer into the channel north of
slice 7, 259 um from its driver (``place12227``, a BUFx6f). The buffer's own
input wire then broke the limit. The top ran a single ECO round, so the slew
after the split was never measured on extracted wires. The slice runs two
rounds and had no such miss.

The top now runs a second ECO round from the first round's extraction, as
the slice does (``acu_eco_rounds`` in the Makefile, 5b3eec1). The note that
had kept the top at one round dated from run 20, when a second round stopped
in setup repair (RSZ-0074).

Run 30 was stopped in the top's sign-off while its DRC deck ran, once the
slew miss was known, so the top's DRC, goals and record of run 30 were not
read.

Run 31
======

Run 31 is the same build folder, brought to 5c10a91 (the second ECO round,
the bench's ``waiting_slots`` phase and documents) and run again with
``make -k -j4 THREADS=8 signoff``. Every stage whose inputs had the same
content was kept, so the slice's layout and views are run 30's, and the top
was redone from its ECO stage. It is not a fresh clone. The slice's
sign-off ran again with the new bench and passed, with the room-wait
survivor of run 30 caught.

Slice, runs 30 and 31
=====================

Slack is sign-off's, with the 5% derates and the locked uncertainties. Every
TNS is zero.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mode
     - SS (setup, hold)
     - TT (setup, hold)
     - FF (setup, hold)
   * - func
     - +17.5 ps, +19.9 ps
     - +157.1 ps, +14.0 ps
     - +222.2 ps, +3.3 ps
   * - shift
     - +687.6 ps, +19.9 ps
     - +793.6 ps, +14.0 ps
     - +849.8 ps, +3.3 ps

The worst hold at FF is the port path from ``scan_in[0]`` into the update
FIFO's chain, and the worst internal hold is 19.9 ps at SS. Flat timing at
the top (below) keeps 9.9 ps of hold at FF with the slices inside.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Slice
   * - CORE_CLK from the slice pin, SS
     - 215.9 to 251.8 ps, mean 229.9 ps (``scripts/schedule_paths.tcl``)
   * - port registers, spread from their mean
     - 19.8 ps at SS, 19.0 ps at FF (sign-off, at most 58.8 ps)
   * - clock-pin slew at TT
     - 38.4 ps (at most 60)
   * - IR drop
     - 0.85% VDD, 0.92% VSS, at the tag SRAM ``u_lookup.u_tag0``
   * - DRC
     - no marker beyond the 14 rules that stock blocks break (36 of 168
       windows)
   * - cells
     - 40,624 synthesized, 42,117 placed, 59.8% of the core
   * - hold buffers, SLVT
     - 2.16% of cell area, 3.32% of cells
   * - mutants caught
     - run 30: 27 of 30 with both benches, 26 by the main bench alone;
       run 31: 28 of 30 and 27; control logic 20 of 20 and 19
