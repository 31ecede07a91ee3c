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

The stage starts from the level's final database as a release recorded it.
Before every run, whether or not the edit is redone, the level's
``6_final.v``, ``.def``, ``.odb`` and ``.gds`` are checked against the
checksum file that ``metal_change_checksums`` names (``runs/run35.sha256``
by default), and a difference stops the stage before the edit. The stage then
runs these steps, each redone when the content of its inputs changes:

1. The edits are made in the final database. Every net that gains or loses a
   pin loses its wires. The patched database and its DEF are written.
2. A router session reads the patched DEF with every other net made special,
   its wires and vias as special shapes, so that the router sees them as
   fixed and moves none of them (wires marked FIXED are moved all the same).
   Only the changed nets are routed. When the router stops on a pin without
   an access point (DRT-1231), the net on that pin is taken out of the held
   set and the route is run again. Such a net is counted in the report as an
   untouched net that was rerouted. A violation that the router leaves
   between a changed net and a held one is handled as a check marker is
   (below): the held net is freed where it may be, else the box is blocked,
   and the round is repeated. Any other violation that the router leaves
   fails the route.

   The router does not judge corner spacing between its own wires and the
   held special shapes: run 39's route reported no violation, and sign-off
   found 21 Corner Spacing markers on M2 and M3, each between a rerouted net
   and a held one. So each round's wiring is spliced into the patched DEF and
   a second session reads the splice, where every net is regular, and runs
   the router's own rule check (``drt::check_drc``) in the 10 um tiles that
   hold new wiring, grown by 1 um. Run 39's 21 markers each lay at a patch
   that the router had added to a rerouted net's wire end, a few nm short of
   a held line end on the next track (gaps of 0 to 3 nm against a 20 nm
   corner spacing). So each patch that forms a marker's corner is first
   lengthened along the marker's shorter side until it passes the held
   corner by 1 nm, and the splice is checked again; on run 39's route this
   left no marker on a rerouted net. For a marker that remains, the held
   net is freed and routed with the changed nets in the
   next round, so that the router sees both, when it is a signal net between
   standard cells whose wiring reaches no layer above ``LEVEL_free_top``
   (M4 for the top, whose change already touches M4 and keeps V4 and
   above). Otherwise the marker's box becomes a routing obstruction on its
   layer in the next round's held copy. A freed net is counted with the nets
   that DRT-1231 frees. A marker between held nets alone is not the
   change's, since neither net's wiring changed; such markers are counted
   and left (the check read from the DEF finds some that sign-off's check of
   the base does not). A marker between two rerouted nets has its patch
   lengthened too, and one that remains keeps the round open, since a
   lengthened patch is not judged by the router. A marker of one rerouted
   net's own shapes is listed and passed: the same check finds such markers
   on untouched nets of the signed-off base in the same 10 um box and none
   in a smaller box round the spot (run 48), and sign-off's rule checks
   judge the layout. The route step ends when a check finds no other
   marker on a rerouted net, and fails after four rounds. ``reports/route_check.txt`` lists
   each round's markers, lengthened patches and obstructions, and the
   report lists freed nets with the untouched nets rerouted. After each
   round the freed nets and obstructions in force are written to
   ``work/route_state.txt``. ``LEVEL_route_start`` names such a file, for
   the route to start from an earlier route's state of the same change
   (``eco/acu_drain.route`` for the top). One check of the whole
   changed area in a single box took more than 19 GB and was stopped, so the
   check is tiled.

   An obstruction keeps the new wiring out of the gap between a held line
   end and the next track, which can leave a pin with no access: with all
   21 of run 39's markers made obstructions (run 40), the second round's
   router stayed at two shorts on M2 from its 41st iteration on, and the
   run was stopped. With 14 neighbours freed and 7 obstructions (run 41),
   it stayed at three violations and was stopped too. Lengthening cleared
   all 21 markers in one round (run 43). With the response credit, 215 nets
   on M2 to M4, lengthening with 15 held nets freed and 6 obstructions
   ended clean after six rounds over runs 49 and 50.
3. The routed nets' entries replace theirs in the patched DEF, and their
   wiring is written into the patched database, which keeps what a DEF
   cannot hold (``dont_touch``, LOCKED cells, bus order). The database, its
   DEF, the netlist and the SPEF are written.
4. The new DEF is compared with the level's, net by net: outside the rerouted
   nets every net's connections and wiring, every cell, pin, special net and
   via must be the same, and the DEF written from the database must be the
   splice. Any difference fails the stage.
5. The layers are derived from both wirings. For each changed and released
   net, the routing and cut layers of the wiring removed in step 1 (or 2, for
   a released net) are read from the level's DEF, and those of the new wiring
   from the changed DEF, a via counting for its cut layer and both metal
   layers. Every layer that the level's own wires, supply shapes and pins use,
   less those touched, is kept. ``reports/layers.txt`` lists both wirings net
   by net, and ``reports/kept_layers.txt`` holds the kept layers one a line,
   named as the ``[frozen]`` table names them. A via or layer that the kit
   does not define, or a rerouted net with pins and no wiring, fails the
   stage.
6. Setup and hold are read in ``func`` and ``shift`` at SS and at FF, one
   corner a session, on the extracted parasitics, before and after the
   change, overall and at the loads of each changed net. Shift is timed with ``scan_en`` free, as the
   flow's placement timing does.
7. The GDS is streamed by ``flow/gds.sh``, and ``reports/eco_report.txt``
   lists the base's checksums, the connections, the changed and released
   nets, the router's violations, the comparison, both wirings' layers, the
   slack and each step's run time and peak memory.

The stage reads the base from ``build/LEVEL``. To run it on a release build
that must not be remade, copy the final results and the slice's views with
their times and hold each with ``make -o FILE``.

Scan
----

A spare flop that a change takes into use must be stitched into a chain of
its clock. Its SE moves from the tie-low net to the chain's ``scan_en`` net,
its SI to the chain, and its QN to the next SI. SDFHx1 has only QN, so the
rest of the chain is inverted. ``scripts/scan_shift`` traces each chain's
length and inversions from the netlist and fails on a spare flop in use on no
chain. The hand-off writes ``LEVEL_scan.txt`` beside its netlist, traced from
that netlist:

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``chain``
     - chain index
   * - ``scan_in``, ``scan_out``
     - the port bits at its ends
   * - ``clock``
     - the clock of every flop on the chain
   * - ``flops``
     - length in flops, the slices' included
   * - ``inversions``
     - QN outputs and inverters from ``scan_in`` to ``scan_out``
   * - ``polarity``
     - ``inverted`` for an odd count, else ``true``

The top's hand-off is taken from the changed top (``handoff_top_dir``,
``build/acu_change`` by default).

Each change has its own sign-off configuration with the level's locked
limits, a ``[frozen]`` table whose start is the level's final database, and
``layers`` naming the layers that the change must leave as they are
(``signoff/acu_slice_trial.toml``).
