r21: the top's fourth pass
==========================

The top was rebuilt from its clock tree stage in the main build (RTL of
``2d5a773``, flow of ``d9dfb77``) on the views of the signed-off partition.
Synthesis, floorplan and placement are r20's, since none of their inputs
changed. The partition did not run again.

Cause found in r20
------------------

r20's sign-off failed its clocks check on the port registers (60.2 ps off
their mean at the fast corner, limit 47.2 ps). Its worst hold misses were on
the same registers, and its worst slew pins were the inputs of the top's
clock buffers. All three came from one net. An own probe of r20's routed
database, run with the sign-off's extracted wires, sorted the port registers
by their leaf net. The latest leaves (368 to 394 ps against a mean near
310 ps, fast corner) all hung on ``clknet_2_3__leaf_clk_regs``. This is a
feed net of the tree builder's. One BUFx8 at x = 390 um drove 46 leaf
buffers on it, over 221 um to x = 528 um. The wire delay to the farthest was
113.6 ps and the slew at the leaf buffers' inputs 396 to 448 ps (slow
corner). Most of those 46 loads were copies that the tree script's
wide-leaf and far-leaf steps had added. Each copy hangs on its leaf
buffer's input net, so the steps had piled them onto one feed net, and no
step looked at a feed net's own load. The same net launched r20's worst
setup path (``u_trk.port_select_south[46]`` clocked at 570.7 ps against a
register mean of 511 ps).

Changes
-------

.. list-table::
   :header-rows: 1

   * - stage
     - change
     - cause in r20
   * - clock tree
     - feed nets: a net with buffers among its loads that has more than 16
       loads, or more than 60 ps of slew at a load (slow corner, placement
       wires), gets a level of buffers. Its loads are cut into runs along
       its longer side, at most 16 loads and 40 um a run. Each run gets a
       BUFx12f placed among it, and the net's driver becomes a BUFx16f.
       A net whose loads would each get a buffer of their own is left
       alone (``TOP_FEED_FANOUT``, ``TOP_FEED_SLEW``, ``TOP_FEED_RUN``)
     - one BUFx8 fed 46 leaf buffers over 221 um
   * - global route
     - the repair's slew and capacitance margin goes from 10 % to 25 %
       (``TOP_GRT_SLEW_MARGIN``)
     - r20's routed extraction left 25 data pins over the 320 ps limit
       after the stage's repair (``wb_n_comp[1]`` 427 ps, the
       ``l1_req_ready`` wire 356 ps)

Clock tree
----------

A trial of the new step on r20's placement (own build folder, without the
rule that leaves alone a net whose loads would each get a buffer; it had
put each of the register root's four loads on a buffer of its own) ended the tree stage at setup -78.1 ps (TNS -4.1 ns) and hold
-44.8 ps, against r20's -136.1 ps (-11.9 ns) and -66.4 ps. In the main
build the step split 77 feed nets onto 168 buffers. Among them were
``clknet_2_3__leaf_clk_regs`` (46 loads, 381 ps of slew on placement wires,
now on 5 buffers) and ``clknet_2_0__leaf_clk_regs`` (27 loads, 644 ps). The
leaf nets then lay between 388.8 and 525.5 ps before the leaf steps (r20:
402.3 to 622.5 ps), and no late leaf needed a repeater (r20: 48). The leaf
steps added 1,183 leaf buffers (r20: 1,666).

.. list-table:: After the tree stage, placement wires (main build)
   :header-rows: 1

   * - figure
     - r20
     - r21
   * - top registers, slow min / mean / max (ps)
     - 514.8 / 534.9 / 565.8
     - 505.9 / 521.9 / 546.1
   * - top registers, fast min / max (ps)
     - 302.7 / 363.4
     - 302.6 / 341.3
   * - partition clk pins, slow (ps)
     - 260.4
     - 261.0
   * - setup WNS / TNS
     - -136.1 ps / -11.9 ns
     - -75.8 ps / -0.75 ns
   * - hold WNS
     - -66.4 ps
     - -44.2 ps

Global route and detailed route
-------------------------------

The global route stage took 9 minutes (r20: 27). The first route, with the
layers chosen by resistance, had no overflow. On its wires setup was
-35.5 ps and hold -42.1 ps, with 117 slew violators (r20: -111.4 ps,
-53.3 ps, 358). The repair inserted 244 buffers for slew and 125 hold
buffers. After the incremental route of its cells, setup was -36.6 ps
(TNS -0.28 ns), hold -2.0 ps and 11 slew violators. The second hold pass
inserted one buffer and ended at hold +6.2 ps. The worst setup path at that
point was an input port: ``cmd_data[127]``, through a hold buffer (163 ps)
and an input buffer resized to a hold cell (150 ps), into
``u_cmd.g_index[2].entry_beat[127]``. The global route's congestion report
gave 0 overflow on every layer (M2 29.1 %, M4 29.2 %, M6 25.5 % of capacity).

The detailed route converged in 83 minutes at 10 threads. Its violations
went from 12,316 after the first pass to 1,769, 1,102, 15 and 0 (r20: 144
minutes from 15,769). On its extracted wires setup was -75.7 ps and hold
-8.8 ps. The eco's threshold swaps (228 cells to low threshold for setup,
123 to regular for hold) left setup at -72.6 ps on 10 endpoints. The eco
makes no other change at the top.

The whole sign-off run
----------------------

``signoff run signoff/tbl_top.toml -j 9 --record`` on the final database:

.. list-table:: Checks of the whole run against r20
   :header-rows: 1

   * - check
     - r20
     - r21
   * - slack
     - setup -80.3 ps (37 endpoints, -0.89 ns), hold -40.9 ps at the fast
       corner (105, -0.83 ns), ``scan_out[34]`` output -41.1 ps
     - setup -72.6 ps (13 endpoints, -0.20 ns), hold -1.0 ps at the fast
       corner (1 endpoint); no output misses
   * - clocks
     - port skew 60.2 ps fast, 55.1 typical, 50.8 slow (limit 47.2 ps)
     - port skew 14.8 ps fast, 15.6 typical, 22.6 slow; every item passes
   * - electrical
     - 51 pins over the slew limit (worst 447.5 ps at ``clk_htree_50/A``)
     - 2 pins over at the slow corner (``place12081/A`` 328.4 ps,
       ``u_trk.port_select[12]$_DFF_P_/SI`` 326.1 ps), none at the typical
       and fast corners
   * - ir
     - 1.26 % VDD, 1.39 % VSS
     - 1.26 % VDD (8.8 mV at ``u_part2``), 1.39 % VSS (9.7 mV at
       ``u_part3``), limit 2 % (estimate)
   * - power
     - 573.1 mW
     - 572.7 mW on the workload at the typical corner (estimate)
   * - drc
     - 821 markers of M4.W.3 (``tool:`` row)
     - the same 821 markers (``make pad-markers``: 821 on pads, 0 off,
       PASS)

The verdict was **SIGNOFF FAIL tbl_top**, 25 checks passing. The clocks
check failed only on its pending row, which no longer matched a failure.
The row was removed, and the whole run was repeated without ``--record``
(``--out build/signoff/tbl_top_r21b``): **SIGNOFF OPEN tbl_top**, 27
checks pass, and drc (the M4.W.3 ``tool:`` row), slack and electrical are
open, each under its pending row. Equiv, rtl, gatesim, lvs, routing, parasitics, bench, coverage and mutants
pass. Run figures: 27,830 synthesized cells, 5,806.1 um2 of the top's own
cell area, 654,230 um of wire.

The worst setup path lies inside the tracker, from an entry's slot
register to ``u_trk.hit_leaves_due``. Its capture clock arrives 103 ps
before its launch clock on the routed wires. The capture register sits
behind a chain of five BUFx8 of the tree script's (sign-off report, slow
corner):

.. code-block:: text

   0.5730 ^ u_trk.g_entry[7].slot[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.8549 v _36029_/Y (OR4x2_ASAP7_75t_L)
   1.0459 ^ place10078/Y (BUFx6f_ASAP7_75t_L)
   1.4513 v u_trk.hit_leaves_due$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   1.4133 ^ u_trk.hit_leaves_due$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  -0.0726   slack (VIOLATED)

The one hold miss (-1.0 ps, fast corner) is ``u_trk.close_mask[0]`` into
``u_trk.g_entry[6].mask[0]``.

Own checks and flat timing
--------------------------

The own checks ran directly on the final databases. The floorplan and
channel check passes. The hold-buffer share is 0.42 % of the top's cell
area and the SLVT share 0 %. The scan flush shifts a pattern through all 36
chains (102,708 bits compared, 0 mismatches). The four-state reset run
passes, and so does the pad-marker check (821 of 821 markers on pads).

The flat clock report across both levels now passes, on the sign-off's
netlists and extracted wires:

.. list-table:: Clock insertion across both levels on the sign-off's extracted wires (ps)
   :header-rows: 1

   * - corner
     - top registers min / mean / max
     - partition flops min / max (all copies)
     - park-buffer clock pins min / max
     - skew
   * - slow
     - 502.1 / 536.3 / 577.0 (r20: 512.8 / 547.5 / 602.7)
     - 482.2 / 555.6
     - 527.9 / 564.0
     - 94.8 (r20: 112.9)
   * - fast
     - 301.4 / 322.7 / 347.2 (r20: 303.4 / 328.9 / 394.7)
     - 301.6 / 369.4
     - 336.9 / 372.3
     - 70.9 (r20: 91.3)

.. list-table:: Flat timing on both levels' final netlists (ps)
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - setup endpoints
     - hold WNS
     - hold endpoints
   * - func, slow
     - -93.9 (r20: -117.1)
     - 168 (r20: 347)
     - +15.1
     - 0
   * - func, fast
     - +165.8
     - 0
     - -8.6 (r20: -27.7)
     - 35 (r20: 13)
   * - shift, slow
     - +805.9
     - 0
     - +8.6 (r20: -17.6)
     - 0
   * - shift, fast
     - +877.6
     - 0
     - +5.5 (r20: -46.1)
     - 0

The worst flat setup path runs from the tracker's port select
(``u_trk.port_select_south[24]``, clocked at 543.0 ps) into
``u_part4/bc_mask_q[3]`` (clocked at 462.3 ps). It passes two cells behind
the partition's ``bc_mask`` pin that the partition's hold repair put there:
a hold buffer (186.7 ps) and an input buffer resized to a hold cell
(87.5 ps). The partition's hold budget for the broadcast inputs is 25 ps.
At the fast corner the top delivers them no sooner than its own
clock-to-output and wire allow, so that hold delay is likely larger than
the real boundary needs. This was not measured at the partition pins.

The time used outside the partition at the slow corner is 715.0 ps for the
broadcast (``bc_*``) group, 579.3 ps for ``ds_*``, 598.5 ps for ``wv_*``,
571.1 ps for ``ws_*``, 267.6 ps for ``rst_n`` and 549.6 ps for the writeback
outputs. The budgets are 600, 350, 350, 350, 350 and 500 ps (r20: 758.1,
588.1, 638.3, 552.2, 269.2 and 503.9 ps). The rebudget from these figures
was not done, because it needs the partition rebuilt and then the top.

What was not run: the top's hand-off target and the clock report's
database mode at the top.

.. image:: pictures/tbl_top_final_r21.png
   :width: 700
