r28: the global route stage's wires correlated, partition outputs buffered, stragglers re-hung
==============================================================================================

r28 is the top of commit ``f12dcb4`` on r24's partition views, run in the
main build from its clock tree stage (synthesis, floorplan and placement
hash the same as r26's and r27's and were kept). The partition is r24's,
unchanged. Its aims were r27's open items: the two setup misses and the 26
slew pins of the top's sign-off, the fast corner's hold misses at partition
input registers and the setup miss at ``scan_out[30]`` in flat timing, and
the four late registers of the flat clock report.

What r27 showed
---------------

Each change below comes from reading r27's final database and its routed
extraction (the eco's ``5_4_eco_after.spef``, which is the sign-off's
extraction with the same rules):

- **The global route stage's estimate was optimistic on the upper layers.**
  Over the top's signal nets longer than 60 um with at least 70 % of their
  length on one layer (wire lengths by layer from the routed database against
  the extracted totals), the extraction gave on M6 (749 nets) 1.22 times the
  resistance and 1.23 times the capacitance of the platform's per-layer
  values, and on M7 (23 nets) 1.19 and 1.20; on M4 (517 nets) 0.99 and 0.87,
  and on M2, M3 and M5 the estimate was at or above the extraction. The
  resistance-aware layer assignment puts the long nets on M6, so their RC
  delay was about 1.5 times the stage's estimate: the stage ended with 0
  slew violators on its own wires, the routed block had 26.
- **Partition outputs drove long top wires.** The placement's buffers of 22
  ``scan_out`` pins of the partitions lay 33 to 206 um from their pins.
  ``u_part7/scan_out[2]``'s last buffer inside the partition (``wire7889``,
  BUFx8) drove 166 um of top wire, partly detouring on M4 and M5, to
  ``place15907``: 137.5 ps of wire and 413 ps of slew there in flat timing,
  which the partition's view, characterised for its own output load, does
  not show (top sign-off -1.4 ps, flat -67.5 ps at ``scan_out[30]``).
- **The clock gate enable.** ``l1_req_ready`` enters on the east edge and
  runs 300 um to the enable of ``u_coal.u_icg_head`` at the centre, over
  four cells that were all SLVT; the gate is an ICGx1 at regular threshold,
  whose setup time at the slow corner is 65 ps (47 ps at low threshold,
  40 ps at SLVT).
- **Late registers.** ``part_rst_n[4]``, ``u_apb.format_table[2][0]`` and
  ``u_coal.ds_lanes[0]`` and ``[3]`` hung on a copy of a leaf driver, placed
  among them by the long-free-leaf step, whose input came from a leaf
  buffer 190 um east (``clkbuf_leaf_56_clk_regs``); on placement wires they
  were 54 to 89 ps after the leaf target.
- **Hold at the partition inputs.** r27's 8 fast-corner misses (-3.8 ps)
  were on pins that had 30 ps or more of hold on the global route's wires,
  the margin of the pin hold step.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - commit
   * - global route stage: the platform's M6 and M7 resistance and
       capacitance scaled by the factors above (``TOP_GRT_LAYER_RC``,
       ``flow/scripts/top_layer_rc.tcl``), for every estimate of the stage
     - ``f12dcb4``
   * - global route stage: a partition output whose nearest load lies more
       than 20 um from its pin gets a BUFx12f of the top's just outside the
       partition at the pin (``TOP_GRT_PIN_BUFFER_*``), before the first
       route: 23 pins, all ``scan_out``
     - ``f12dcb4``
   * - global route stage: pin hold margin 30 to 45 ps
       (``TOP_GRT_PIN_HOLD_MARGIN``), and the eco's guard on faster swaps near
       partition inputs with it (``ECO_FAST_VT_PIN_HOLD``)
     - ``f12dcb4``
   * - clock tree: a free register more than 25 ps after the leaf target
       moves to the nearest free leaf net within 10 ps of the target and
       40 um of its driver (``TOP_STRAGGLER*``)
     - ``f12dcb4``
   * - eco: a clock gate whose enable misses setup steps one threshold
       faster, kept only where no register below it loses setup under 0 ps or
       hold under the eco's hold margin (``ECO_VT_GATES``); on r27's final
       database with the eco's extraction it took ``u_coal.u_icg_head`` from
       -20.9 ps to -0.2 ps (regular to low to SLVT, 51 registers below)
     - ``f12dcb4``

Clock tree
----------

The straggler step moved 9 registers, the four of r27 among them
(``part_rst_n[4]`` at 570.8 ps on placement wires against a target of
481.7 ps, ``u_apb.format_table[2][0]`` at 563.6 ps, ``u_coal.ds_lanes[0]``
and ``[3]`` at 536.0 ps), each onto a leaf 4.8 to 39.4 um from it. After the
stage the top's register pins span 479.0 to 535.0 ps at the slow corner on
placement wires (mean 494.3 ps), and setup is -90.8 ps on the budget views
as in r27. The tree stage is deterministic: a trial of the stage in its own
build folder gave the same lines.

Global route
------------

On the budget views, slow corner for setup and fast for hold, with the
scaled layer values:

.. list-table::
   :header-rows: 1

   * - step
     - setup
     - hold
     - notes
   * - partition output buffers
     -
     -
     - 23 BUFx12f at ``scan_out`` pins of ``u_part1`` to ``u_part7``
   * - first route
     - -125.5 ps, TNS -74.2 ns
     - -68.8 ps
     - 0 overflow; 606 slew violators (r27 494)
   * - repair_design (25 % margin)
     -
     -
     - 624 slew violations, 728 buffers in 612 nets (r27 664 in 546)
   * - setup repair, 400 iterations
     - -222.3 ps on 1,711 endpoints
     -
     - -129.0 ps at its 400th iteration; the TNS phase that follows took
       buffers out (85 removed, 75 inserted, 382 resized) and ended at
       ``u_part7/wv_fmt[1]``
   * - repair_design again
     -
     -
     - 91 slew violations, 55 buffers
   * - pin hold, 45 ps
     -
     -
     - 1,901 HB1xp67 at 652 partition input pins (r27 1,166 at 521), none
       held back by setup
   * - hold repair, 15 ps margin
     -
     -
     - 1,249 endpoints, 1,122 hold buffers (r27 32), most at scan inputs
   * - repair_design, incremental route
     - -146.3 ps, TNS -71.8 ns
     - -7.2 ps
     - 0 slew violators
   * - hold repair again, repair_design, incremental route
     -
     - +9.6 ps
     - 10 endpoints, 5 hold buffers; 0 slew violators

The setup figures are not comparable with r27's, since the stage now times
the upper layers at the extraction's values. The worst budget path at the
end is ``u_trk.bc_data[87]`` into ``u_part0``, the farthest partition,
through ten buffers (the budget view's setup constraint is 226.0 ps at the
slow corner). The stage took 21 minutes.

Detailed route and eco
----------------------

The detailed route reached 0 violations in its 7th iteration (15,392 after
the first, 109 after the fourth) in 2 h 01 min at 10 threads (r27 2 h 01 min).
The eco, on its own extraction and the budget views, found setup -140.9 ps
and hold +2.0 ps (r27: -169.8 and -2.6 ps) and 3 slew violators; its swaps
(1,744 cells to low threshold for setup, 2 to regular for hold) left
-120.7 ps and +8.0 ps. Its last step (``eco_vt``): no capture register to
regular threshold, 2,326 cells one threshold faster for setup, no clock gate
(the enable of ``u_coal.u_icg_head`` no longer missed), 2 drivers for slew,
3,474 choices held back for hold at partition inputs; 2,141 SLVT cells.
After it, on the budget views: setup -82.0 ps, TNS -2.2 ns (r27 -78.6 ps),
hold +8.0 ps, and on the eco's extraction 2 pins over their slew limit:
``wb_n_dest[7]`` (an output port, 387.2 ps against 320 ps, which the
sign-off's port load passes) and ``u_part0/bc_data[61]`` (101.4 ps against
100 ps).

.. image:: pictures/tbl_top_r28_gds.png
   :width: 600

The assembled GDS of r28 (``make gds-picture``).

Sign-off
--------

``signoff run signoff/tbl_top.toml --record`` on r28's final files:

::

   SIGNOFF FAIL tbl_top (not signed off): 26 passed; failed: slack; open: drc, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Slack failed only on its stale pending row (``nothing fails under the
pending row tbl_top:slack: remove the row``): every slack item passed.

.. list-table::
   :header-rows: 1

   * - check
     - r28
     - r27
   * - slack
     - every item passes; the pending row of r27 was stale. Setup +8.9 ps at
       the slow corner (``u_coal.l1_req_data[22]`` to the output port
       ``l1_req_data[22]``; +12.3 ps between registers,
       ``u_trk.stage_slot[1]`` to ``u_trk.hit_completes``), +135.4 ps typical,
       +186.9 ps fast; hold +7.3 ps fast, +15.5 ps typical, +23.6 ps slow
     - setup -3.1 ps (``l1_req_ready`` into a clock gate's enable), output
       setup -1.4 ps (``scan_out[30]``); hold +4.5 ps
   * - electrical
     - open: 1 pin over its slew limit at the slow corner in both modes,
       ``u_part0/bc_data[61]`` at 101.4 ps against the partition view's
       100 ps; its driver ``place13210`` is a BUFx10 at SLVT already
     - 26 pins, worst ``place15903/A`` 364.8 ps
   * - drc
     - open under its ``tool:`` row: 731 M4.W.3 markers; ``make
       pad-markers``: 731 on pads, 0 off, PASS
     - 731 markers, all on pads
   * - clocks
     - pass
     - pass
   * - power, ir
     - pass: 575.2 mW (typical, workload); IR drop within its limits
       (estimates, on the park buffer's abstract)
     - 575.0 mW
   * - lvs, routing, equiv, rtl, gatesim, mutants, and the rest
     - pass
     - pass

The worst setup path of the sign-off (func, slow corner; ns), from its
``timing/func/SS/setup.rpt``, data part and capture:

::

   0.0022    0.4963 ^ u_coal.l1_req_data[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.0681    0.5645 v u_coal.l1_req_data[22]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   0.0380    0.6024 ^ _26666_/Y (INVx1_ASAP7_75t_R)
   0.0976    0.7000 ^ place12207/Y (BUFx2_ASAP7_75t_R)
   0.1035    0.8035 ^ place12206/Y (BUFx3_ASAP7_75t_L)
   0.1686    0.9721 ^ wire10502/Y (BUFx8_ASAP7_75t_R)
   0.0272    0.9993 ^ l1_req_data[22] (out)
             1.4582 ^ u_trk.g_slot_lanes[1].due_one[26]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
  -0.0300    1.4282   clock uncertainty
  -0.4200    1.0082   output external delay
             0.0089   slack (MET)

The output's delay counts from the port registers' mean clock arrival
(0.5152 ns, from ``u_trk.g_slot_lanes[1].due_one[26]``), and the register
launches at 0.4963 ns, under a clock gate.

The stale slack row was removed and the electrical, flat timing and port
budget rows given r28's figures, and slack, electrical and levels were
repeated in their own ``--out`` (``build/signoff/tbl_top_r28b``)::

   SIGNOFF PARTIAL tbl_top (not signed off): 2 passed; open: electrical; not run: ...

Slack and levels pass, and electrical fails under its row only.

Flat timing
-----------

``make flat-timing`` on r28's top and r24's partition; every run finds 0
partially annotated drivers:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - r27
   * - func slow
     - +11.7 ps
     - +23.6 ps
     - -67.5 ps on 2; +15.8 ps
   * - func fast
     - +167.2 ps
     - +7.3 ps
     - +147.2 ps; -3.8 ps on 8
   * - shift slow
     - +810.3 ps
     - +23.6 ps
     - +809.9 ps; +23.7 ps
   * - shift fast
     - +876.4 ps
     - +7.7 ps
     - +876.2 ps; -3.8 ps on 8

func fast, shift slow and shift fast PASS. func slow FAILs on one item, the
broadcast group's time outside the partition: 477.9 ps against its 450 ps
budget at ``u_part0/bc_data[106]`` (r27 475.7 ps, the same pin). The other
groups at the slow corner: descriptors 388.0, formats 419.6 (r27 386.0),
writeback select 383.2, reset 254.8 (450 each), writeback 470.4 (500).

Own checks
----------

- floorplan check PASS; hold cells 3.53 % of the cell area (3,028 cells,
  the pin hold step's 1,901 among them; r27 2.86 %); SLVT 5.29 % (2,141
  cells); scan flush of the 36 chains, 110,366 bits, 0 mismatches; the
  four-state reset run PASS (353 samples, 0 unknowns); pad markers PASS
  (731 of 731 on pads).
- flat clock report **PASS** (r27 FAIL): the top's flops 485.3 to 550.5 ps
  at the slow corner (mean 514.2 ps; r27 475.3 to 655.1 ps), skew 79.6 ps
  slow and 78.6 ps fast (r27 179.9 and 125.1 ps). Its pending row was
  removed.

Per instance, from the flat clock report (flops; park buffers apart):

.. list-table::
   :header-rows: 1

   * - instance
     - slow, flops min / mean / max
     - slow, park buffers min / max
     - fast, flops min / mean / max
     - fast, park buffers min / max
   * - ``tbl_top``
     - 485.3 / 514.2 / 550.5 ps
     -
     - 290.7 / 309.8 / 338.0 ps
     -
   * - ``u_part0``
     - 496.1 / 528.3 / 552.3 ps
     - 547.2 / 563.9 ps
     - 314.4 / 337.8 / 368.9 ps
     - 352.9 / 368.7 ps
   * - ``u_part1``
     - 486.7 / 518.8 / 542.9 ps
     - 537.7 / 554.4 ps
     - 306.4 / 329.7 / 360.7 ps
     - 344.7 / 360.5 ps
   * - ``u_part2``
     - 496.1 / 528.2 / 552.3 ps
     - 547.1 / 563.8 ps
     - 313.7 / 337.0 / 368.2 ps
     - 352.1 / 367.9 ps
   * - ``u_part3``
     - 487.7 / 519.9 / 543.9 ps
     - 538.8 / 555.5 ps
     - 306.9 / 330.2 / 361.2 ps
     - 345.1 / 361.0 ps
   * - ``u_part4``
     - 496.4 / 528.5 / 552.5 ps
     - 547.4 / 564.1 ps
     - 314.7 / 338.0 / 369.2 ps
     - 353.1 / 369.0 ps
   * - ``u_part5``
     - 486.5 / 518.7 / 542.7 ps
     - 537.6 / 554.3 ps
     - 306.3 / 329.6 / 360.6 ps
     - 344.5 / 360.4 ps
   * - ``u_part6``
     - 497.2 / 529.3 / 553.3 ps
     - 548.2 / 564.9 ps
     - 314.7 / 338.0 / 369.3 ps
     - 353.2 / 369.1 ps
   * - ``u_part7``
     - 487.6 / 519.7 / 543.8 ps
     - 538.7 / 555.3 ps
     - 306.7 / 330.0 / 361.0 ps
     - 345.0 / 360.8 ps

Within each copy the flops span 56.1 to 56.2 ps at the slow corner and the
park buffers 16.7 ps.

Hand-off
--------

``make handoff RUN=r28`` (the flow's stages held as they were, ``make -o
build/stamps/tbl_top/final.done``) passed its check on 19 views. The
block's own Liberty models time it at setup 8.85 ps and hold 23.56 ps slow,
137.88 and 15.51 ps typical, 188.45 and 7.34 ps fast; the stand-alone
constraints repeat the sign-off's slacks to 0.00 ps in both modes at every
corner with ``tbl_corner`` set, and move them by -3.81 to +1.63 ps without
it. ``make handoff-bad-case`` failed as required (``tbl_top.lef is
missing``, ``tbl_top_fast.lib is empty``). The integration manual now gives
r28's figures.

Not done
--------

- The one slew pin has no threshold swap left: its driver ``place13210``
  and the buffer before it (``place13211``, 49.2 ps at the driver's input)
  are both BUFx10 at SLVT, checked by an own probe with the sign-off's
  parasitics.
- The one slew pin needs its driver resized (BUFx10 to a wider cell), which
  moves neighbours and needs their nets routed again; the top's eco makes
  threshold swaps only, since its detailed route takes up every guided net.
  A trial of a local eco on r28's database (``place13210`` to BUFx12f, the
  2 touched nets routed with the guides of every other net cleared) was
  started in its own folder at 4 threads. The router still worked over the
  whole block: after 23 minutes it was 40 % through its first pass with 219
  violations, and it was stopped there.
- The broadcast budget: the path to ``u_part0/bc_data[106]`` crosses ten
  buffers from the tracker's register at the centre to the farthest
  partition; no step of the flow builds that tree for the budget, and the
  global route stage's setup repair ended in its TNS phase on other
  endpoints.
- The partition was not built again (its stages hash the same as r24's),
  and its views still carry the hold optimism of r27's record.
