r06: partition after the RTL timing fixes, to global route
==========================================================

The partition was rebuilt from the RTL of commit ``0dd98cc`` onwards, which
registers a one-hot writeback slot select and the component for each lane at
the partition's pins (the path of r02 and r03), with the flow of commits
``020bfc3`` and ``cbab2fc``.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - cells
     - hold buffers
   * - placement (ideal clocks)
     - +45.9
     - 0
     - -9.1
     -
     - 32,182
     -
   * - clock tree
     - -1.17
     - -1.63
     - +4.38
     -
     - 32,752
     - 1,125 (2.10 % of cell area)
   * - global route
     - +0.14
     - 0
     - +6.05
     - 0
     -
     - 1,184

Synthesis to the clock tree took 10 minutes on 6 threads, and hold repair 57 s
against 25 minutes in r03.

Hold buffers. In r03, 4,177 of the 5,398 hold buffers (77 %) sat on scan
links from one flop's QN to the next flop's SI. Most linked pairs arrived
within 5 ps of each other, but 5,362 of the 6,369 links joined flops on
different leaves of the tree. Each such link takes the 5 % derate on both
branches below their common buffer, the 8 ps of hold uncertainty and the
repair margin, which is more than a direct QN to SI link has. The chains are
now stitched again after the tree is built, leaf by leaf in tree order, which
leaves about 850 links across leaves and cut the hold buffers to 2.1 % of the
cell area. The remaining buffers are on functional paths, the input ports
(the 256 bits of ``bc_data``) and the macro write pins.

Congestion. Global route ends with no overflow on any layer (M2 48.3 %, M3
46.3 %, M4 27.2 %, M5 16.2 %, M6 3.3 % of capacity, 313,189 um of wire). During
its iterations the lane element-buffer clock nets overflowed at the west and
east edges:

.. code-block:: text

   Vertical congestion ... clknet_0_u_lane0.g_element[*].element_clk
   capacity:21 usage:208 overflow:187, bbox (3.99,64.98)-(4.56,65.55)

Clock nets are held to M4 to M6, which leaves M5 as their only vertical layer,
and a quarter of M5 is power straps. Nine extra iterations cleared it.

Detailed route stopped four minutes in on the first attempt:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net net195 ...

with 1,664 ``DRT-0419 No routing tracks pass through the center of Term``
warnings, on every signal pin of the four ``u_park_lo`` macros. The macro's
28 um height is not a multiple of the 0.048 um M4 track pitch, so the upper
macro of each stacked column had its pins between tracks. The macro placement
now rounds each macro's origin up onto the track grid (commit ``708641d``),
after which no DRT-0419 warning remains. With the shift, the clock tree stage
reads -18.1 ps and hold -0.85 ps, and global route +0.13 ps and +6.02 ps.
Detailed route was restarted from that database.

Not run here: detailed route to the end, fill, GDS and the routed views, so
there is no DRC count yet.

.. image:: pictures/tbl_part_cts.png
   :width: 360
