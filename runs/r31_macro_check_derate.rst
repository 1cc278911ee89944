r31: the park-buffer check derate, release run
==============================================

The park-buffer macro ``fakeregfile_64x64`` has a Liberty view at the typical
corner only, and the constraints derate it by 10 %. Up to r30 they set only
``-cell_delay`` for it, which in sta scales the macro's delay arcs (the
218 ps read from ``rclk``) and leaves its timing checks alone. Every setup
and hold check at the macro's inputs (50 ps in its Liberty view) therefore
ran at its typical value at both corners. A one-flop case in the installed
sta, a DFFHQNx1 driving ``wdata_in[0]`` at 943 ps with the FF library:

.. list-table::
   :header-rows: 1

   * - constraints on the macro
     - library hold time
     - setup required time
   * - none
     - 50.00 ps
     - 893.00 ps
   * - ``-cell_delay`` 0.90 early, 1.10 late (r30)
     - 50.00 ps
     - 893.00 ps
   * - and ``-cell_check`` 1.10 early and late (r31)
     - 55.00 ps
     - 888.00 ps

Commit ``029bb0f`` adds the check derate to both partition modes and to
flat timing. sta scales a hold check by the early factor and a setup check
by the late one, so both are 1.10::

   set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
   set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
   set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]
   set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]

The hand-off constraints of the partition are written from these files and
carry the lines, and the partition's timing views are written under them.
The sign-off's own session reads them back (``timing/func/FF/effective.sdc``
of the partition's run)::

   set_timing_derate -cell_check -early 1.100000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
   set_timing_derate -cell_check -late 1.100000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]

The change is a stage input of every partition stage, so r31 is a whole
release run: both levels from a clean clone with an empty build folder,
``make -k -j4 signoff RUN=r31 SIGNOFF_ARGS=--record``, then ``signoff run
--release`` at both levels in folders of their own. The first make, from a
clean clone of ``029bb0f`` (12-27), signed off the partition and was
stopped with its machine in the top's final stage. The second, from a
clean clone of ``81f1eeb`` (12-28; the commits between change documents
and run records only), built both levels again and ran every check; the
top's figures below are the second make's.

Partition
---------

.. list-table:: Stages of the partition
   :header-rows: 1

   * - stage
     - ended
   * - synthesis, floorplan
     - 18:10, 18:11
   * - placement, clock tree
     - 18:21, 18:31
   * - global route
     - 18:51
   * - detailed route (10 threads)
     - 20:03 (1 h 07 min in the router: 12,430 violations after the first
       iteration, 1,865, 1,342, 32, then 0)
   * - eco, final, views
     - 20:07, 20:12, 20:15

The make started at 18:07, so the partition took 2 h 08 min to its views
(r30 85 minutes). The detailed route took 72 minutes against 46 in r30; the
layout is new from placement on, and the machine ran the top's placement,
the partition's sign-off and a test-command run beside it.

The check derate reached the flow's repair: the global route stage's hold
repair found 26 endpoints and put in 26 hold buffers, and the eco swapped
177 cells to low threshold for setup and 61 to regular threshold for hold
(its own extraction: setup -12.6 ps to +10.1 ps, hold -4.1 ps to +5.9 ps).

``signoff run signoff/tbl_part.toml --record`` (20:15 to 20:27)::

   figures: bench_wave_cycles=16 bench_stream_latency=13 bench_sector_latency=9 synth_cells=29858 die_area_um2=13747 core_area_um2=13243 cell_area_um2=5442.3 wire_length_um=2.4322e+05 power_mw=69.49 period_ns=0.943 setup_slack_ns=0.010059 hold_slack_ns=0.007365 timed_endpoints=27348 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tbl_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst paths in the sign-off's reports are away from the macros: setup
``ws_pick_q[4]`` into ``u_lane0.u_unpack.s1_pattern[38]`` (+0.0101 ns, func
slow) and hold ``u_lane3.aligned_q[78]`` into ``u_lane3.aligned_q[54]``
(+0.0074 ns, func fast).

``signoff run signoff/tbl_part.toml --release`` in its own folder (20:34 to
20:56)::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tbl_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Partition worst slack in its sign-off (ps)
   :header-rows: 1

   * - mode
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - func
     - +10.1
     - +26.1
     - +253.5
     - +7.4
   * - shift
     - +4,159.6
     - +26.1
     - +4,310.5
     - +7.4
   * - r30, func
     - +9.0
     -
     -
     - +7.7

At a park-buffer input pin
^^^^^^^^^^^^^^^^^^^^^^^^^^

An own probe timed the routed partition of r31 in sta, one session per
mode and corner as the sign-off does (its final netlist and extracted
parasitics, the mode's constraints), once as committed and once with the
check derate set back to 1.0. The worst hold of every park-buffer input
pin is at ``u_lane3.u_park_hi.u_ram/wdata_in[56]`` in func at the fast
corner, from ``u_lane3.aligned_q[120]``. With the derate::

    134.25  134.25   clock network delay (propagated)
   ...
            273.28   data arrival time
    199.32  199.32   clock network delay (propagated)
      8.00  207.32   clock uncertainty
            207.32 ^ u_lane3.u_park_hi.u_ram/wclk (fakeregfile_64x64)
     55.00  262.32   library hold time
            262.32   data required time
             10.96   slack (MET)

and the setup check of the same path at the same corner::

    -55.00 1030.62   library setup time

Without it, the same pin's lines read ``50.00  257.32   library hold
time``, slack 15.96 ps, and ``-50.00 1035.62   library setup time``. At
the slow corner the pin's hold requirement is 55.00 ps (379.34 ps required,
slack +125.71 ps), its setup time -55.00 ps (1131.61 ps required, slack
+488.73 ps), and 50.00 and -50.00 ps without the derate.

.. list-table:: Worst park-buffer input pin, r31 layout (ps)
   :header-rows: 1

   * - mode, corner
     - hold, typical check
     - hold, check +10 %
     - setup, check +10 %
   * - func fast
     - +15.96
     - +10.96 (``u_lane3.u_park_hi.u_ram/wdata_in[56]``)
     - +487.22
   * - func slow
     - +91.81
     - +86.81 (``u_lane2.u_park_hi.u_ram/raddr_in[0]``)
     - +155.69
   * - shift fast
     - +19.69
     - +14.69 (``u_lane1.u_park_hi.u_ram/wen_in``)
     - +9,544.22
   * - shift slow
     - +114.45
     - +109.45 (``u_lane0.u_park_hi.u_ram/wen_in``)
     - +9,212.70

Every park-buffer pin meets setup and hold with the larger checks, by
10.96 ps of hold at the least, so no ECO was needed. The partition's worst
paths lie elsewhere (setup +10.1 ps, hold +7.4 ps).

Own checks of the partition (``make own-checks-part``): floorplan check PASS
(start utilization 50.5 %, routed 55.7 %); clock report PASS (flops 260.9 to
331.9 ps slow, 155.5 to 216.5 ps fast; park-buffer clock pins 305.1 to
338.2 ps slow, 188.4 to 219.8 ps fast; skew 77.3 ps slow, 64.3 ps fast);
hold cells 1.82 % of the cell area (970 cells); SLVT 0 %; scan chains 1,603,
1,603, 1,603 and 1,604 flops.

.. image:: pictures/tbl_part_r31.png
   :width: 420

Top
---

The first make's top (from 20:21 on 12-27, beside the partition's
``--release`` run and a test-command run) went through its global route
stage, detailed route and eco into its final stage on the new partition
views, and was then stopped with its machine. Its build folder was lost
with the machine, so it has no sign-off. Its global route stage
ended at setup -115.9 ps, TNS -61.0 ns, hold +11.1 ps, one gcell over
(r30 -78.0 ps, -24.8 ns).

The second make built both levels again from a clean clone of ``81f1eeb``
with an empty build folder, ``make -k -j4 signoff RUN=r31
SIGNOFF_ARGS=--record``. Between ``029bb0f`` and ``81f1eeb`` only documents
and run records changed, so the flow, the constraints and the thread counts
are those of the first make. The locked limits lay beside the clone from
the partition's ``--release`` run on (the ``--record`` run of the partition
in this make, without them, lists the lock check as not applicable). The
partition repeated the first make's sign-off figures exactly: the same
``figures:`` line, ``SIGNOFF PASS tbl_part`` with ``--record``, and with
``--release`` 29 checks passing (record 17 of 17).

.. list-table:: Stages of the second make (12-28)
   :header-rows: 1

   * - stage
     - ended
   * - partition: synthesis to clock tree
     - 03:20 to 03:31
   * - partition: global route, detailed route (10 threads)
     - 03:41, 04:24 (12,430 violations after the first iteration, then
       1,865, 1,342, 32 and 0, as in the first make)
   * - partition: eco, final, views
     - 04:26, 04:29, 04:31
   * - top: synthesis, floorplan, placement, clock tree
     - 04:32, 04:34, 04:49, 04:57
   * - top: global route stage
     - 06:23
   * - top: detailed route (14 threads)
     - 06:39 (13 min 52 s in the router: 15,608 violations after the first
       iteration, then 1,649, 1,169, 41, 5, 5, 4 and 0)
   * - top: eco, final
     - 06:45, 06:55

The top's global route stage on the budget views (slow and fast corners in
one session)::

   Total          6020647       1268139           21.06%             2 /  0 /  2
   first route:
   worst slack max -205.61
   worst slack min -92.71
   tns max -140583.12
   slew violators 474, capacitance violators 0

.. list-table:: The top's global route stage (budget views)
   :header-rows: 1

   * - point
     - r31, second make
     - r30
   * - first route
     - 2 overflows after 30 congestion iterations and 30 extra ones
       (1,273 s); setup -205.6 ps, TNS -140.6 ns; hold -92.7 ps; 474 slew
       violators
     - 0 overflow after 18 (16 min 34 s); -73.8 ps, TNS -16.9 ns
   * - design repair
     - 608 buffers on 406 nets, 23 cells resized (1,176 s)
     -
   * - setup repair (400 iterations, no buffer removal)
     - -104.5 ps at its end, TNS -74.2 ns on 1,836 endpoints
       (``u_part7/wv_fmt[5]``), 83 buffers in, 824 cells resized (313 s)
     - -47.6 ps
   * - pin hold step
     - 382 delay cells at 246 partition input pins
     - 951 at 527
   * - hold repair
     - 1,832 s
     -
   * - after the repair's incremental route
     - setup -116.1 ps, TNS -60.9 ns; hold +11.1 ps; 3 slew violators;
       one gcell over (capacity 17, usage 18), left to the detailed route
     - -78.0 ps, TNS -24.8 ns; hold -0.9 ps; 0

In the first route's congestion report, 11 of the 20 gcells that were one
track over after 10 iterations lay in one column at x 298.1 to 298.7 um,
y 112 to 152 um, among ``bc_data`` and ``u_trk.ws_comp`` nets (first
make; the second's first route gave the same figures). Why the new
partition views give a more congested placement than r30's was not read;
the partition's pins are placed by the partition's own flow and their order
along its edge changes with its layout.

Eco (its own extraction, budget views)::

   [INFO FLW-0999] eco: 1924 cells swapped to low threshold for setup
   [INFO FLW-0993] eco: 9 cells swapped to regular threshold for hold
   [INFO FLW-0965] eco_vt: 2 registers to regular threshold for hold, 1115 cells one threshold faster for setup, 2 clock gates, 6 drivers for slew; 972 SLVT cells; 596 choices held back for hold at partition inputs
   worst slack max -33.48
   worst slack min 1.35
   tns max -473.08

.. list-table:: Eco of the top (budget views)
   :header-rows: 1

   * - point
     - r31
     - r30
   * - before the swaps
     - -147.5 ps, hold -12.5 ps
     - -83.7 ps, hold -7.4 ps
   * - after the eco's swaps
     - -84.4 ps, TNS -5.79 ns, hold -4.1 ps; 8 slew violators
     - -57.7 ps, hold +3.0 ps
   * - after ``eco_vt``
     - -33.5 ps, TNS -0.47 ns, hold +1.4 ps; 972 SLVT cells; 5 pins in
       its slew report (``l1_req_data[6]`` 349.8 ps, ``wire17607/A``
       340.5 ps)
     - -12.1 ps, hold +2.4 ps; 260 SLVT cells

``u_coal.u_icg_head.u_cell`` went from regular to low and then to SLVT
threshold in ``eco_vt``'s clock-gate step (its enable -35.1 ps to -14.4 ps
on the budget views).

Top sign-off
^^^^^^^^^^^^

``signoff run signoff/tbl_top.toml --record`` (second make, 06:55 to
07:29)::

   FAIL  electrical   7 of 13 items passed, 150 s
           fail slew/func/SS: 4 pins over; worst wire17607/A 0.3405 ns (at most 0.32), wire17505/A 0.3289 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst wire17607/A 0.3291 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst wire17607/A 0.3233 ns (at most 0.32)
   FAIL  slack        29 of 30 items passed, 160 s
           fail setup/func/SS: -0.016232 ns (at least 0), l1_req_ready to u_coal.u_icg_head.u_cell/ENA; 1 of 17032 endpoints miss, by 0.01623 ns in all
   FAIL  clocks       15 of 16 items passed, 484 s
           fail port_skew/func/SS/clk: 0.054256 ns (at most 0.04715), u_trk.wb_s_dest[6]$_SDFFE_PN0P_/CLK at 0.5734, mean 0.5192; 42 of 1143 port registers over
   figures: bench_wave_cycles=16 bench_stream_latency=13 bench_sector_latency=9 bench_phase_latency=15 synth_cells=28302 die_area_um2=1.529e+05 core_area_um2=1.511e+05 cell_area_um2=6033.6 wire_length_um=7.3473e+05 power_mw=573.61 period_ns=0.943 setup_slack_ns=-0.016232 hold_slack_ns=0.000539 timed_endpoints=36498 exceptions=14 excepted_endpoints=732 max_delays_ns=0.943
   SIGNOFF FAIL tbl_top (not signed off): 25 passed; failed: slack, clocks, electrical; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

(shift repeats the slew items of func.) The run had no pending rows for
slack, electrical or clocks, which r30 passed; they were added after it
(``signoff/pending``).

.. list-table:: Top sign-off, r31 against r30
   :header-rows: 1

   * - check
     - r31
     - r30
   * - slack, func
     - setup -16.2 ps slow, +90.6 ps typical, +149.8 ps fast; hold
       +15.8 ps slow, +7.6 ps typical, +0.5 ps fast (shift: setup
       +216.3 / +452.4 / +583.7 ps, hold as func)
     - setup +9.2 ps slow; hold +4.1 ps fast
   * - electrical
     - 4 pins over 320 ps at the slow corner: ``wire17607/A`` 340.5,
       ``wire17505/A`` 328.9, ``u_trk.bc_data[217]$_DFF_P_/D`` 328.1,
       ``u_trk.g_entry[15].slot[2]$_DFF_P_/SI`` 324.1 ps
     - pass
   * - clocks
     - port registers up to 54.3 ps off the mean (47.15 ps allowed),
       ``u_trk.wb_s_dest[6]`` at 573.4 ps against 519.2 ps; 42 of 1,143
       over
     - pass (39.0 ps)
   * - power, IR drop
     - 573.6 mW; 1.39 % (estimates)
     - 573.3 mW; 1.39 %
   * - drc
     - 983 M4.W.3 markers, open under the ``tool:`` row
     - 983
   * - lvs, routing, equiv, rtl, gatesim, mutants
     - pass
     - pass

The setup miss, from the sign-off's ``timing/func/SS/setup.rpt``::

   Startpoint: l1_req_ready (input port clocked by clk)
   Endpoint: u_coal.u_icg_head.u_cell
             (rising clock gating-check end-point clocked by clk)
                       0.0285    0.0023    0.5547 ^ u_trk.g_slot_fields[0].dest[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.4200    0.9747 v input external delay
        1    3.5634    0.0224    0.0077    0.9823 v l1_req_ready (in)
        1   24.4003    0.0162    0.0238    1.0061 v wire6267/Y (BUFx16f_ASAP7_75t_SL)
        1   26.6957    0.0189    0.0548    1.0609 v rebuffer19047/Y (BUFx16f_ASAP7_75t_SL)
        2   28.8192    0.0248    0.0709    1.1318 v rebuffer19046/Y (BUFx12f_ASAP7_75t_SL)
        2    3.6277    0.0252    0.0695    1.2014 v _45790_/Y (OA21x2_ASAP7_75t_SL)
                       0.0252    0.0005    1.2019 v u_coal.u_icg_head.u_cell/ENA (ICGx1_ASAP7_75t_SL)
                                           1.2019   data arrival time
                       0.0125    0.0001    1.2487 ^ u_coal.u_icg_head.u_cell/CLK (ICGx1_ASAP7_75t_SL)
                                -0.0300    1.2187   clock uncertainty
                                -0.0331    1.1856   library setup time
                                           -0.0162   slack (VIOLATED)

The port's stem runs through three SLVT buffers (flat timing puts 86 ps of
wire delay on it), and the clock gate takes its clock 305.7 ps
after ``clk``, 249 ps before the port's reference register. The eco makes
threshold swaps only, and every cell on the path is already SLVT. Closing it
needs the gate's enable logic or the port's buffers placed nearer to each
other, or the gate's clock later, which is a new run of the top; the cause of
the 54.3 ps port-register offset and of the four slow pins was not read.

The top's ``--release`` run, in its own folder after the ``--record`` run
and with the pending rows above::

   FAIL  electrical   7 of 13 items passed, 129 s
   FAIL  slack        29 of 30 items passed, 131 s
   FAIL  clocks       15 of 16 items passed, 482 s
   FAIL  drc          3 of 4 items passed, 2236 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL tbl_top (not signed off): 26 passed; failed: drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

(07:30 to 08:07.) The failed items are those of the ``--record`` run, the
recorded figures repeat (record 19 of 19), and the release bars count the
open drc row as a failure.

Own checks of the top: the make's recipe stops at the failed sign-off, so
``make own-checks-top`` ran after it; that target stops at its failing
flat clock report, so its remaining steps (hold share, scan flush, reset
run, pad markers) ran after it by the target's own commands:

- floorplan check PASS (start utilization 76.0 %, routed 76.8 %; scan
  chains 32 to 35 of 2,334, 2,335, 2,335 and 58 flops);
- flat clock report **FAIL** (below);
- hold cells 1.99 % of the cell area (1,343 cells), SLVT 2.57 % (972
  cells), clock tree buffers 1,887;
- scan flush of all 36 chains of the final netlists: 110,366 bits compared
  in 4,686 cycles, 0 mismatches;
- four-state reset run PASS (353 samples, 0 unknowns);
- pad markers: 983 M4.W.3 markers read from the sign-off, 983 on a park-buffer supply pad of a partition copy, 0 off, PASS.

Flat clock report (``scripts/clock_report.tcl`` on both levels' final
netlists and the sign-off's extracted parasitics)::

   insertion slow tbl_top flop: 7004 pins, min 496.3, mean 555.8, max 622.8, skew 126.5 ps
   insertion slow u_part0 flop: 6413 pins, min 487.7, mean 523.5, max 558.7, skew 71.0 ps
   insertion slow u_part2 flop: 6413 pins, min 538.9, mean 574.7, max 609.9, skew 71.0 ps
   insertion slow u_part2 macro: 16 pins, min 583.0, mean 598.8, max 616.1, skew 33.1 ps
   insertion slow u_part3 flop: 6413 pins, min 517.3, mean 553.1, max 588.2, skew 71.0 ps
   insertion slow u_part6 flop: 6413 pins, min 539.0, mean 574.8, max 610.0, skew 71.0 ps
   insertion slow u_part6 macro: 16 pins, min 583.1, mean 598.9, max 616.2, skew 33.1 ps
   insertion at tbl_top flop pins reaches 622.8 ps at the slow corner, limit 600
   insertion at u_part2 flop pins reaches 609.9 ps at the slow corner, limit 600
   insertion at u_part2 macro pins reaches 616.1 ps at the slow corner, limit 600
   insertion at u_part6 flop pins reaches 610.0 ps at the slow corner, limit 600
   insertion at u_part6 macro pins reaches 616.2 ps at the slow corner, limit 600
   skew 110.4 ps at the fast corner, limit 100
   skew 135.5 ps at the slow corner, limit 100
   FAIL

(``u_part1``, ``u_part4`` and ``u_part5`` lie within 1 ps of ``u_part0``,
and ``u_part7`` of ``u_part3``.) In r30 the report found 594.4 ps at most
and 116.6 ps of skew, with ``u_part2`` and ``u_part6`` about 9 ps after the
other copies; now they are 51 ps after ``u_part0`` and ``u_part3`` and
``u_part7`` 30 ps after it. An own probe of the top's final
database with the sign-off's slow extraction (``clk`` alone, propagated, no
derate) walked the tree from each partition's ``clk`` pin back to the port.
The H-tree's east half is the late one: the output of ``clk_htree_6`` (east
branch, x 414.9 um) switches at 170.8 ps against 146.1 ps at
``clk_htree_3`` (west, x 138.5 um), and the buffers at the partition pins at
236.0 ps (``clk_htree_7``, for ``u_part2`` and ``u_part6``) and 217.2 ps
(``clk_htree_8``) against 189.9 ps (``clk_htree_4``). The east branch of
``clk_htree_2``'s net and ``clk_htree_6``'s net carry 38.4 and 33.3 um of
M7 beside their M6 trunks, where the west ``clk_htree_3`` net has 138.0 um
of M6 alone. Why the east half is slower, the wire or its loads, was not
read further.

.. image:: pictures/tbl_top_r31_gds.png
   :width: 420

The assembled GDS above (``make gds-picture``) and the top's final database
below (``make picture``: partitions blue, flops red, logic green, buffers
yellow, clock buffers cyan, clock gates magenta). The top's own cells sit in
the spine, densest from x of about 270 to 400 um around the tracker.

.. image:: pictures/tbl_top_r31_final.png
   :width: 420

Flat timing
-----------

``make flat-timing`` (second make) on r31's final netlists of both levels
with the top's and every copy's extracted parasitics; every run reads all
3,832 partition ports:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - verdict
     - r30
   * - func slow
     - -7.0 ps on 1 endpoint
     - +2.4 ps
     - FAIL
     - -1.8 / +15.6 ps; FAIL
   * - func fast
     - +146.0 ps
     - +1.8 ps
     - PASS
     - +154.6 / +4.1 ps
   * - shift slow
     - +813.0 ps
     - +16.1 ps
     - PASS
     - +808.7 / +28.6 ps
   * - shift fast
     - +877.5 ps
     - +4.4 ps
     - PASS
     - +875.7 / +7.0 ps

Every group is within its budget outside the partition (slow corner):
broadcast 424.7 ps (r30 386.5), descriptors 397.9, formats 393.5,
writeback select 420.6, reset 246.6 (450 each) and writeback 490.3 ps
(500).

The miss is the path of the top's setup miss above, from ``func_slow.log``::

   Startpoint: l1_req_ready (input port clocked by clk)
   Endpoint: u_coal.u_icg_head.u_cell
             (rising clock gating-check end-point clocked by clk)
                  545.4  545.4   clock network delay (propagated)
                  420.0  965.4 v input external delay
      3.6   22.4    7.7  973.1 v l1_req_ready (in)
     24.4   16.2   23.8  996.8 v wire6267/Y (BUFx16f_ASAP7_75t_SL)
           67.2   21.2 1018.1 v rebuffer19047/A (BUFx16f_ASAP7_75t_SL)
     26.7   18.9   33.5 1051.6 v rebuffer19047/Y (BUFx16f_ASAP7_75t_SL)
          106.9   34.9 1086.6 v rebuffer19046/A (BUFx12f_ASAP7_75t_SL)
     28.8   24.8   36.0 1122.6 v rebuffer19046/Y (BUFx12f_ASAP7_75t_SL)
           95.0   30.1 1152.7 v _45790_/A1 (OA21x2_ASAP7_75t_SL)
      3.6   25.2   39.4 1192.1 v _45790_/Y (OA21x2_ASAP7_75t_SL)
                      1192.6   data arrival time
                  305.7 1248.7   clock network delay (propagated)
                  -30.0 1218.7   clock uncertainty
                  -33.1 1185.6   library setup time
                         -7.0   slack (VIOLATED)

Flat timing counts the port delay from the mean clock arrival over both
levels' registers (545.4 ps), 9.3 ps before the sign-off's reference
register, so it misses by less.

Hand-off
--------

``make handoff RUN=r31`` (second make) wrote the views of both levels; the
stand-alone constraints repeat the sign-off's slacks to 0.00 ps with the
corner's reference register (func slow setup -16.23 ps, fast hold
+0.54 ps), and the check passed on all 19 views.

Not checked
-----------

- The one-flop case and the macro-pin probe are own sta sessions, not the
  sign-off's; the sign-off's figures above are its own.
- The macro-pin probe was made on the first make's partition; the second
  make's partition gave the same sign-off figures, and the probe was not
  repeated on it.
- No eco beyond the flow's own was tried on the top's misses: its eco makes
  threshold swaps only, every cell on the setup miss's path is SLVT
  already, and the slew and clock misses need cells resized, moved or
  added, or a new clock tree.
- Where the two makes' top stages parted (the global route stage ended at
  -115.9 ps in the first and -116.1 ps in the second) was not read.
