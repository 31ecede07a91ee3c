================================
Spare cells and sign-off margins
================================

Run 34 took both levels from placement to GDS with spare cells (section
Spare cells of the specification) and with the routed repairs aimed at the
margins of release 1.1. It ran in a clone at 03e72e8 and then c208d7e, with
the synthesis, floorplan and supply grid of run 32 copied into its build
folder (the same netlists, byte for byte), so it is not a clean run.

Spares ahead of legalization
============================

The first form of ``flow/spares.tcl`` set each cluster's cells at its centre
after global placement and left them to the placement's legalization. Six
clusters fell in the slice's memory-side fence, and the legalizer moved
3,266 of the fence's cells by up to 27 um to make room for them. The
placement of run 32 and two trials on the same global placement give:

.. list-table::
   :header-rows: 1

   * - slice placement
     - legalized HPWL
     - change at legalization
     - global route
   * - run 32, no spares
     - 218,969 um
     - +7%
     - no overflow, 357,936 um
   * - spares ahead of legalization
     - 250,650 um
     - +22%
     - 1,435 overflows after 100 rounds, 415,915 um
   * - the same without the fence's clusters
     - 214,975 um (trial)
     - +7%
     - not run
   * - spares in the free sites (run 34)
     - 218,969 um
     - +7%
     - no overflow, 359,700 um

That run was stopped after its global route. Spares now go into the free
sites that legalization leaves, nearest their cluster's centre, so that no
design cell moves. The widest cluster spans 6.4 um in the slice and 6.9 um
at the top.

Hold at the ports
=================

The slice's hold at FF of +3.3 ps was on its ``scan_in[0]`` port path, where
the flow's final report read +14.7 ps. The port budgets count from the
register nearest the mean clock arrival, and the routed repairs and the final
report read the constraints before the extracted parasitics, so they picked
that register on unextracted wires: ``u_combine.operand_address_tag[27]``,
11.4 ps later at FF than the register that sign-off picks. With the
parasitics read first, the same session read +3.275 ps on run 32's slice,
against sign-off's +3.267. The flow now reads them first in its routed
repairs, its final report and after the tree, and repairs hold with a margin
of 12 ps.

Router stop in the ECO round
============================

The slice's first ECO round stopped in detailed routing::

  [ERROR DRT-1231] Pin u_input.slot\[2\].request\[20\]$_DFFE_PP_/D does not have access point

The round had not touched that flop or its net, and no spare cell stands
near it. ``flow/eco.tcl`` now takes the wires off the net of such a pin and
routes again, as the stage had to here once (net ``_06651_``).

Slice layout
============

With the spares in the free sites, the slice's global route had no overflow
(359,700 um against run 32's 357,936), and the router ended with no
violation after the second ECO round. The first round had to route again in
full once it had freed the net above, which left 17 violations that the
second round cleared. Sign-off of the final layout, in the clone at c208d7e:

.. list-table::
   :header-rows: 1

   * - figure
     - run 32
     - run 34
   * - func setup at SS
     - +17.5 ps
     - +29.3 ps
   * - func hold at FF
     - +3.3 ps (``scan_in[0]``)
     - +11.9 ps (``in_data[138]``)
   * - shift setup at SS
     - +687.6 ps
     - +641.6 ps
   * - worst slew at SS
     - 0.3177 ns
     - 0.2807 ns
   * - hold buffers (``scripts/hold_buffers.tcl``)
     - 2.16%
     - 2.73%, spares apart
   * - SLVT share (``scripts/vt_share.py``)
     - 3.32%
     - 3.12% with the spares, 3.19% without
   * - standard cells in the layout
     - 42,117
     - 42,571 and 952 spares
   * - spare cells
     - none
     - 56 clusters, 117.6 um², 2.07% of 5,666.9 um²

The load split of the ECO rounds took the two nets over 290 ps, and every
pin then stayed under 0.29 ns. The four named paths meet timing at SS and
FF, the scan shift passes with the 112 spare flops on no chain, and the
mutants are those of release 1.0 (28 of 30 and 20 of 20 by the main bench).

Sign-off passed 26 checks, DRC among them (36 of 168 windows, no marker
beyond the 14 rules that stock blocks break), and failed its grid and IR
checks::

  FAIL  grid         6 of 7 items passed, 36 s
        fail pins: 1680 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_43_inv_strong_0/VDD, ...
  ERROR ir           0 of 1 items passed, 1772 s
        error run: the current of spare_43_inv_strong_0, spare_40_oai22_0, spare_40_buf_0 and 837 more cannot be counted, since their supply pins are on no supply net

The 1,680 pins are those of the 840 spare gates and tie cells, which are
``dont_touch`` from the moment they are made, and ``global_connect`` passes
over such a cell. The spare flops, made ``dont_touch`` only after the tree,
were joined. ``flow/spares.tcl`` now joins each spare's supply pins when it
makes the spare (901154d), and the slice is being built again from
placement.

Trial metal-only change
=======================

``make slice-metal-change`` ran on a copy of run 34's final slice, in a clone
of its own, with ``eco/acu_slice_trial.change``: the spare inverters of
cluster 22, 4.2 um from the load, were put in front of the A pin of
``_45017_`` on net ``_00163_``. From the stage's report::

  nets changed and rerouted 4
  untouched nets rerouted 0
  router violations 0
  nets compared 43385
  layers of the new wiring M1 M2 M3 via:VIA12 via:VIA23

Every other net, cell, pin and supply wire compared equal with the base DEF.
Slack at the changed net went from +343.4 to +334.7 ps of setup at SS, and
the slice's worst setup and hold did not move. The whole stage took about
seven minutes at four threads, with a peak of 2 GB in its route.

``signoff run signoff/acu_slice_trial.toml``, whose ``[frozen]`` table
starts from the copy of run 34's final database and keeps ``base_layers``,
``pins``, ``outline`` and the layers V3 to M6, passed its frozen check (9 of
9: no cell added, removed, resized or moved, 4 nets rerouted, nothing changed
on V3 to M6) and its routing, equivalence and slack checks. Its grid check
failed on the base's spare supply pins, as run 34's did. The result is
scratch and not part of any release.
