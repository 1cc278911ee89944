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
release run: both levels from a clean clone of ``029bb0f`` with an empty
build folder, ``make -k -j4 signoff RUN=r31 SIGNOFF_ARGS=--record``, then
``signoff run --release`` at both levels in folders of their own. Commit
``cced915`` after it changes documents only.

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

The top's synthesis, floorplan, placement and clock tree ran on the new
partition views (synthesis and floorplan to 20:21, placement 21:04 with
24 min 49 s of global placement beside the partition's ``--release`` run and
a test-command run, clock tree 21:10). After the tree the flow's figures
were setup -38.9 ps, TNS -4.04 ns, hold -66.5 ps (placement parasitics).

The global route stage's first route did not clear in its 30 congestion
iterations, and the router's 30 extra ones left 2 overflows (40 min 42 s,
r30 0 overflow after 18 iterations in 16 min 34 s)::

   M4             1154455        377789           32.72%             1 /  0 /  1
   M6              715737        173619           24.26%             1 /  0 /  1
   Total          6020647       1268139           21.06%             2 /  0 /  2
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   first route:
   worst slack max -205.61
   worst slack min -92.71
   tns max -140583.12
   slew violators 474, capacitance violators 0

After 10 iterations the report listed 20 gcells, each one track over
(capacity 18, usage 19, and the like), 11 of them in one column at x 298.1
to 298.7 um and y 112 to 152 um, and 3 at x 379.1 um; after 20 and 30
iterations two were left, at (379.1, 162.5) and (298.1, 116.9) um, the
second among ``bc_data`` and ``u_trk.ws_comp`` nets. r30's first route
gave -73.8 ps with TNS -16.9 ns. The stage's design repair on the first
route's wires then took 1,618 s (27 min). Its setup repair began at
-226.0 ps with 2,605 endpoints failing, the worst at partition inputs::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -225.956 |   -81497.1 |  -130133.4 |   2605 | u_part7/ds_offset[1]
      10* |       0 |       5 |        4 |      0 |     0 |    +0.0% | -181.135 |   -81368.6 |  -129713.8 |   2605 | u_part0/ws_comp[1]

After 508 iterations (489 s; r30 400 iterations to -47.6 ps) the setup
repair ended at -104.5 ps, TNS -74.2 ns on 1,836 endpoints, with 83
buffers in and 824 cells resized (626 by threshold)::

       final |       0 |     824 |       83 |      2 |     4 |    +0.0% | -104.471 |   -74193.3 |   -65746.6 |   1836 | u_part7/wv_fmt[5]
   [WARNING RSZ-0062] Unable to repair all setup violations.

The hold repair then took 2,438 s (41 min). After the repair's
incremental route, which left one gcell over for the detailed route, the
stage ended at 23:22::

   [WARNING FLW-0985] incremental global route ended with overflow in 1 gcell(s), left to the detailed route
   worst slack max -115.90
   worst slack min 11.12
   tns max -61006.47
   slew violators 3, capacitance violators 0

.. list-table:: End of the top's global route stage (budget views)
   :header-rows: 1

   * - figure
     - r31
     - r30
   * - setup
     - -115.9 ps
     - -78.0 ps
   * - TNS
     - -61.0 ns
     - -24.8 ns
   * - hold
     - +11.1 ps
     - -0.9 ps
   * - slew violators
     - 3
     - 0
   * - overflow left to the detailed route
     - 1 gcell
     - 0

Why the new views give a more congested placement, and how much of the
loss at the partition inputs comes from the views' setup arcs and how much
from the first route's detours, was not read. The top's detailed route had just
begun when this record was written, so the top's detailed route,
eco, final stage, sign-off, flat timing, own checks and hand-off of r31 are
not in this record.

Not checked
-----------

- The top and flat timing with the check derate: see above. The top's and
  the flat figures in the README stay those of r30, whose partition had the
  macro's checks at their typical values.
- The one-flop case and the macro-pin probe are own sta sessions, not the
  sign-off's; the sign-off's figures above are its own.
