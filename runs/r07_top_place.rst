r07: top placement after the RTL timing fixes
=============================================

The top was placed again from the RTL with the fixes of r04 (a second
reduction stage in the address generator, a two-entry L1 request queue,
registered counter events and a shallower tag lookup), against the views of
the partition of r06.

.. list-table::
   :header-rows: 1

   * - run
     - WNS ps
     - TNS ps
     - hold ps
     - cells
   * - A, fences on the units' flops only
     - -79.2
     - -302
     - +6.7
     - 34,738
   * - B, fences hold all of each unit's logic
     - -85.3
     - -14,262
     -
     - 34,769
   * - C, B with repair after legalization
     - -30.9
     - -47.7
     - +8.8
     - 34,795

In A only the registers carried their unit's name, so the fences held them
and the logic between them was placed outside, up to 56 um away. B fences all
of each unit's cells. It read -27.5 ps after repair at global placement and
lost up to 58 ps in legalization, which C repairs again. C is within the
47 ps (5 %) of the first pass (commit ``8481a0c``).

.. code-block:: text

   -30.9  u_trk.tail[*]$_SDFF_PN0_/QN -> u_trk.al_ready$_SDFF_PN0_/D
    -7.7  u_trk.port_select_south[*]$_DFF_P_/QN -> u_part4/bc_mask[*]
    -2.9  u_trk.port_select[*]$_DFF_P_/QN -> u_trk.hit_completes$_DFF_P_/D
    -1.7  u_trk.slot_busy[*]$_SDFFE_PN0P_/QN -> u_trk.g_slot_lanes[*].ready[*]

``check_placement`` had stopped with a range error on the gap in the rows
under the partitions. One-site rows there now close the gap.

Top clock tree. The trunk along the spine and the equal-wire H-tree to the
eight partition clock pins (commit ``72fbb70``) were tried on placement A
without repair. The partition clock pins arrive at 362 to 365 ps (slow) and
246 to 248 ps (fast), and four delay buffers at the clock pin bring the top's
registers to within 14 ps of the partitions' registers. The top's registers
spread from 551 to 700 ps at the slow corner, because the 97 clock gates and
the ungated flops sit on separate trees. The pin to partition register
insertion, about 363 + 285 = 648 ps, is over the 600 ps of the requirements,
so the tree needs fewer stages. Top clock tree synthesis with hold repair has
not been run.

.. image:: pictures/tbl_top_place.png
   :width: 480
