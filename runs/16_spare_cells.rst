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
