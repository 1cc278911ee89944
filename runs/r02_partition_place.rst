r02: partition placement
========================

The partition was placed in its 124.2 x 110.7 um die with the eight park
macros in two back-to-back columns (lanes 0 and 1, lanes 2 and 3), scan flops
swapped in after floorplan and four chains stitched by placement. Utilization
at the start was 52 %.

Without setup repair the worst path was -126.6 ps (TNS -15,638 ps). Repair at
placement brought it to -1.25 ps, and the settings kept for the flow to
-7.4 ps. The worst path starts at the ``ws_slot`` input register, whose select
fans out to the element buffers of all four lanes through a chain of large
buffers, and ends in unpack stage 1:

.. code-block:: text

   67.56   67.56 v ws_slot_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   40.76  108.46 v place11000/Y (BUFx10_ASAP7_75t_L)   fanout 11
   53.77  165.90 v place10998/Y (BUFx8_ASAP7_75t_L)    fanout 59
   ...
          896.1    data arrival time, u_lane0.u_unpack.s1_leading[0]/D
          888.8    data required time
           -7.4    slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - settings
     - WNS ps
     - TNS ps
     - cells
   * - no setup repair
     - -126.6
     - -15,638
     - 35,900
   * - repair at zero margin
     - -1.25
     - -2.7
     - 35,945
   * - kept settings
     - -7.4
     - -7.4
     - 35,568

The placed partition is within the 47 ps (5 %) that the first pass allows.
``signoff run --early`` on this database gave SIGNOFF PARTIAL with lock,
placement (taps), sdc, constrained and exceptions passing, and the floorplan
check passed. The fix of the path, a registered slot select for each lane at
the partition's pins, follows in the RTL.

Not run here: global and detailed routing.

.. image:: pictures/tbl_part_place.png
   :width: 360
