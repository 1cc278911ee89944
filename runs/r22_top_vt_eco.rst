r22: the top's eco with SLVT swaps
==================================

The top's eco and final stages ran again in the main build on r21's routed
database (RTL of ``2d5a773``, flow of ``9b27833``). Every stage up to the
detailed route is r21's, since none of their inputs changed; the partition
did not run again.

Cause in r21
------------

r21's whole sign-off run left three failures on the top, each under its
pending row:

- setup -72.6 ps on 13 endpoints. The worst path runs inside the tracker
  from ``u_trk.g_entry[7].slot[0]`` to ``u_trk.hit_leaves_due``. Every data
  cell on it was low threshold already, after the eco's own swaps, and the
  capture clock arrives 103 ps before the launch clock: the launch register
  sits behind an entry's clock gate, whose leaf is late against the ungated
  registers;
- hold -1.0 ps at the fast corner into ``u_trk.g_entry[6].mask[0]``, a
  register behind a gated leaf again, from ``u_trk.close_mask[0]`` through
  one inverter. Both cells on the data path were regular threshold already,
  so the eco's hold swaps had nothing left;
- two pins over the 320 ps slew limit at the slow corner, each at the end
  of a long wire: ``place12081/A`` (328.4 ps, 166 um from its BUFx8 driver)
  and ``u_trk.port_select[12]$_DFF_P_/SI`` (326.1 ps, 247 um of scan wire
  from a BUFx6f).

The eco at the top adds and resizes no cell, since a detailed route in it
works over the whole block (r17). Swaps of threshold keep every cell's
outline, pins and wires. The requirements allow SLVT in up to 35 % of the
cells, and r21 used none.

A trial on r21's final database, read with the sign-off's extracted wires
at both corners (own probe, not committed), swapped every low-threshold
cell on the paths under 10 ps to SLVT where its output had 13 ps of hold
slack: 290 cells in five passes, setup +7.5 ps. Swapping the hold miss's
capture register to regular threshold moved that endpoint from -1.0 to
+2.0 ps, with 668 ps of setup left at its input. Stepping the two slew
drivers to SLVT brought their pins to 311.5 and 299.3 ps.

Change
------

A last step of the top's eco, ``flow/scripts/eco_vt.tcl``, on the database
that the eco wrote and against the eco's own extraction after its repair:

.. list-table::
   :header-rows: 1

   * - order
     - swap
     - guard
   * - 1, hold
     - the capture register of every endpoint under the eco's 8 ps hold
       margin, low to regular threshold (registers only; a clock gate's
       variant would move its leaf)
     - every pin of the register with 25 ps of setup slack; a register
       whose pins then have less than 10 ps goes back
   * - 2, setup
     - every cell on the worst path of each endpoint under 10 ps one
       threshold faster, regular to low and low to SLVT, up to six passes
     - the cell's output with 13 ps of hold slack
   * - 3, slew
     - the driver of every input pin within 10 % of the slew limit one
       threshold faster, up to two passes
     - the driver's output with 13 ps of hold slack

Each swap is made only where the other flavour has the same outline, pins
and routing blockages. The SLVT layout and libraries are read only where the
Makefile sets ``TOP_LATE_VT``: in this step and in the top's final stage,
so that no earlier stage can choose an SLVT cell (flow/tbl_top/config.mk,
eco and final sections).

The first run of the step put the hold swaps last. The sign-off's timing
check on that result (``--only timing``) passed hold and the slew limit,
and failed setup at -6.0 ps on 3 endpoints: broadcast paths from
``u_trk.bc_data`` registers that the hold swaps had made regular threshold,
into the partitions' ``bc_data`` pins. The order became hold first, with
the step back for a register that loses setup, and setup stepping regular
cells too.

The eco
-------

The eco's own swaps were r21's (228 cells to low threshold for setup, 123 to
regular for hold). Then the new step, on the eco's extraction:

.. list-table::
   :header-rows: 1

   * - pass
     - endpoints or pins
     - swaps
   * - hold 0
     - 109 endpoints under 8 ps
     - 100 registers to regular threshold (4 back)
   * - hold 1
     - 81 endpoints under 8 ps
     - none (1 back)
   * - setup 0 to 3
     - 39, 2, 2 and 1 endpoints under 10 ps
     - 272, 27, 23 and 12 cells one threshold faster
   * - setup 4
     - 0 endpoints under 10 ps
     - none
   * - slew 0, 1
     - 17 and 12 pins over 288 ps
     - 8 and 6 drivers one threshold faster

On the eco's extraction this took setup from -72.6 ps (TNS -182.1 ps) to
+10.1 ps and hold from -8.8 to -6.2 ps. The step left 261 SLVT cells
(0.72 % of the top's cells, own check). The eco and the final stage took
10.5 minutes together.

The whole sign-off run
----------------------

The pending rows ``tbl_top:slack`` and ``tbl_top:electrical`` were removed
after the timing-only run on this layout had passed both checks, and the
own row ``top_route`` with them, since the last violations it listed are
gone. ``signoff run signoff/tbl_top.toml -j 9 --record`` on the final
database then gave **SIGNOFF OPEN tbl_top**: 28 checks pass and only drc is
open, under its ``tool:`` row (the same 821 markers of M4.W.3, all on the
park buffers' supply pads; ``make pad-markers``: 821 on pads, 0 off, PASS).

.. list-table:: Checks of the whole run against r21
   :header-rows: 1

   * - check
     - r21
     - r22
   * - slack
     - setup -72.6 ps (13 endpoints, -0.20 ns), hold -1.0 ps at the fast
       corner (1 endpoint)
     - setup +1.4 ps at the slow corner (``cmd_data[105]`` into
       ``u_cmd.g_index[0].entry_beat[105]``), +105.3 ps typical, +157.2 ps
       fast; hold +1.7 ps at the fast corner (``u_trk.close_mask[0]`` into
       ``u_trk.g_entry[6].mask[0]``), +11.6 ps typical, +20.8 ps slow; shift
       mode setup +216.9 ps, hold +1.7 ps
   * - electrical
     - 2 pins over the slew limit at the slow corner
     - 0 pins over; worst ``place12081/A`` 311.5 ps slow, 298.5 ps fast
   * - clocks
     - port skew 22.6 / 15.6 / 14.8 ps (slow, typical, fast)
     - the same; clock slew 43.9 ps (limit 60)
   * - power
     - 572.7 mW
     - 572.8 mW on the workload at the typical corner, 0.04 mW of it
       leakage (estimate)
   * - ir
     - 1.26 % VDD, 1.39 % VSS
     - the same (estimate)

Equiv, rtl, gatesim, lvs, routing, parasitics, bench, coverage, mutants,
size and levels pass. Run figures: 27,830 synthesized cells, 5,806.1 um2 of
the top's own cell area (the swaps keep every outline), 654,230 um of wire,
0 router violations.

The worst setup path now starts at an input port, and the worst hold path
is the one of r21, with its capture register at regular threshold (sign-off
reports, build/signoff/tbl_top/timing/func/SS/setup.rpt and FF/hold.rpt):

.. code-block:: text

   setup/func/SS  +0.001421 ns  cmd_data[105] to u_cmd.g_index[0].entry_beat[105]$_DFF_P_/D
   hold/func/FF   +0.001724 ns  u_trk.close_mask[0]$_DFF_P_/QN to u_trk.g_entry[6].mask[0]$_DFF_P_/D
   slew/func/SS   0 pins over; worst place12081/A 0.3115 ns (at most 0.32)

Own checks
----------

On the final databases: the floorplan and channel check passes; the
hold-buffer share is 0.42 % of the top's cell area and the SLVT share
0.72 % of its cells (261); the scan flush shifts a pattern through all 36
chains (102,708 bits compared, 0 mismatches, on the netlist with its SLVT
cells); the four-state reset run and the pad-marker check pass. The flat
clock report across both levels gives r21's figures (top registers 502.1 to
577.0 ps slow, skew 94.8 ps slow and 70.9 ps fast, PASS).

Flat timing
-----------

Flat timing read the constraints before the parasitics until this run. The
constraints set the port delays from the mean clock arrival at the port
registers, found when they are read, so that mean was taken on unannotated
wires: 270.7 ps at the fast corner against the 301.9 ps of the top's
sign-off on the same layout. The script now reads the parasitics first
(``8f9ca1f``; its three bad cases still fail).

.. list-table:: Flat timing on both levels' final netlists (ps)
   :header-rows: 1

   * - mode, corner
     - setup WNS (endpoints)
     - hold WNS (endpoints)
   * - func, slow
     - -58.9 (131, TNS -2.16 ns); before the order was mended -61.4 (131);
       r21 -93.9 (168)
     - +19.5
   * - func, fast
     - +149.6
     - +1.7; before the order was mended -6.9 (24, input ports into
       ``u_trk.bc_data``); r21 -8.6 (35)
   * - shift, slow
     - +805.9
     - +28.8
   * - shift, fast
     - +877.6
     - +8.4

Hold now closes at every partition boundary in flat timing too. The setup
misses all end inside the partitions, behind their input pins. The worst
runs from ``u_trk.port_select_south[8]`` into ``u_part4/bc_mask_q[3]``
through the partition's hold buffer and its input buffer resized to a hold
cell (185.8 and 87.4 ps). At the pin, the top's sign-off and flat timing
agree on the arrival (1,150.9 ps, slow corner) and the slew (247 ps). They
differ in what the partition needs: its Liberty view gives a scalar setup
constraint of -49.4 ps at ``bc_mask[3]``, so the top's sign-off has the
data due by 1,185.2 ps (slack +34.3 ps), while in flat timing the path
behind the pin must start by 1,092.0 ps. The view's constraints are scalars,
written from the partition's constraints, which drive every input from a
BUFx4 with no wire before the pin; the top delivers slews of 35.6 to 252.7 ps
(median 120.3 ps) at the first cells of the 131 failing paths. An own probe
of flat timing (not committed) assigned a fixed slew at those first cells:

.. list-table:: Flat func slow setup with an assigned slew at the partitions' first input cells
   :header-rows: 1

   * - slew at those pins
     - setup WNS
     - endpoints
   * - as routed (35.6 to 252.7 ps)
     - -58.9 ps
     - 131
   * - 150 ps
     - -50.5 ps
     - 125
   * - 80 ps
     - -23.5 ps
     - 76
   * - 40 ps
     - -12.5 ps
     - 29

So most of the gap is the slew at the partition pins, which the view does
not see. A second own probe timed the partition alone on its own
constraints and extracted wires (slow corner). There the path from
``bc_mask[3]`` to ``bc_mask_q[3]`` has 15.4 ps of slew at the pin, its hold
buffer takes 107.0 ps (185.8 ps in flat timing at 247 ps), the pin-to-D delay is
192.6 ps, the register's clock 241.4 ps and the partition's port-register
mean 261.6 ps, and it passes by 78.9 ps. From these figures the setup that
the pin needs at that slew is about -29 ps, 20 ps more than the view's
-49.4 ps; that difference was not taken apart. In flat timing the top's
data reaches the pin 676 ps after the partition's port-register mean,
against the 600 ps budget of the broadcast group. A limit on
the slew at the partition's inputs, stated in its view, would let the top's
repair and sign-off see it; that needs the views written again and the top
rebuilt from its floorplan, and was not done. The time that the top takes
outside the partition is 733.6 ps for the broadcast group at the slow
corner (budget 600 ps) and 545.7 ps for the writeback outputs (budget
500 ps); the other groups are r21's.

``make handoff`` ran on the final files: the partition's LEF, GDS and
three Liberty views, both levels' netlists, SPEF and constraints of both
modes, and the assembled GDS, with their checksums, under build/handoff.
What was not run: the clock report's database mode at the top.

.. image:: pictures/tbl_top_final_r22.png
   :width: 700
