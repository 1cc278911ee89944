Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Timing is at the slow corner (SS, 0.63 V, 100 C) against the
943 ps period, with 30 ps of uncertainty, 5 % OCV and the 10 % derate of the
park-buffer macro. Placement runs use ideal clocks. Figures that involve the
``fakeregfile_64x64`` macros rest on its abstract views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 16 12 9 11 9 9 7 8 13

   * - run
     - level, stage
     - commit
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - cells
     - area um2
   * - r01
     - both, synthesis
     - ``5261fa4``
     -
     -
     -
     -
     -
     - 31,626 / 25,780
     - 6,164 / 58,750
   * - r02
     - partition, placement
     - ``11d4c22``
     - -7.4
     - -7.4
     - -9.4
     - not run
     - not run
     - 35,568
     - 5,087
   * - r03
     - partition, clock tree
     - ``11d4c22``
     - -33.1
     - -387.5
     - +4.2
     - not run
     - not run
     - 42,628
     - 6,223
   * - r04
     - top, placement
     - ``992c3b8``
     - -559.6
     - -282,552
     - +8.0
     - not run
     - not run
     - 33,670
     - 4,915
   * - r05
     - both, mutants
     - ``edbd6e6``
     -
     -
     -
     -
     -
     -
     -

   * - r06
     - partition, global route
     - ``708641d``
     - +0.13
     - 0
     - +6.02
     - 0
     - not run
     - 32,752
     - 5,465
   * - r07
     - top, placement
     - ``8481a0c``
     - -30.9
     - -47.7
     - +8.8
     - not run
     - not run
     - 34,795
     - 5,240

   * - r08
     - partition, detailed route
     - ``708641d``
     -
     -
     -
     -
     - 1,786 router violations after iteration 2, unfinished
     -
     -

   * - r09
     - partition, final and sign-off
     - ``44a9bad``
     - -5.5
     - -11.4
     - +7.7
     - 0
     - pass (0 router violations)
     - 32,975
     - 5,487

   * - r10
     - top, clock tree and global route
     - ``44a9bad``
     - -167.6
     - -84,244
     - +6.0
     - not removed, stopped
     - not run
     -
     -
   * - r11
     - partition, new grid (trial)
     - ``bee5f46``
     -
     -
     -
     - 0
     - pass (0 router violations)
     - 32,921
     - 5,478
   * - r12
     - top congestion map (r10 database), partition edge
     - ``3ce12ef``
     -
     -
     -
     - 2,974
     -
     -
     -
   * - r13
     - partition, new outline, final and sign-off
     - ``316a229``
     - -31.0
     - -1,616
     - +6.3
     - 0
     - pass (eco router: 1,126 left)
     - 33,055
     - 5,497
   * - r14
     - top, taller spine, clock tree and global route (trial)
     - ``842f105``
     - -255.5
     - -87,408
     - -2.5
     - 3
     - not run
     -
     -
   * - r15
     - partition, eco by threshold swaps, whole sign-off: SIGNOFF PASS
     - ``7611b7a``
     - +10.3
     - 0
     - +5.1
     - 0
     - pass (router not run in the eco)
     - 33,055
     - 5,490
   * - r16
     - top on r15's views, new clock tree, through detailed route (main build)
     - ``7611b7a``
     - -138.6
     -
     - -51.7
     - 0
     - router 0
     - 34,573
     -
   * - r17
     - top, routed r16 read for hold; top to its clock tree on ``b1dab60``
     - ``b1dab60``
     - -83.7
     - -19,589
     - +0.2
     - 7 (stopped)
     -
     -
     -
   * - r18
     - top through every stage to GDS, whole sign-off run (SIGNOFF FAIL)
     - ``1898113``
     - -176.7
     - -7,731
     - -50.0
     - 0
     - router 0; 821 M4.W.3 markers
     - 27,897 synthesized
     - 5,475
   * - r19
     - top's second pass to GDS (new grid, names kept, wide clock leaves, global route repair), whole sign-off run (SIGNOFF FAIL; the scan restitch moved a buffer of ``bc_data[26]``)
     - ``39d3545``
     - -255.0
     - -37,790
     - -117.3
     - 6 (second global route)
     - router 0; 821 M4.W.3, 49 V7.AUX.1
     - 27,830 synthesized
     - 5,732
   * - r20
     - top's third pass to GDS (layers chosen by resistance, incremental route of the repair, restitch mended, M8 offset), whole sign-off run (SIGNOFF FAIL on stale pending rows, then SIGNOFF OPEN with them removed: drc, slack, clocks, electrical open)
     - ``be7b599``
     - -80.3
     - -888
     - -40.9
     - 0 (first global route)
     - router 0; 821 M4.W.3
     - 27,830 synthesized
     - 5,871
   * - r21
     - top's fourth pass to GDS (feed nets of the clock tree buffered, global route repair margin 25 %), whole sign-off run (SIGNOFF FAIL on the stale clocks row, then SIGNOFF OPEN with it removed: drc, slack, electrical open)
     - ``d9dfb77``
     - -72.6
     - -195
     - -1.0
     - 0 (first global route)
     - router 0; 821 M4.W.3
     - 27,830 synthesized
     - 5,806
   * - r22
     - top's eco and final stages again, with a last step of threshold swaps that has SLVT among the flavours (hold, setup, slew), whole sign-off run (SIGNOFF OPEN: only drc open, under its ``tool:`` row)
     - ``9b27833``
     - +1.4
     - 0
     - +1.7
     - 0 (first global route)
     - router 0; 821 M4.W.3
     - 27,830 synthesized
     - 5,806
   * - r23
     - both from synthesis with the broadcast stage, the partition's inputs at a 100 ps input transition, BUFx2 port buffers; whole sign-off runs (partition FAIL on sdc, top FAIL on hold and levels, drc open under its tool row), flat timing FAIL at the block's ports
     - ``f2bed99``
     - +4.3 (top)
     - 0
     - -8.2 (top)
     - 0 (first global route)
     - router 0
     - 29,858 partition, synthesized
     - 5,431 partition
   * - r24
     - partition only, a BUFx4 driving every input and the 100 ps as its slew limit; whole sign-off run SIGNOFF PASS (29 checks, in the main build at ``065e745``)
     - ``a8d6686``
     - +9.0
     - 0
     - +7.7
     - 0
     - router 0; drc passes
     - 29,858 synthesized
     - 5,440
   * - r25
     - top on r24's views at ``1c05237``, to global route only: setup -62.3 ps on the real views (``u_trk.bc_data[152]`` to ``u_part4``, 875 ps with a 160.9 ps hold cell at the register's output)
     - ``1c05237``
     - -62.3
     -
     - -17.0 (before hold repair)
     - 0
     - not run
     -
     -
   * - r26
     - top from synthesis on the partition's budget views, the partition's insertion from flat timing, hold margin 15 ps at global route; whole sign-off run SIGNOFF FAIL on electrical (58 slew pins; slack and levels failed on stale pending rows, then passed), drc open under its tool row; flat timing FAIL, re-timed after the script was mended (func slow setup -33.6 ps, fast hold -13.2 ps, broadcast 457.9 ps of 450; first reported -7.2/-1.8 ps, -14.5 ps and 470.4 ps with the partition side of every crossing net dropped); global route -204.5 ps on the budget views
     - ``6622ff5``
     - +5.6 (top)
     - 0
     - +0.9 (top)
     - 3 gcells of one track (incremental)
     - router 0; 821 M4.W.3
     - 28,302 synthesized
     - 6,249 top cells
   * - r27
     - top from its clock tree on r24's views: delay cells at every partition pin under 30 ps of hold and slew repair after each repair at global route, late-leaf repeaters above the leaf buffer (made four registers later; taken out after the run), SLVT swaps kept off near-partition hold paths; whole sign-off run SIGNOFF FAIL on slack (-3.1 ps setup, -1.4 ps output setup), electrical open (26 slew pins), drc open under its tool row; flat timing FAIL (func slow setup -67.5 ps at ``scan_out[30]``, fast hold -3.8 ps on 8, broadcast 475.7 ps of 450); flat clock report FAIL (655.1 ps, skew 179.9 ps); global route -136.7 ps on the budget views
     - ``284e595``
     - -3.1 (top)
     - 0
     - +4.5 (top)
     - 2 gcells of one track (incremental)
     - router 0; 731 M4.W.3
     - 28,302 synthesized
     - 6,297 top cells
   * - r28
     - top from its clock tree on r24's views: the global route stage's M6 and M7 estimate scaled to r27's routed extraction, partition outputs buffered at their pins, pin hold margin 45 ps, stragglers of the tree moved to nearby leaves, clock gate enables in the last eco step; whole sign-off run SIGNOFF FAIL only on the stale slack row (every slack item passes: setup +8.9 ps, hold +7.3 ps), electrical open (1 pin at 101.4 ps of 100), drc open under its tool row; the repeat of slack, electrical and levels gives SIGNOFF PARTIAL with electrical open; flat timing passes setup and hold in every mode and corner, func slow FAILs on the broadcast budget (477.9 ps of 450); global route -146.3 ps on the budget views (with the scaled values)
     - ``f12dcb4``
     - +8.9 (top)
     - 0
     - +7.3 (top)
     - 0
     - router 0; 731 M4.W.3
     - 28,302 synthesized
     - 6,368 top cells
   * - r29
     - top placement and clock tree on r24's views, global route stage in trials: the shared broadcast registers moved to the middle of the spine after global placement (placement -5.8 ps, r28 -11.0 ps; the path to ``u_part0`` 66.5 ps sooner), the buffers below each clock gate in its fence and no spaced rule on clock nets (the first global route's spot at the tracker's entry gates did not clear without them), one net held out of the stage's repair for the router's GRT-0183; global route -157.6 ps on the budget views; detailed route in a trial to 0 violations in 21 minutes (r28 2 h 01 min)
     - ``5b15996``
     - -157.6 (global route, budget views)
     - -32,504
     - -0.3
     - 0 (first route, 19 iterations)
     - router 0 (trial)
     - 28,302 synthesized
     - not counted
   * - r30
     - release run, both levels from a clean checkout: the partition repeats r24 byte for byte, SIGNOFF PASS with ``--record`` and with ``--release``; the top's first make stopped in its global route stage on the router's GRT-0228 and the second, after setup repair without buffer removal there, went to GDS: global route -78.0 ps on the budget views, detailed route to 0 violations in 13 minutes at 14 threads, eco -12.1 ps on the budget views; whole sign-off run SIGNOFF OPEN tbl_top with only drc open under its tool row (983 markers, all on pads); flat timing FAIL only in func slow (setup -1.8 ps on 2 endpoints; every budget met, broadcast 386.5 ps of 450); flat clock report FAIL on skew (116.6 ps of 100)
     - ``5f440ca``
     - +9.2 (top)
     - 0
     - +4.1 (top)
     - 0 (first route, 18 iterations)
     - router 0; 983 M4.W.3
     - 28,302 synthesized
     - 6,055.7 top cells
   * - r31
     - release run from a clean checkout with the park-buffer macro's setup and hold checks derated by 10 %: the partition through every stage, SIGNOFF PASS with ``--record`` and with ``--release`` (the least hold margin at a macro pin +10.96 ps); the first make was stopped with its machine in the top's final stage, and the second built both levels again (the partition's figures repeated); the top's first global route left 2 overflows after 60 iterations (-205.6 ps), its stage ended at -116.1 ps on the budget views, detailed route to 0 violations in 14 minutes at 14 threads, eco -33.5 ps on the budget views; whole sign-off run SIGNOFF FAIL tbl_top on slack (-16.2 ps, ``l1_req_ready`` into the clock-gating check of ``u_coal.u_icg_head``), electrical (4 pins, at most 340.5 ps) and clocks (port registers 54.3 ps off the mean), drc open under its tool row; flat timing FAIL only in func slow (-7.0 ps on 1 endpoint; every budget met, broadcast 424.7 ps of 450); flat clock report FAIL (622.8 ps, skew 135.5 ps)
     - ``029bb0f``
     - +10.1 (partition), -16.2 (top)
     - 0 (partition), -16.2 (top)
     - +7.4 (partition), +0.5 (top)
     - 2 (top, first route, 60 iterations)
     - router 0; 983 M4.W.3 (top)
     - 29,858 / 28,302 synthesized
     - 5,442.3 partition cells, 6,033.6 top cells
   * - r32
     - top, eco and final again on r31's routed top with the clock-gate lift of ``u_coal.u_icg_head`` (three BUFx2 in front of it, eight delay buffers below it removed), every signal net routed again, and SLVT leaf buffers for late port registers; sign-off with ``--record``: slack and clocks pass (setup +9.0 ps), slew fails on 3 pins (339.5 ps), and parasitics and every check that reads the netlist fail, since the lift's nets had their cells' names; flat timing -0.4 ps at ``l1_req_data[9]``
     - ``c3e4ef4``
     - +9.0 (top)
     - 0 (top)
     - +5.1 (top)
     -
     - router 0; 983 M4.W.3 (top)
     - 28,302 synthesized
     - 6,032.4 top cells
   * - r33
     - top, eco and final again on r31's routed top: the lift with distinct net names, 158 long two-pin nets split midway, a 25 ps margin for paths to the outputs; sign-off with ``--record``: SIGNOFF OPEN tbl_top, 28 checks pass, drc open under its tool row; flat timing PASS in both modes at both corners (+11.5 ps func slow); flat clock report FAIL (627.4 ps, skew 138.6 ps)
     - ``d917330``
     - +9.6 (top)
     - 0 (top)
     - +1.3 (top)
     -
     - router 0; 983 M4.W.3 (top)
     - 28,302 synthesized
     - 6,055.4 top cells

The top's cell count and area in r01 include the eight partitions as
instances, and its area counts their abstracts. r04 and r07 count the top's own
standard cells. In r06 the cells and area are those after the clock tree.

Records: ``r01_first_synthesis.rst``, ``r02_partition_place.rst``,
``r03_partition_cts.rst``, ``r04_top_place.rst``, ``r05_mutants.rst``,
``r06_partition_new_rtl.rst``, ``r07_top_place.rst``, ``r08_partition_route.rst``,
``r09_partition_signoff.rst``, ``r10_top_first_pass.rst``, ``r11_partition_grid.rst``,
``r12_spine_and_edge.rst``, ``r13_partition_new_shape.rst``, ``r14_top_new_spine.rst``,
``r15_partition_eco.rst``, ``r16_top_gate_tree.rst``, ``r17_top_hold_and_lanes.rst``, ``r18_top_first_pass.rst``, ``r19_top_second_pass.rst``, ``r20_top_third_pass.rst``,
``r21_top_fourth_pass.rst``, ``r22_top_vt_eco.rst``, ``r23_broadcast_stage.rst`` (r23 and r24), ``r26_top_budgets.rst`` (r25 and r26),
``r27_top_pin_hold.rst``, ``r28_top_rc_correlation.rst``, ``r29_broadcast_placement.rst``, ``r30_release.rst``, ``r31_macro_check_derate.rst``, ``r32_top_gate_lift.rst``, ``r33_top_split_eco.rst``.

The pictures under ``runs/pictures/`` are generated by ``make picture``
(``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``) from each
run's database. Blue boxes are macros, red flops, green logic, yellow buffers,
cyan clock buffers and magenta clock gates.
