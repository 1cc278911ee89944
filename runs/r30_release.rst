r30: the release run from a clean checkout
==========================================

r30 is the release run: both levels built from a clean clone of the
repository with an empty build folder and the locked limits beside it, by
``make -k -j4 signoff RUN=r30 SIGNOFF_ARGS=--record``, then ``signoff run
--release`` at both levels. It is also the first routed run of r29's flow
in one piece. The thread counts are the Makefile's (6 threads a stage; the
partition's detailed route 10 and the top's 14).

The run went in two parts:

1. ``make -k -j4 signoff`` on a clone of commit ``deae8d7`` (clone brought to
   ``44c8fc9`` while the partition was routed; that commit removes the
   ``tbl_top:electrical`` row from ``signoff/pending`` and changes no stage
   input). The partition went through every stage, its sign-off run, its own
   checks and ``--release``. The top stopped in its global route stage: the
   installed router ended the stage's setup repair with

   ::

      [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (843, 203) usage=65535 limit=3300
      Error: top_global_route.tcl, 187 GRT-0228

   at the repair's 130th iteration. In its rows before that, the count of
   removed buffers rose by about five every ten iterations and fell back
   twice (at the 55th and the 116th), as the repair took moves back. A usage
   of 65535 is a count taken below zero. The held net of r29
   (``TOP_GRT_HELD_NETS``) was no help here: the stage's netlist differs
   from r29's trial, whose clock tree database this run did not repeat byte
   for byte.
2. Commit ``5f440ca`` runs that setup repair with ``-skip_buffer_removal``
   and changes nothing else. The clone was brought to it, and ``make -k -j4
   signoff-top flat-timing handoff RUN=r30 SIGNOFF_ARGS=--record`` in the
   same build folder redid the top from its global route stage: every
   earlier stage's inputs hash the same at ``5f440ca``, and the make kept
   them.

A trial of a port reference chosen again on the first route's wires in the
global route stage, on r29's clock tree database, stopped the same way
(GRT-0229, an edge usage of 65535, at the setup repair's 350th iteration).
It was not pursued.

Partition
---------

.. list-table:: Stages of the partition (first make)
   :header-rows: 1

   * - stage
     - ended
   * - synthesis
     - 06:19
   * - floorplan
     - 06:20
   * - placement
     - 06:28
   * - clock tree
     - 06:33
   * - global route
     - 06:49
   * - detailed route (10 threads)
     - 07:35
   * - eco, final, views
     - 07:38, 07:41, 07:43

The make started at 06:18, so the partition took 85 minutes to its views.
Its LEF and its five Liberty views are byte for byte those of r24, and every
sign-off figure below is r24's again.

``signoff run signoff/tbl_part.toml --record`` (07:41 to 07:50)::

   figures: bench_wave_cycles=16 bench_stream_latency=13 bench_sector_latency=9 synth_cells=29858 die_area_um2=13747 core_area_um2=13243 cell_area_um2=5439.8 wire_length_um=2.4288e+05 power_mw=69.447 period_ns=0.943 setup_slack_ns=0.008992 hold_slack_ns=0.007674 timed_endpoints=27348 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tbl_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/tbl_part.toml --release`` in its own folder
(07:50 to 08:00, 10 minutes)::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tbl_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks of the partition (``make own-checks-part``): floorplan check PASS
(start utilization 50.5 %, routed 55.7 %); clock report PASS (flops 260.8 to
317.1 ps slow, 155.5 to 209.9 ps fast; park-buffer clock pins 312.0 to
328.7 ps slow, 193.9 to 209.7 ps fast; skew 67.9 ps slow, 54.5 ps fast);
hold cells 1.81 % of the cell area (963 cells); SLVT 0 %; scan chains 1,603,
1,603, 1,603 and 1,604 flops.

Top
---

.. list-table:: Stages of the top
   :header-rows: 1

   * - stage
     - ended
   * - synthesis, floorplan (first make)
     - 07:44, 07:45
   * - placement, clock tree (first make)
     - 08:04, 08:10
   * - global route (first make)
     - stopped at 08:32 on GRT-0228
   * - global route (second make, from 08:58)
     - 09:34
   * - detailed route (14 threads)
     - 09:49 (13 min 03 s in the router)
   * - eco, final
     - 09:54, 10:03

Global route stage (second make; budget views, slow and fast corners in one
session):

.. list-table::
   :header-rows: 1

   * - point
     - r30
     - r29 trial (commit ``5b15996``)
   * - first route
     - 0 overflow after 18 congestion iterations (16 min 34 s); setup
       -73.8 ps, TNS -16.9 ns; hold -63.7 ps; 310 slew violators
     - 0 overflow after 19; -81.2 ps; hold -62.8 ps
   * - setup repair (400 iterations, no buffer removal)
     - -47.6 ps at its end, 69 buffers in, 562 cells resized (415 by
       threshold); 82 s
     - -85.3 ps (with removals)
   * - pin hold step
     - 951 delay cells at 527 partition input pins
     - 1,038 at 562
   * - hold repair
     - 1,024 endpoints under 15 ps at its start (worst -63.7 ps at
       ``u_trk.port_data[234]``); ends with the worst at +13.5 ps
     - 935 hold buffers
   * - after the repair's incremental route
     - setup -78.0 ps, TNS -24.8 ns; hold -0.9 ps; 0 slew and
       capacitance violators
     - -157.6 ps, TNS -32.5 ns; hold -0.3 ps

The worst setup path at the stage's end runs inside the tracker,
``u_trk.hit_completes`` to ``u_trk.g_slot_lanes[7].ready[3]`` (-78.0 ps),
with its capture clock 85.9 ps before its launch clock: the capture register
hangs below the slot's lane clock gate.

Detailed route: 13,319 violations after the first iteration, 2,036 after the
second, 0 at the end, in 13 min 03 s at 14 threads (r29 trial 21 min at 10
threads; r28 2 h 01 min).

Eco (its own extraction, budget views):

.. list-table::
   :header-rows: 1

   * - eco
     - r30
     - r29 trial with ``deae8d7``
   * - before the swaps
     - -83.7 ps, hold -7.4 ps
     - -135.7 ps, hold -1.3 ps
   * - after the eco's swaps (1,744 cells to low threshold, 11 to regular)
     - -57.7 ps, TNS -0.36 ns, hold +3.0 ps; 1 slew violator
     - -83.9 ps, hold +0.4 ps
   * - after ``eco_vt`` (5 registers to regular threshold, 466 cells one
       threshold faster, 1 driver for slew, 187 choices held back at
       partition inputs)
     - -12.1 ps, TNS -22.4 ps, hold +2.4 ps; 260 SLVT cells
     - -29.7 ps, TNS -82.0 ps, hold +4.0 ps; 241 SLVT cells

The eco's slew report still lists the output port ``wb_n_dest[11]`` at
373.1 ps against 320 ps; the sign-off's electrical check, with its port
load, passes every pin (below).

Flat timing
-----------

``make flat-timing`` (part of the second make) on r30's final netlists of
both levels with the top's and every copy's extracted parasitics; every
run finds 0 partially annotated drivers and reads all 3,832 partition
ports:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - verdict
     - r28
   * - func slow
     - -1.8 ps on 2 endpoints (TNS -3.3 ps)
     - +15.6 ps
     - FAIL
     - +11.7 / +23.6 ps; FAIL on the broadcast budget
   * - func fast
     - +154.6 ps
     - +4.1 ps
     - PASS
     - +167.2 / +7.3 ps
   * - shift slow
     - +808.7 ps
     - +28.6 ps
     - PASS
     - +810.3 / +23.6 ps
   * - shift fast
     - +875.7 ps
     - +7.0 ps
     - PASS
     - +876.4 / +7.7 ps

Every group is within its budget outside the partition (slow corner):
broadcast 386.5 ps at ``u_part0/bc_data[85]`` (r28 477.9 ps, r29's aim),
descriptors 384.4, formats 408.6, writeback select 386.5, reset 267.5 (450
each) and writeback 469.5 ps (500).

The two misses, from ``func_slow.log``::

   Startpoint: cmd_data[78] (input port clocked by clk)
   Endpoint: u_cmd.g_index[1].entry_beat[78]$_DFF_P_
                  536.8  536.8   clock network delay (propagated)
                  520.0 1056.8 ^ input external delay
      9.2   46.0   21.2 1078.1 ^ cmd_data[78] (in)
      5.8  144.3  151.1 1229.2 ^ hold20352/Y (HB4xp67_ASAP7_75t_R)
      4.1   40.3   70.9 1302.2 ^ input130/Y (BUFx2_ASAP7_75t_R)
            40.5    1.9 1304.1 ^ u_cmd.g_index[1].entry_beat[78]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                  420.1 1363.1   clock network delay (propagated)
                  -30.0 1333.1   clock uncertainty
                  -30.8 1302.3   library setup time
                         -1.8   slack (VIOLATED)
   u_cmd.g_index[2].entry_beat[78]$_DFF_P_/D   -1.52 (VIOLATED)

The same path has +9.2 ps in the top's sign-off (its worst setup path): the
capture clock is the same (420.1 ps), but the port delay counts from the
mean clock arrival at the top's registers there (reference
``u_trk.seen_mask[10]``, 525.8 ps) and from the mean over both levels'
registers in flat timing (536.8 ps). The 151 ps hold buffer on the port's
stem comes from the global route stage's hold repair; the input buffer
behind it feeds the bit's registers under the three entry clock gates of
``u_cmd``. Not fixed in this run. Why the last eco step, which makes cells
on paths under 10 ps of setup one threshold faster where hold allows, left
the hold buffer at regular threshold was not read.

Top sign-off
------------

``signoff run signoff/tbl_top.toml --record`` (second make, 10:03 to about
10:38; drc alone 2,126 s)::

   figures: bench_wave_cycles=16 bench_stream_latency=13 bench_sector_latency=9 bench_phase_latency=15 synth_cells=28302 die_area_um2=1.529e+05 core_area_um2=1.511e+05 cell_area_um2=6055.7 wire_length_um=7.2402e+05 power_mw=573.35 period_ns=0.943 setup_slack_ns=0.009234 hold_slack_ns=0.004137 timed_endpoints=36498 exceptions=14 excepted_endpoints=732 max_delays_ns=0.943
   SIGNOFF OPEN tbl_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r30
     - r28
   * - slack
     - pass: setup +9.2 ps slow (``cmd_data[78]`` into
       ``u_cmd.g_index[1].entry_beat[78]``), +118.7 ps typical, +176.9 ps
       fast; hold +4.1 ps fast (``u_coal.beat_first[0]`` into the scan input
       of ``u_trk.g_slot_fields[2].dest[3]``), +11.8 ps typical, +12.7 ps
       slow; shift +170.7 ps setup
     - setup +8.9 ps, hold +7.3 ps (failed on its stale row)
   * - electrical
     - pass: every pin within its slew limit (its pending row was removed
       before the run, from a timing-only run on r29's trial layout)
     - open: 1 pin at 101.4 ps of 100
   * - clocks
     - pass: port registers at most 39.0 ps from the mean at the slow corner
       (47.2 ps allowed), clock slew 48.0 ps at typical (60)
     - pass
   * - drc
     - open under its ``tool:`` row: 983 M4.W.3 markers in the 314 windows
       that the deck ran on
     - 731 markers
   * - power, ir
     - pass: 573.3 mW (typical, workload; the eight partition copies
       555.6 mW); IR drop 1.26 % VDD at ``u_part2``, 1.39 % VSS at
       ``u_part3`` (2 % allowed; estimates, on the park buffer's abstract)
     - 575.2 mW; 1.26 / 1.39 %
   * - lvs, routing, equiv, rtl, gatesim, mutants, and the rest
     - pass
     - pass

The worst setup path of the sign-off (``timing/func/SS/setup.rpt``; ns)::

   0.5258 ^ u_trk.seen_mask[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)   (reference register)
   1.0458 ^ input external delay
   1.0670 ^ cmd_data[78] (in)
   1.2181 ^ hold20352/Y (HB4xp67_ASAP7_75t_R)
   1.2912 ^ input130/Y (BUFx2_ASAP7_75t_R)
   1.2931 ^ u_cmd.g_index[1].entry_beat[78]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   1.3631 ^ u_cmd.g_index[1].entry_beat[78]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   1.3023   data required time (uncertainty 30 ps, setup 30.8 ps)
   0.0092   slack (MET)

Own checks
----------

``make own-checks-top`` stopped at its second step, the flat clock report,
which FAILs (below); the steps after it were run by hand in the same clone
with the Makefile's own commands (hold share, scan flush, four-state reset,
``make pad-markers``), and ``make handoff-bad-case`` after them.

- floorplan check PASS (start utilization 76.0 %).
- flat clock report **FAIL**: every flop and park-buffer clock pin of both
  levels within 600 ps of the ``clk`` pin (at most 594.4 ps, a top flop, at
  the slow corner), but the skew across the hierarchy is 116.6 ps at the
  slow corner against 100 ps (94.4 ps fast; r28 79.6 and 78.6 ps). The
  spread is the top's own flops, 477.7 to 594.4 ps; inside each copy the
  flops span 56.1 to 56.2 ps at the slow corner and the park buffers
  16.7 ps. The latest top flops are the mask registers of one tracker
  entry (``u_trk.g_entry[29]``, below its own clock gate; see Open).
- hold cells 2.50 % of the top's cell area (1,895 cells; r28 3.53 %); SLVT
  0.68 % (260 cells; r28 5.29 %).
- scan flush of the 36 chains (4,686 cycles, 110,366 bits compared) PASS, 0 mismatches; chain lengths as r28 (partition chains 1,603 and 1,604, top 2,334, 2,335, 2,335, APB 58).
- four-state reset run PASS (353 samples, 0 unknowns, 8 credits after reset).
- ``make pad-markers`` PASS: all 983 M4.W.3 markers of the sign-off lie on the park buffers' supply pads (0 off pads), in the 4 R0 and 4 MX copies.

Per instance, from the flat clock report (flops; park buffers apart; ps):

.. list-table::
   :header-rows: 1

   * - instance
     - slow, flops min / mean / max
     - slow, park buffers min / max
     - fast, flops min / mean / max
     - fast, park buffers min / max
   * - ``tbl_top``
     - 477.7 / 528.6 / 594.4
     - 
     - 285.0 / 318.9 / 354.8
     - 
   * - ``u_part0``
     - 502.3 / 534.4 / 558.5
     - 553.3 / 570.0
     - 315.7 / 339.0 / 370.0
     - 353.9 / 369.8
   * - ``u_part1``
     - 504.7 / 536.8 / 560.9
     - 555.8 / 572.5
     - 318.1 / 341.4 / 372.4
     - 356.3 / 372.2
   * - ``u_part2``
     - 513.4 / 545.6 / 569.6
     - 564.5 / 581.2
     - 324.8 / 348.1 / 379.2
     - 363.2 / 379.0
   * - ``u_part3``
     - 503.9 / 536.0 / 560.1
     - 555.0 / 571.7
     - 316.7 / 340.0 / 371.0
     - 354.9 / 370.8
   * - ``u_part4``
     - 502.6 / 534.8 / 558.8
     - 553.7 / 570.4
     - 316.0 / 339.3 / 370.3
     - 354.3 / 370.1
   * - ``u_part5``
     - 504.9 / 537.1 / 561.1
     - 556.0 / 572.7
     - 318.2 / 341.6 / 372.6
     - 356.5 / 372.4
   * - ``u_part6``
     - 513.6 / 545.7 / 569.8
     - 564.7 / 581.4
     - 324.9 / 348.3 / 379.4
     - 363.3 / 379.2
   * - ``u_part7``
     - 503.7 / 535.8 / 559.9
     - 554.7 / 571.4
     - 316.4 / 339.8 / 370.7
     - 354.7 / 370.5

Hand-off
--------

``make handoff RUN=r30`` (second make) passed its check on all 19 views.
The block's own Liberty models time it at setup 10.17 ps and hold 17.78 ps
slow, 121.63 and 14.67 ps typical, 178.72 and 4.14 ps fast, with 1,700 signal
pins at every corner; the abstract has 1,700 signal pins, ``VDD`` and
``VSS`` on M8 and M9 and obstructions over the whole block on M1 to M7. The
stand-alone constraints repeat the sign-off's worst setup and hold slacks to
0.00 ps in all 24 comparisons with the corner's reference register, and
move them by -3.81 to +0.55 ps with the register shared by all corners. The
reference registers: ``tbl_top.func.sdc`` ``clk`` from
``u_trk.seen_mask[10]``, ``pclk`` from ``u_apb.hold_misaligned``;
``tbl_part.func.sdc`` ``clk`` from ``bc_data_q[125]``. ``make handoff-bad-case`` failed as required::

   tbl_top.lef is missing
   tbl_top_fast.lib is empty
   hand-off check failed: 2 fault(s) in build/handoff_bad

Top release run
---------------

``signoff run signoff/tbl_top.toml --release`` in its own folder. Started
beside the ``--record`` run, it was stopped by the kernel's out-of-memory
killer after 10 minutes (one of its processes held 12.7 GB), and was run
again alone after the ``--record`` run (10:38 to 11:15, 36 minutes; drc
2,199 s)::

   FAIL  drc          3 of 4 items passed, 2199 s
           fail rule/M4.W.3: 983 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (508.92, 34.70) in tbl_top, ... [open: tool: ...]
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL tbl_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

The release bars stop on the ``tool:`` drc row alone, as expected: every
other check passes, and the recorded figures repeat (record 19 of 19).

Time per level: the partition 85 minutes to its views, 9 minutes of
sign-off and 10 of ``--release``; the top 27 minutes to its clock tree in
the first make, then 65 minutes from its global route stage to its final
stage in the second, 35 minutes of sign-off and 36 of ``--release``. The
test command (``.ci/run``) passed on a clean clone of ``5f440ca`` in 28.1
minutes beside the ``--release`` run.

Open
----

- Release 1.0 is not made: the run needed the second make and commit
  ``5f440ca``, and two own checks fail (below). A release needs one
  uninterrupted run on a flow that passes them.
- Flat timing, func slow: setup -1.8 ps at ``cmd_data[78]`` into
  ``u_cmd.g_index[1]`` and ``[2].entry_beat[78]`` (above).
- Flat clock report: skew 116.6 ps of 100 at the slow corner, from the top's
  own flops. An own probe on the top's final database alone (slow corner,
  sign-off parasitics, each register's arrival midway between early and
  late) puts the latest at the mask registers of one tracker entry,
  ``u_trk.g_entry[29].mask[*]`` (547.6 to 551.2 ps), and the earliest in the
  coalescer (``u_coal.beat_sector[1][19]`` 447.9 ps,
  ``u_coal.open_mask[9]`` 448.1 ps). Why that entry's gated tree is late,
  and whether r29's tree change made it so, was not read.
- The top's global route stage rests on two workarounds for faults of the
  installed router in its incremental routes (GRT-0183: a held net;
  GRT-0228: no buffer removal in setup repair). Another netlist may meet
  the fault again.
- A trial of choosing the port reference again on the first route's wires
  in the global route stage (the clock tree stage's reference register was
  14.4 to 18.7 ps after the final mean in r29's trial) stopped on GRT-0229
  in its setup repair, with buffer removal; it was not tried without it.
- The eco's slew report lists ``wb_n_dest[11]`` at 373.1 ps, which the
  sign-off passes with its port load; the difference was not read.

.. image:: pictures/tbl_top_r30_gds.png
   :width: 600

r30's assembled GDS (``make gds-picture``).
