r25 and r26: the top on r24's views, held to the partition's budgets
====================================================================

r25 was the top of commit ``1c05237`` on r24's partition views, run in the
main build as far as its global route stage and stopped there. r26 is the
top rebuilt from synthesis on the same views with the changes below (flow of
record: commit ``6622ff5``). The partition is r24's, unchanged (its stages
hash the same; SIGNOFF PASS tbl_part at ``065e745``).

r25: what the global route stage showed
---------------------------------------

After its repair, r25's global route stage had setup at -62.3 ps (slow
corner, the real views) on the broadcast from the tracker's stage register
to ``u_part4``:

.. list-table::
   :header-rows: 1

   * - part of ``u_trk.bc_data[152]`` to ``u_part4/bc_data[152]``
     - delay
   * - clock to output (SDFHx1, QN)
     - 83.3 ps
   * - HB4xp67 hold buffer at the register's output
     - 160.9 ps
   * - INVx4, BUFx8, then BUFx2 and BUFx5 repair buffers over long wires
       (97.7, 156.9, 123.5 ps each with its wire)
     - 630.7 ps
   * - data at the pin, 531.4 ps after the edge at the register
     - 875 ps

Two causes. First, nothing asked the top to make the spine fast: the real
view of ``bc_data[152]`` has a setup constraint of -201.6 ps at the slow
corner, so the data may reach the pin 427.6 ps later than its 450 ps budget
allows, and repair only fixed slews, with BUFx2 and BUFx5 cells. Second,
hold repair walks a path from its start and puts its buffer at the first
driver whose loads include a failing one where setup allows it. With the
spine's setup slack that large, the first such driver was the stage
register itself, so the delay that the nearest partitions needed for hold
went onto the trunk of all eight.

The flat figures of r23 (top of ``f2bed99`` on r24's partition, own probe
with flat timing's inputs) gave a third: the top's registers came 47 ps
after the partitions' at the slow corner (means midway between early and
late: top 500.8 ps, partitions 446.2 to 465.5 ps), 16 ps at the fast one.
The partition's registers come 237 ps after its clock pin behind the top's
tree (u_part1: pin 209.6 ps, registers 446.2 ps; fast 131.0 and 279.4 ps),
where the top's tree was matched to the 282 ps of the partition's own clock
report (r13). That lateness came off the broadcast budget, and it is why
flat timing missed at the block's own ports in r23: flat timing counts the
ports from the mean of every register (the partitions' 51,000 against the
top's 7,000), the top's sign-off from the mean of the top's registers.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - commit
   * - The top's flow reads budget views of the partition
       (``scripts/budget_view.py``, written by ``make budget-views`` before
       every top stage): every ``bc_*``, ``ds_*``, ``wv_*``, ``ws_*`` and
       ``rst_n`` input has the setup constraint that its 450 ps budget gives
       (226.0 ps slow, 315.0 ps fast, against -207.4 to +65.5 ps in the real
       views). Sign-off and flat timing read the real views.
     - ``de17cfd``
   * - ``PARTITION_INSERTION`` 237 and 148 ps (was 282 and 171), from the
       flat figures above; the top's tree matches its registers to it
     - ``de17cfd``
   * - hold margin of the global route stage 15 ps (was 6)
     - ``de17cfd``
   * - flat timing fails a port group over its budget, with a bad case
     - ``f3de739``
   * - the global route stage's incremental routes carry
       ``-allow_congestion`` on ``-start_incremental`` as well, and an
       overflow of up to ``TOP_GRT_OVERFLOW_GCELLS`` gcells goes on to the
       detailed route
     - ``ac44840``, ``494d582``
   * - setup and hold repair of the global route stage in two calls,
       bounded to 400 and 700 iterations (``TOP_GRT_SETUP_ITERATIONS``,
       ``TOP_GRT_HOLD_ITERATIONS``); a bound in passes (``b7983ea``) did not
       stop the hold repair
     - ``6622ff5``

The top was rebuilt from synthesis in the main build (synthesis gave the
same netlist as r23's). Three global route attempts stopped before the one
that went through, each on a fault of the stage script that the changes
above mend: the resizer's incremental routes during repair stopped on
GRT-0232 (a ``-start_incremental`` without ``-allow_congestion`` had set
the router's switch off), and twice the hold repair had to be stopped by
hand after it had spent over 700 iterations on one scan input.

Placement and clock tree
------------------------

On the budget views, placement's last repair (margin 20 ps, ideal clocks)
ended at +0.2 ps on 88 endpoints within the margin, the worst of them
``u_part4/bc_data[116]``; before the tree the views take the capture back
by their minimum clock tree path, which leaves a budgeted input 24 ps looser
than after the tree (flow/tbl_top/config.mk). The tree stage matched the
top's registers to the partition pins plus 237 ps less the 12 ps lead with
one delay buffer on the registers' side, ending +9.5 ps at the slow corner
and -15.2 ps at the fast one on placement wires (r23: -0.2 and -16.1 ps
against 282 ps).

Global route
------------

On the budget views, slow corner for setup and fast for hold:

.. list-table::
   :header-rows: 1

   * - step
     - setup
     - hold
     - notes
   * - first route
     - -80.2 ps, TNS -21.0 ns
     - -62.3 ps
     - 0 overflow after 13 extra iterations; 475 slew violators
   * - repair_design (25 % margin)
     -
     -
     - 665 buffers in 544 nets
   * - setup repair, 400 iterations
     - -171.7 ps on 1,037 endpoints
     -
     - 60 buffers removed, 44 inserted, 287 cells resized (230 by threshold)
   * - hold repair, 15 ps margin
     -
     - +8.7 ps
     - 1,515 endpoints, 75 hold buffers
   * - incremental route
     - -204.5 ps, TNS -29.4 ns
     - +8.7 ps
     - overflow in 3 gcells (one track each), left to the detailed route;
       40 slew violators
   * - second hold pass
     -
     - +15.0 ps
     - 14 endpoints, 15 hold buffers

The budget views' setup misses are the time that the top takes beyond the
partition's budget. Against the real views every one of these inputs has
between 160.5 and 433.4 ps more (226.0 ps against the real views' -207.4 to
+65.5 ps). The stage's report does not say how the top's own paths stand
apart from them; the sign-off below does. The worst budget path:

.. list-table::
   :header-rows: 1

   * - ``u_coal.ds_slot[0]`` to ``u_part3/ds_slot[0]``, slow corner
     - delay
     - time
   * - clock at the register
     -
     - 485.7 ps
   * - clock to output (SDFHx1, QN)
     - 76.8 ps
     - 562.6 ps
   * - HB4xp67 hold buffer at the register's output (120.2 ps of slew)
     - 170.3 ps
     - 732.9 ps
   * - INVx4, BUFx10, BUFx3, BUFx5, BUFx5, BUFx4f and their wires
     - 387.6 ps
     - 1,120.5 ps
   * - required by the budget view (partition clock pin at 219.0 ps)
     -
     - 916.1 ps

The budget did make repair size the spine (BUFx10 and BUFx5 stages where
r25 had BUFx2), but the hold cell at the trunk is still there. Hold repair
walks each failing path from its start and checks setup against the best
setup slack among the loads it would delay, not the worst, so a driver
that reaches a near partition with a large setup slack and a far one with
none still gets its hold cell at its output, ahead of all eight. The
budget cannot be met while the near partitions' hold delay sits on the
shared trunk. The next step is hold repair at the partition pins: a delay
cell on the branch into each near pin that needs it, placed at that pin.

A trial of that step (``flow/scripts/top_pin_hold.tcl``, not yet called by
the stage) on r26's tree database, after a first route with the stage's
options and on the budget views: 359 partition input pins had under 15 ps
of hold at the fast corner (worst -25.0 ps); 723 HB1xp67 cells at 387 pins,
one per 12 ps of shortfall, left 3 under 15 ps (worst +13.2 ps), and the
worst setup stayed at -80.1 ps. The r26 layout does not have it.

Detailed route, eco and final
-----------------------------

The detailed route (10 threads, 2 h 32 min) went from 15,272 violations
after its first iteration to 2,164, 1,393, 57, 7, 7 and 0. The eco, on the
extracted wires and the budget views, swapped 1,507 cells to low threshold
for setup and 19 to regular threshold for hold (budget setup -231.0 to
-150.8 ps), and its last step made 2,820 cells one threshold faster on the
paths under 10 ps and 28 drivers for slew: budget setup -61.0 ps, hold
-4.3 ps on its own extraction, 74 slew violators left after the swaps,
2,655 SLVT cells. The final stage removed 14 fillers without a VDD rail.

.. image:: pictures/tbl_top_r26_gds.png
   :width: 600

Sign-off, top
-------------

``signoff run signoff/tbl_top.toml --record`` on the final files, with
r24's partition report in the same build, in 26 minutes:

::

  SIGNOFF FAIL tbl_top (not signed off): 25 passed; failed: slack, electrical, levels; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

- levels: its one failure is the stale pending row ``tbl_top:levels``
  ("nothing fails under the pending row"; r24's partition report passes),
  removed afterwards.
- drc: open under its ``tool:`` row, 821 M4.W.3 markers; ``make
  pad-markers`` finds all 821 on park-buffer supply pads (PASS).

- slack: every timing item passes; the only failure is the stale pending
  row ``tbl_top:slack`` ("nothing fails under the pending row"), removed
  afterwards. Worst setup +5.6 ps (``u_coal.l1_req_data[28]`` to its
  output, func SS; r23 +4.3 ps), worst hold +0.9 ps
  (``u_trk.bc_data[249]`` to ``u_part7``, func FF; r23 -8.2 ps on
  ``cmd_data``).
- electrical: fails on slew, 58 pins over the 100 ps limit of the
  partition inputs at SS (45 at FF), worst ``u_part7/wv_fmt[1]`` 248.6 ps
  and ``u_part3/wv_fmt[1]`` 239.8 ps. r23 passed this check. The global
  route stage left 40 slew violators after its setup repair, which removed
  60 buffers on the budgeted paths, and the eco makes swaps only; not traced
  further. New pending row ``tbl_top:electrical``.
- with the two stale rows removed and the new electrical row in place, a
  repeat of these checks in its own folder
  (``signoff run signoff/tbl_top.toml --only slack,levels,electrical --out
  build/signoff/tbl_top_r26b``) gives slack PASS (30 of 30), levels PASS
  and electrical OPEN under its row:

  ::

    SIGNOFF PARTIAL tbl_top (not signed off): 2 passed; open: electrical; not run: lock, design, ...

- every other check passes: lock, size, placement, structure, crossings,
  design, equiv, grid, macros, bench, parasitics, coverage, corners,
  gatesim, power (575.1 mW), clocks, exceptions, constrained, sdc, rtl, ir,
  routing, lvs, mutants, goals.

Flat timing
-----------

``make flat-timing`` on r26's top and r24's partition, as first run. These
figures are wrong: the script dropped the partition's side of every net
across a partition edge (see "Flat timing re-timed" below, which replaces
them):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - r23
   * - func slow
     - -7.2 ps on 2 (``l1_req_data[28]``, ``[11]``)
     - -1.8 ps on 2 (``cmd_data`` into ``u_cmd``)
     - -32.5 ps on 24; -53.3 ps on 45
   * - func fast
     - +183.0 ps
     - -14.5 ps on 15
     - hold -7.4 ps on 127
   * - shift slow
     - +810.7 ps
     - +22.9 ps
     - hold -8.2 ps on 3
   * - shift fast
     - +876.7 ps
     - -13.1 ps on 14
     - hold -7.4 ps on 96

Time outside the partition at the slow corner (budget): broadcast 470.4 ps
(450; r23 794.8), descriptors 432.6 (450; 627.6), formats 388.6 (450;
725.1), writeback select 399.8 (450; 527.1), reset 323.9 (450; 217.2),
writeback 467.6 (500; 464.9). Flat timing fails on the broadcast group's
budget as well as on slack.

The fast-corner hold misses are the partitions' input registers of the
nearest partitions, reached sooner than the top's sign-off expects: the
worst, ``u_coal.ds_entry[17]`` to ``u_part2/ds_entry_q[17]``, runs through
an SLVT register, INVx4 and BUFx12f that the eco made SLVT for the budget,
and takes 70.7 ps from the clock to the register's pin against a hold
requirement 14.5 ps later. The top's sign-off, on the views, passes hold
at every partition pin (worst +0.9 ps, ``u_trk.bc_data[249]`` to
``u_part7``): the views' hold constraints, written with a BUFx4 at the pin,
are optimistic against flat timing by up to about 15 ps here, where the
plan expected them to be on the safe side. Hold cells at the
partition pins, with a margin for that difference, are the next step.

The slow-corner misses at the block's ports are 13 ps now where they were
78 ps: the top's sign-off puts ``l1_req_data[28]`` at +5.6 ps and flat
timing at -7.2 ps.

Flat timing re-timed
--------------------

The flat timing script read the top's SPEF a second time after the
constraints, so that the output loads they set are timed, and that second
read put back every net across a partition edge as the top's part alone:
3,526 drivers were partially annotated, and the loads beyond each partition
pin were timed with no wire and the driver's slew. The first run's report
said so (``Found 3526 partially unannotated drivers``), but the script
counted only drivers with no parasitics at all. On ``ds_entry[17]`` into
``u_part2`` the wire from ``place11940`` to the partition's input buffer
took 0.0 ps; with both files read it takes 78.8 ps (39.4 fF, 181.7 ps of
slew at the pin). The script now reads every copy's parasitics again after
the top's, and fails on any partially annotated driver; the bad case
``tests/cases/flat_timing_joined_bad.tcl`` reads the top's file alone again
and fails on 3,526 of them (commit ``1c0fa01``). The flat clock report
reads each file once and is unchanged (checked at the fast corner: the
same figures to 0.1 ps).

r26 re-timed with the mended script (own run on r26's final netlist and
parasitics, which the r27 build has since replaced):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func slow
     - -33.6 ps on 2 (``scan_out[30]``, ``scan_out[28]``)
     - +20.0 ps
   * - func fast
     - +163.9 ps
     - -13.2 ps on 63
   * - shift slow
     - +810.7 ps
     - +22.9 ps
   * - shift fast
     - +876.7 ps
     - -13.2 ps on 59

Time outside the partition at the slow corner (budget): broadcast 457.9 ps
(450), descriptors 414.6, formats 371.4, writeback select 384.6, reset
299.2 (450 each), writeback 474.0 (500).

The worst setup path leaves ``u_part7/g_fmt[3].fmt_q[1]`` (clock 539.1 ps)
through the partition's scan-out buffers and two top wires of 100.7 and
90.6 ps (304.3 and 278.5 ps of slew at ``place15907`` and ``place15906``)
to ``scan_out[30]``, which the functional constraints time against the
port's 250 ps output delay; the top's sign-off, on the view, passes every
output port (worst +5.6 ps, ``l1_req_data[28]``). The worst hold path is
``u_trk.bc_data[249]`` to ``u_part7/bc_data_q[249]``: +0.9 ps in the top's
sign-off, -13.2 ps flat, so the fast view passes hold at the partition's
inputs by about 14 ps more than flat timing finds (cause not taken apart).
The ``ds_entry[17]`` path of the first run passes at +49.6 ps.

Own checks
----------

- floorplan check PASS; hold buffers 2.21 % of the cell area (1,373);
  SLVT 6.88 % (2,655 cells); scan flush of the 36 chains, 110,366 bits,
  0 mismatches.
- flat clock report FAIL: the top's flops 482.3 to 612.3 ps at the slow
  corner (mean 515.6 ps), the partitions' 483.7 to 562.8 ps (means 515.9 to
  538.8 ps) and their park buffers up to 574.4 ps. The top's mean now sits
  with the partitions' (r23: 47 ps after them), but its late tail reaches
  612.3 ps against the 600 ps limit, and skew is 130.0 ps slow and 105.3 ps
  fast against 100 ps (r23 110.6 and 80.8 ps).

Per instance, slow corner (flops; park buffers apart):

.. list-table::
   :header-rows: 1

   * - instance
     - flops min / mean / max
     - park buffers min / max
   * - ``tbl_top``
     - 482.3 / 515.6 / 612.3 ps
     -
   * - ``u_part0``, ``u_part4``
     - 487.1 / 519.3 / 543.3 ps
     - 538.1 / 554.9 ps
   * - ``u_part1``, ``u_part5``
     - 483.7 / 515.9 / 540.0 ps
     - 534.8 / 551.5 ps
   * - ``u_part2``, ``u_part6``
     - 506.6 / 538.8 / 562.8 ps
     - 557.7 / 574.4 ps
   * - ``u_part3``, ``u_part7``
     - 497.7 / 529.9 / 554.0 ps
     - 548.7 / 565.6 ps

At the fast corner the top's flops span 292.5 to 397.8 ps (mean 311.5) and
the partitions' 304.5 to 376.8 ps. The columns of the partition h-tree are
still 23 ps apart (``u_part2`` and ``u_part6`` latest).

Not done
--------

The hand-off was not run on r26. The trial of hold cells at the partition
pins is not in the flow. The partition was not built again (its stages
hash the same as r24's).
