==================
Top placed timing
==================

The top was placed with the slice's LEF and Liberty views written from the
placed slice (one session for each corner), so paths into and out of the
slices are estimates until the slice is routed.

Run 5 read ``wns max -307.5``, TNS -34.9 ns, on the response path::

  u_response_collector.link[3].u_skid.head_valid  (skid buffer beside slice 3)
  ... arbiter, 104-bit select, wires of 137 and 61 ps ...
  u_response_fifo.stage_data0[103]                 1411.2
  -307.5   slack (VIOLATED)

The skid buffers stand between the slices and the west region, and the
arbitration, the data select and about 500 um of wire shared one cycle. An
output register was added to the collector. Run 6 read ``wns max -798.9``:
the collector's load condition still used the response FIFO's full flag, so
the path now ran from the FIFO in the west to the skid buffers and back.
The collector now keeps a registered copy of a room flag that the FIFO raises
while it has more than eight free rows, so that every word that the collector
sends is taken and no path crosses the die twice in one cycle.

The reserved bits of every ``memK_req_data`` were constant slice pins, which the
slice view gives no arc, so they read as unconstrained. The top now drives them
to 0 itself.

Run 7 read ``wns max -82.9``, TNS -0.72 ns:

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - worst path
   * - 5
     - -307.5
     - -34.9
     - skid buffer to response FIFO
   * - 6
     - -798.9
     - -650.9
     - FIFO full flag to collector register
   * - 7
     - -82.9
     - -0.72
     - collector room flag through the arbiter and select to the collector register

What is left is the arbitration and the 104-bit select over skid buffers that
the placer spreads along the response links. Keeping the skid buffers and the
collector together near the response FIFO, by a placement region, is the next
step. The slice views in these runs come from the placed slice of run 3.
