r33: the top's eco with long-net splits and an output-port margin, on r31's routed top
======================================================================================

Not a release run. The flow of commit ``d917330`` ran the top's ``eco``
and ``final`` stages again on r31's routed top (its route stage, and the
partition of r31, unchanged), then ``signoff run signoff/tbl_top.toml
--record``, ``make flat-timing`` and the top's own checks by hand.

Cause and fix
-------------

r32 left three faults. The lift's three nets carried their cells' names,
so three nets read without parasitics and no check could read the netlist
with yosys; commit ``78407f9`` names them apart. Three pins stayed over the
320 ps slew limit (``wire17505/A`` 339.5 ps), each at the end of a long
two-pin net. The lift step's ``repair_design`` has no wire estimate there
and judges its fixes without wires, and the global route's estimate gave
those nets 203 ps, so no estimate would have found them. And flat timing
missed by 0.4 ps at the output ``l1_req_data[9]``, which the top's sign-off
passed by 11.9 ps: flat timing counts the port delays from the mean over
both levels' registers.

- ``top_eco_lift.tcl`` splits, after its ``repair_design``, every two-pin
  net of 60 um or more whose load is within 40 % of its slew limit on the
  eco's extraction (``ECO_SPLIT_REACH``, ``ECO_SPLIT_MARGIN``), with a
  BUFx6f midway. A trial with a 20 % margin did not split
  ``wire17565/A``, under 256 ps before the route, and left it at 338.5 ps
  after it, because the route that follows moves every wire. No split is made at a partition pin or
  behind a hold buffer. ``repair_design`` there may no longer use hold
  buffers as repeaters (it had put an HB1xp67 on a 97 um net, 415 ps at
  its output after the route).
- ``eco_vt.tcl`` steps the cells of paths to the output ports one
  threshold faster under 25 ps of setup slack (``ECO_FAST_VT_OUTPUT_MARGIN``),
  against 10 ps elsewhere. Its first version crashed, since a second path
  search freed the paths of the first.

Trials on the same routed top, before the last change (flow of
``7a746e4``, sign-off with ``--only slack,electrical,clocks,parasitics`` in
a folder of its own, and flat timing on a copy of the database):

.. list-table::
   :header-rows: 1

   * - run
     - splits
     - setup / hold, top (ps)
     - slew over 320 ps
     - flat func slow setup
   * - r32
     - none
     - +9.0 / +5.1
     - 3 pins, 339.5 ps
     - -0.4 ps
   * - trial, 20 % margin
     - 20
     - +7.1 / +1.7
     - 1 pin, ``wire17565/A`` 338.5 ps
     - +6.9 ps
   * - r33, 40 % margin
     - 158
     - +9.6 / +1.3
     - none
     - +11.5 ps

Eco of r33
----------

- ``top_eco_lift.tcl``: 8 buffers removed below ``u_coal.u_icg_head`` and
  3 BUFx2 added in front of it; ``repair_design`` found 9 slew violations,
  resized 2 cells and added 1 buffer (a BUFx2); 158 nets split (115 of
  them 120 to 140 um long, the broadcast's repeater nets); every signal
  net routed again from the guides, 15,418 violations after the first
  pass and 0 at the end, 11 min 55 s on 14 threads.
- ``eco_vt.tcl``: 16 registers to regular threshold for hold, 1,157 cells
  one threshold faster for setup (428 endpoints, outputs under 25 ps among
  them, although the log line names only the 10 ps margin), 4 leaf clock
  buffers of port registers and 1 slew driver to SLVT; 899 SLVT cells.

Sign-off of r33 (``--record``)
------------------------------

The pending rows of r32 for electrical, parasitics and the checks that
read the netlist were taken out first: a first start of the run with them
in place failed each of those checks on its row alone (``nothing fails
under the pending row ... remove the row``) and was stopped. The run
again from the start::

   figures: ... cell_area_um2=6055.4 wire_length_um=7.3369e+05 power_mw=573.58 period_ns=0.943 setup_slack_ns=0.009598 hold_slack_ns=0.001305 ...
   SIGNOFF OPEN tbl_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Worst slack of the top in its sign-off (ps)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func slow
     - +9.6 (``cmd_data[96]`` into ``u_cmd.g_index[2].entry_beat[96]``)
     - +16.3
   * - func typical
     - +118.8
     - +6.1
   * - func fast
     - +170.2
     - +1.3 (``u_coal.queue_data[21]`` into ``u_coal.l1_req_data[21]``)
   * - shift slow, fast
     - +215.1, +587.0
     - +16.3, +1.3

The worst setup path, from the sign-off's report (``timing/func/SS/setup.rpt``),
an input whose budget leaves room for a hold buffer::

                              0.5200    1.0754 v input external delay
     1    2.0592    0.0182    0.0044    1.0798 v cmd_data[96] (in)
     1    5.8448    0.1139    0.1585    1.2383 v hold20509/Y (HB4xp67_ASAP7_75t_R)
     4    7.4192    0.0507    0.0791    1.3175 v input150/Y (BUFx2_ASAP7_75t_R)
                    0.0521    0.0048    1.3223 v u_cmd.g_index[2].entry_beat[96]$_DFF_P_/D
                                        1.3319   data required time
                                        0.0096   slack (MET)

The clock-gating check of ``u_coal.u_icg_head`` from ``l1_req_ready`` is
+25.6 ps at the slow corner (r31 -16.2 ps), and ``l1_req_data[9]`` +137.5 ps.

- electrical: no pin over its limit at any corner; the worst slew is now
  at the partitions' inputs, ``u_part7/bc_data[63]`` 85.4 ps of 100 ps
  (slow), and no top pin comes near 320 ps.
- clocks: port registers within 43.7 ps of the mean at the slow corner
  (mean 521.0 ps, ``u_cmd.g_index[2].entry_beat[94]`` the farthest), 36.8 ps
  typical, 32.7 ps fast, against 47.15 ps.
- parasitics: 0 of 39,188 loaded nets without full parasitics at every
  corner; equiv, rtl, gatesim, structure and crossings read the netlist and
  pass.
- power 573.6 mW on the workload at the typical corner; IR drop 1.26 % VDD,
  1.39 % VSS (estimates, on the park buffer's abstract views).
- drc: 983 markers of M4.W.3, open under its ``tool:`` row.

Flat timing of r33
------------------

.. list-table:: Flat timing of both levels (ps)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func slow
     - +11.5
     - +13.9
   * - func fast
     - +167.0
     - +1.3
   * - shift slow
     - +812.9
     - +23.6
   * - shift fast
     - +877.5
     - +5.8

Every port group is within its budget outside the partition at the slow
corner: broadcast 425.5 ps of 450, descriptors 396.0, formats 398.3,
writeback select 414.0, reset 240.8 and writeback 492.7 ps of 500.

Own checks of r33
-----------------

- floorplan check (``scripts/check_floorplan.tcl`` on the final database):
  PASS.
- hold cells 1.98 % of the cell area (1,343 cells); SLVT 2.36 % (899
  cells).
- scan flush of all 36 chains on the final netlist, with the SLVT models:
  110,366 bits compared, 0 mismatches, PASS.
- four-state reset run (``scripts/xcheck_reset.sh``): PASS.
- ``make pad-markers``: 983 markers read, 983 on park-buffer supply pads,
  0 off, PASS.
- flat clock report: FAIL. Insertion from the ``clk`` pin at the slow
  corner reaches 627.4 ps at the top's flops (495.2 to 627.4 ps), 607.6 ps
  at the flops and 613.9 ps at the park-buffer clock pins of ``u_part2``
  and ``u_part6``, against 600 ps; the skew across both levels is 138.6 ps
  slow and 109.6 ps fast, against 100 ps (r31 622.8 ps and 135.5 ps).

- ``make handoff RUN=r33``: the check passed on all 19 views; with the
  corner's reference register the stand-alone constraints gave the
  sign-off's worst slacks to 0.00 ps in all 12 cases of each level; the
  top's timing models give setup 11.48, 121.52 and 171.91 ps and hold
  16.25, 6.09 and 1.30 ps at the slow, typical and fast corners.
  ``make handoff-bad-case`` failed as required (2 faults).

Not run on r33: a build from a clean checkout, ``--release``, and the
partition's checks (its layout is r31's, unchanged).

Clock insertion, a probe
------------------------

An own sta probe of r33's final database with the sign-off's slow
extraction traced the H-tree from ``clk`` to each partition's clock pin
(arrival at the slow corner, ps):

.. list-table::
   :header-rows: 1

   * - branch
     - ``clk_htree_2`` out
     - next level in
     - last level in
     - partition ``clk``
   * - west, ``u_part0``
     - 118.2
     - 153.0 (``clk_htree_3``)
     - 209.1 (``clk_htree_4``)
     - 252.7
   * - east, ``u_part2``
     - 118.2
     - 169.3 (``clk_htree_6``)
     - 245.9 (``clk_htree_7``)
     - 298.0
   * - east, ``u_part3``
     - 118.2
     - 169.3 (``clk_htree_6``)
     - 231.1 (``clk_htree_8``)
     - 276.7

The buffers are alike and equally spaced, so the difference is in the
wires. The west trunk from ``clk_htree_2`` runs on one M6 track at y 132.5
um. The east one leaves the tree's row between x 288 and 412 um and wanders
up to 14 um north on short M6 pieces joined by M7 jogs; ``clk_htree_6``'s
branch west to ``clk_htree_7`` does the same between x 346 and 413 um.
``clk_htree_6``'s net has 34.5 fF of wire (138.2 um on M6 and 33.8 um on
M7) against 22.0 fF for ``clk_htree_3``'s, its mirror in the west (138.0 um
on M6). Around the tree's row,
in y 132 to 146 um, the east window (x 288 to 412 um) holds 14,959 um of M6
wire and its west mirror (x 141 to 265 um) 5,677 um, so the east spine's M6
is full there and the tree's nets took what was left.

.. image:: pictures/tbl_top_r33_gds.png
   :width: 420

The assembled GDS of r33 (``make gds-picture``).
