Metal-only changes
==================

A late functional fix is made in the metal layers alone, on spare cells that
the release already holds. The change is written as a change file in this
folder, and ``make slice-metal-change`` (or ``top-metal-change``) applies it to
the level's final database. No cell is added, removed, moved or resized, and
only the nets whose connections change get new wiring. The level's own results
in ``build/LEVEL/`` are only read: the changed layout goes to
``build/LEVEL_change/``, or to the folder that ``slice_change_dir`` or
``top_change_dir`` names. The change file is chosen with ``acu_slice_change``
or ``acu_change`` (for the slice, ``eco/acu_slice_trial.change`` by default).

Change files
------------

A change file is read line by line. A ``#`` starts a comment, and blank lines
are skipped. Names are those of the DEF, escapes included
(``u_entries.entry\[15\].count\[0\]$_DFFE_PP_``), and a pin is written as
``INSTANCE/PIN``.

.. list-table::
   :header-rows: 1

   * - statement
     - meaning
   * - ``new_net NAME``
     - creates a signal net that no cell uses yet
   * - ``disconnect INSTANCE/PIN``
     - takes the pin off its net
   * - ``connect INSTANCE/PIN NET``
     - puts a free pin on an existing or new net
   * - ``layers M2-M3``
     - keeps the new wiring within these routing layers (optional)

The edits are made in file order. A pin must be disconnected before it is
connected again, so every move is written out. The stage stops on a name that
does not exist, a supply pin, an input that is left open, a net with two
drivers or with loads and no driver, and on any line it does not read.
``dont_touch`` on a spare is lifted for its own edit and set again.

Stage
-----

The stage runs these steps, each redone when the content of its inputs
changes:

1. The edits are made in the final database. Every net that gains or loses a
   pin loses its wires. The patched database and its DEF are written.
2. A router session reads the patched DEF with every other net made special,
   its wires and vias as special shapes, so that the router sees them as
   fixed and moves none of them (wires marked FIXED are moved all the same).
   Only the changed nets are routed. When the router stops on a pin without
   an access point (DRT-1231), the net on that pin is taken out of the held
   set and the route is run again, at most three times. Such a net is
   counted in the report as an untouched net that was rerouted. The route
   fails on any violation that the router leaves.
3. The routed nets' entries replace theirs in the patched DEF, and their
   wiring is written into the patched database, which keeps what a DEF
   cannot hold (``dont_touch``, LOCKED cells, bus order). The database, its
   DEF, the netlist and the SPEF are written.
4. The new DEF is compared with the level's, net by net: outside the rerouted
   nets every net's connections and wiring, every cell, pin, special net and
   via must be the same, and the DEF written from the database must be the
   splice. Any difference fails the stage.
5. Setup at SS and hold at FF are read in ``func`` and ``shift`` on the
   extracted parasitics, before and after the change, overall and at the
   loads of each changed net. Shift is timed with ``scan_en`` free, as the
   flow's placement timing does.
6. The GDS is streamed by ``flow/gds.sh``, and ``reports/eco_report.txt``
   lists the connections, the changed and released nets, the router's
   violations, the comparison, the slack and each step's run time and peak
   memory.

Each change has its own sign-off configuration with the level's locked
limits, a ``[frozen]`` table whose start is the level's final database, and
``layers`` naming the layers that the change must leave as they are
(``signoff/acu_slice_trial.toml``).
