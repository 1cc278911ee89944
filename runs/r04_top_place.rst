r04: top placement
==================

The top was placed in its 536.8 x 268.4 um outline with the eight partitions
as abstracts of the placed partition (r02), north copies at R0 and south
copies mirrored, and the top's own cells confined to the 37 um spine in
data-flow order (APB and command decode, address generator, coalescer,
tracker). Timing repair was off, so the paths show what the RTL needs.

.. list-table:: Worst paths at placement
   :header-rows: 1

   * - path
     - slack ps
   * - ``u_agen.select_stride`` to ``u_agen.reduce_sum``
     - -559.6
   * - ``l1_req_ready`` to the tracker's entry gates and due counts
     - -440 to -395
   * - ``l1_req_ready`` to the coalescer's open entry and descriptors
     - -340 to -220
   * - ``u_trk.ev_return`` to ``u_apb.count_returns``
     - -229
   * - ``u_trk.port_select`` to ``u_part0/bc_valid``
     - -134

Causes and fixes, all in the RTL:

- The address generator reduces sixteen partial products, the base and the
  offset in one stage. It gets a second reduction stage.
- ``l1_req_ready`` (420 ps input budget) reaches the stall of the coalescer
  and through it the tracker's enables. A two-entry request queue at the port
  keeps it to the queue's own registers.
- The counter events cross the whole spine to the APB unit. They get a
  register at its input.
- The one-cycle broadcast path from the return port register to the
  partitions gets a shallower tag lookup. It keeps its single cycle, since the
  latency of the specification is exact.

Placement itself is legal by the floorplan check, with two faults of the tool
worked round: ``check_placement`` stopped with a range error after detailed
placement, and the placement improver fails on fenced cells (DPL-0400), so it
is off at the top.

.. image:: pictures/tbl_top_place.png
   :width: 480
