r29: the broadcast registers at the middle of the spine, the gated clock trees in their fences
==============================================================================================

r29 is the top of the flow of commit ``5b15996`` on r24's partition views,
run in the main build from its placement stage to its clock tree (synthesis
and floorplan hash the same as r28's), and through its global route stage in
trials of their own. The partition is r24's, unchanged. Its aims were r28's two open
items: flat timing's broadcast budget (477.9 ps outside the partition against
450 ps at ``u_part0/bc_data[106]``) and the one partition input pin over its
slew limit (``u_part0/bc_data[61]``, 101.4 ps against 100 ps). Both lie on
the broadcast's way to ``u_part0``, the farthest partition.

What r28 showed
---------------

The 266 registers of the shared broadcast (``bc_data``, ``bc_entry``,
``bc_slot`` and ``bc_valid``, each net on all eight partitions) sat at x 448
to 481 um, beside the return port registers at the east end of the tracker.
Their loads run from x 48 to 469 um, so the wire length that the placer
minimizes is the same anywhere between them, and the one-to-one nets from the
port registers pulled them east. From there the path to ``u_part0`` crossed
415 um and ten buffers (r28's flat timing, slow corner, ps)::

   517.4 ^ u_trk.bc_data[106]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   611.2 ^ u_trk.bc_data[106]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   636.1 v _28450_/Y (INVx4_ASAP7_75t_L)
   678.9 v place13616/Y (BUFx6f_ASAP7_75t_SL)
   ...
   899.6 v place13610/Y (BUFx6f_ASAP7_75t_SL)
   983.8 v wire19867/Y (BUFx5_ASAP7_75t_SL)
  1041.7 v u_part0/input524/Y (BUFx2_ASAP7_75t_R)

The registers' inputs, straight from the port registers, had at least
559.9 ps of setup slack at the slow corner in r28's sign-off (``bc_valid``
316.6 ps, ``bc_slot`` 504.8 ps), so a longer wire on that side costs
nothing.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - commit
   * - placement: after global placement the broadcast registers, found from
       the partitions' ``bc_*`` pins (all but ``bc_mask``), move with the
       inverter behind each to the west end of the tracker's fence (x 267.8
       to 276.0 um, every other row), and the buffer trees that the
       timing-driven placement gave their nets (2,341 buffers) are taken
       out, so that the repair after it buffers them from there
     - ``d24134a``
   * - clock tree: every buffer below a clock gate that lies in a fence
       joins the fence and goes to the centre of its loads (below)
     - ``800739d``
   * - clock tree: no double-spaced routing rule on any clock net
       (``-apply_ndr none``)
     - ``800739d``
   * - global route: one net held out of the repair for a fault of the
       router (below)
     - ``ab939e0``, ``5b15996``
   * - the top's detailed route at 14 threads (``TOP_ROUTE_CORES``)
     - ``479f888``

Three ways of placing the registers failed first, each at its first stage:

- A fence of their own between the coalescer and the tracker: the
  timing-driven placer's buffers on their nets joined the fence (457 um2
  against the registers' 110 um2) and global placement diverged
  (GPL-0307).
- The registers held (FIRM) at the tracker's west end through global
  placement: it diverged in the same way.
- Moved after global placement with ``remove_buffers`` on the list of the
  2,341 tree buffers: the command removed 17,949 buffers, then 13,578 when
  given their names, which took the scan enable's tree with them; its
  rebuilt tree was a chain of 50 buffers (placement ended at -480.0 ps on
  ``u_trk.port_data[59]/SE``). The step now moves each tree buffer's loads
  to its input net and deletes it.

Placement
---------

With the step, the placement's setup repair (budget views, slow corner,
placement wires, 20 ps margin) ended at +20.1 ps after resizing and +20.0 ps
after legalization (r28: -22.8 ps at ``u_part0/bc_data[72]`` and +0.2 ps).
An own probe on the placed database without the margin:

.. list-table::
   :header-rows: 1

   * - placement, ideal clocks, slow corner
     - r28
     - r29
   * - worst budget slack
     - -11.0 ps
     - -5.8 ps
   * - arrival at ``u_part0/bc_data[106]``
     - 464.9 ps (eight buffers)
     - 398.4 ps (three buffers)

Clock tree and first global route
---------------------------------

The first clock tree on r29's placement put the top's register pins at 478.8
to 535.3 ps (slow, placement wires; r28 479.0 to 535.0 ps). Its first global
route did not clear: after 30 congestion iterations and 15 more it still had
5,679 of overflow in 499 gcells, nearly all of it at x 380 to 400 um and y
110 to 130 um, in the free strip between the tracker's fence and the south
partitions. There the roots of the trees below the tracker's 64 entry gates
(BUFx16f, named ``clkbuf_0_u_trk.g_entry[N].entry_clk``) and 33 buffers
below them lay in 18 x 2 um, 14 um under their gates. The tree builder
places them at their loads' centre, and legalization pushed them out of the
fence into the nearest strip. r28 had the same 64 roots in the same place,
and its first route needed 13 congestion iterations to clear; r29's added
wires in that part of the spine (the broadcast to the east partitions and
the registers' inputs) took it over the edge. The route was stopped, and a
step in the tree script now places every buffer below a clock gate in its
gate's fence, at its loads' centre (628 buffers; the top's register pins
then span 476.5 to 516.0 ps).

The second first route did not clear either: the spot moved with the roots,
to x 380 to 400 um and y 130 to 140 um among the gates (2,812 of overflow in
181 gcells after 15 iterations, up to 814 of usage against 18 of capacity in
one gcell). Every gcell there listed the gates' output nets and their roots'
nets, which the tree builder routes with a double-spaced rule by default,
and the router took the rule off one of them to reduce congestion
(GRT-0273). With no such rule (``-apply_ndr none`` in the tree builder's
arguments) the same tree clears (51 of overflow after 5 iterations, 21 after
10, 5 after 15).

Global route
------------

The first route cleared in 19 congestion iterations (13 in r28), on the
budget views and the scaled layer values:

.. list-table::
   :header-rows: 1

   * - first route
     - r28
     - r29
   * - setup
     - -125.5 ps, TNS -74.2 ns
     - -81.2 ps, TNS -16.2 ns
   * - hold
     - -68.8 ps
     - -62.8 ps
   * - slew violators
     - 606
     - 285

The first repair after it then stopped with a fault of the router
(``[ERROR GRT-0183] Net _03362_: heap underflow during 3D maze routing``)
after 186 buffers, on a net of seven pins in the tracker (a scan link and
four logic inputs over 50 um). OpenROAD's later releases keep such a net's
old route instead of stopping. Trials on r29's tree, each from the same
clock tree database in a folder of its own:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - the repair taken once more after ending and restarting the
       incremental routes
     - stopped again, on ``GRT-0172`` (invalid index)
   * - ``-critical_nets_percentage 0`` on the first route
     - the same stop on the same net
   * - ``-congestion_iterations 0`` on ``-start_incremental``
     - the same stop on the same net
   * - the first route without the resistance-aware layer assignment
     - passes; first route -181.4 ps, TNS -114.9 ns; after repair
       -170.9 ps, TNS -131.9 ns, 4 slew violators at the end
   * - the net held out of the repair (``set_dont_touch``), with and
       without ``-congestion_iterations 0`` on ``-start_incremental``
     - both pass, with the same figures at every step (the option does not
       reach the repair's own reroutes); see below

The stage now holds that net out of its repair (``TOP_GRT_HELD_NETS``).
The trial without the option is the committed stage:

.. list-table::
   :header-rows: 1

   * - step
     - r28
     - r29 trial
   * - setup repair, 400 iterations and the TNS phase
     - -222.3 ps
     - -85.3 ps at ``u_part3/ds_valid[0]``
   * - pin hold
     - 1,901 cells at 652 pins
     - 1,038 cells at 562 pins
   * - after the repairs and the incremental route
     - -146.3 ps, TNS -71.8 ns, hold -7.2 ps
     - -157.6 ps, TNS -32.5 ns, hold -0.3 ps
   * - after the last hold repair
     - 0 slew violators
     - 0 slew violators

The incremental route after the repairs lost 72.3 ps against the setup
repair's own estimate, where r28's gained 76.0 ps. The cause was not read.

Detailed route (trial)
----------------------

The committed stage's database was routed in the same trial folder at 10
threads, which is not the main build's 14 (``TOP_ROUTE_CORES``):

.. list-table::
   :header-rows: 1

   * - detailed route
     - r28 (10 threads)
     - r29 trial (10 threads)
   * - violations after iterations 0 and 1
     - 15,392 and 2,054
     - 13,598 and 1,964
   * - end
     - 0 violations after 2 h 01 min
     - 0 violations after 21 min; 723,934 um of wire, 544,111 vias

From the router's log::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 02:35:37, elapsed time = 00:19:04, memory = 7612.15 (MB), peak = 9477.23 (MB)
   [INFO ANT-0002] Found 0 net violations.

No clock net carries a spaced rule any more, and the first route's spot at the
entry gates is gone; which of the two made the route six times faster was
not taken apart.

The eco steps then ran on that routed trial database (the eco's own
extraction, budget views):

.. list-table::
   :header-rows: 1

   * - eco
     - r28
     - r29 trial
   * - before the swaps
     - -140.9 ps, hold +2.0 ps
     - -135.7 ps, hold -1.3 ps
   * - after the eco's swaps
     - -120.7 ps, hold +8.0 ps
     - -83.9 ps, hold +0.4 ps
   * - after ``eco_vt``
     - -82.0 ps, TNS -2.2 ns, hold +8.0 ps
     - -29.7 ps, TNS -82.0 ps, hold -24.2 ps; 247 SLVT cells

``eco_vt`` found 27 endpoints under its 8 ps hold margin that no swap
helped. An own probe on the trial's database (fast corner, the eco's
written constraints ``5_route.sdc`` and the partition's fast view, the
eco's extraction) put the worst of them at the block's input port
registers, not on the held net: ``u_cmd.g_index[0].entry_beat[103]/D`` at
-14.0 ps and ``u_trk.port_data[252]/D`` at -3.6 ps, 17 endpoints under
0 ps, every one behind ``cmd_data`` or ``ret_data``.

Cause (found in the next session): ``eco_vt.tcl`` sourced the flow
constraints before it read the eco's parasitics, so ``at_mean_arrival``
chose the port budgets' reference register on wires without parasitics, as
flat timing once did. The step therefore began at hold -25.0 ps on the same
database on which the eco before it had ended at +0.4 ps, and it wrote that
reference into ``5_route.sdc``, which the probe read. Two own probes on the
trial's database with the committed ``tbl_top.func.sdc`` read after the
eco's extraction, as the sign-off reads it, give the input ports' worst
hold as +4.9 ps (fast corner alone, ``u_cmd.g_index[0].entry_beat[103]``)
and +4.3 ps (slow and fast corners in one session, budget views). The
step now reads the parasitics first (commit ``deae8d7``). Repeated on the
trial's routed database (eco and ``eco_vt`` again, folder of its own):

.. list-table::
   :header-rows: 1

   * - ``eco_vt``
     - parasitics after the constraints
     - parasitics first (``deae8d7``)
   * - at its start
     - -83.9 ps, hold -25.0 ps
     - -83.9 ps, hold +0.4 ps
   * - hold swaps
     - 28 registers to regular threshold
     - 4 registers
   * - setup swaps
     - 469 cells one threshold faster
     - 479 cells
   * - at its end
     - -29.7 ps, TNS -82.0 ps, hold -24.2 ps; 247 SLVT cells
     - -29.7 ps, TNS -82.0 ps, hold +4.0 ps; 241 SLVT cells

The eco's slew report lists ``wb_n_dest[11]`` at 373.6 ps, an output port
that the sign-off's port load passed in r28.

Not done
--------

- r29 was not routed in the main build, and its eco, sign-off, flat timing,
  clock report and own checks, and so the broadcast budget and the slew pin
  that were its aims, are left to the first full run of this flow, which is
  the release run from a clean checkout.
- The held net's slew and timing are as the first route left them and
  were not read.
- The budget views' worst setup after the stage is on the descriptor valid
  into ``u_part3``; its cause was not read.

The partition was rebuilt from a clean checkout in a folder of its own to
see that it repeats: its LEF and its three Liberty views came out byte for
byte the same as r24's, and its GDS differs only in the file's dates. The
synthesized netlists differ only in the source paths of their attributes.

.. image:: pictures/tbl_top_r29_place.png
   :width: 600

r29's placement (``make picture``). The broadcast registers are the dense
column at the west end of the tracker, near the middle of the spine.
