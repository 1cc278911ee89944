r23: the broadcast stage and slew-limited partition views
=========================================================

Both levels were rebuilt from synthesis in the main build: the RTL with a
broadcast stage in the tracker (``50d61d1``, ``d103b26``), the partition
with budgets derived again for it and its inputs timed at a 100 ps input
slew that its views carry as a pin limit (``b19e923``), BUFx2 port buffers
at both levels (``cbc8b55``), the eco reading its constraints on the
extracted wires (``1f79b5e``, ``216c51f``), each pin's own slew limit in
the top's last eco step (``1b10572``) and a lower step bound for the top's
global placement (``f2bed99``). The flow of record is commit
``f2bed99``.

Cause in r22
------------

r22's flat timing missed setup by 58.9 ps on 131 endpoints, all inside the
partitions behind their input pins. The worst path, with the sign-off's
extracted wires at the slow corner:

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - ``u_trk.port_select_south[8]`` clock to output (QN, 163.6 ps slew)
     - 130.2 ps
   * - the tag lookup (BUFx3, OAI22, OR4, OR5, OR4)
     - 291.0 ps
   * - the spine to ``u_part4/bc_mask[3]`` (BUFx10, BUFx12f, 106 um)
     - 179.0 ps, 247.1 ps of slew at the pin
   * - the partition's hold buffer and input buffer (HB4xp67, HB3xp67)
     - 273.2 ps
   * - data at the pin after the partition's mean clock arrival
     - 676 ps against the 600 ps budget

The lookup alone took 421 ps of the 600 ps budget, and the spine alone, from
the return port register to ``bc_data[121]`` of ``u_part4``, took 733.6 ps.
The partition's own timing of its input pins was made for a BUFx4 with no
wire, so the top's sign-off saw none of the 247 ps slew.

An own probe of the partition alone (r15's layout, fast corner) found why
its inputs had hold cells: its port registers sit on late leaves of its
tree, ``bc_mask_q[3]`` at 207.3 ps against a mean of 152.2 ps, and with a
minimum budget of 25 ps hold repair put a hold buffer (34.8 ps) behind the
input buffer, which ORFS's port buffering had made an HB3xp67 delay cell
(29.1 ps). Every port buffer at both levels was such a cell (348 inputs and
132 outputs of the partition, 1,416 ports of the top). At the top's
writeback outputs this cell took 131.8 ps into the 5 fF port load, which is
most of the writeback group's 545.7 ps against its 500 ps budget (the rest
is the 30 ps setup uncertainty and 3 ps of difference between the
partition's mean and the reference register).

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - a broadcast stage in ``tbl_trk``: ``bc_*`` leave the tracker from
       registers, and the due tables read the stage's own copy
     - the lookup and the spine each get a cycle; the top's writeback
       select and control stay in step with the partitions (plan, Pipeline;
       design review R7 to R10)
   * - the partition's spine inputs at 450 ps maximum and 70 ps minimum,
       timed at a 100 ps input transition, which the views carry as the
       ``max_transition`` of each input but ``clk``
     - derived for the stage and the spine's repeater spacing (plan,
       Partition port budgets); the minimum covers the late port registers
   * - BUFx2 port buffers (``BUFFER_PORTS_ARGS``)
     - the HB3xp67 delay cells at every port
   * - the eco reads the extracted wires before the constraints
     - the sign-off chooses its reference register on extracted wires
   * - each pin's own slew limit in ``eco_vt.tcl``
     - the views' 100 ps on partition inputs beside 320 ps elsewhere
   * - ``MAX_PLACE_STEP_COEF`` 1.03 at the top
     - global placement diverged with BUFx2 ports (GPL-0307, HPWL 37 %
       up); the first attempt stopped there

Trials
------

A trial top in its own build (the new RTL and views written from r15's
partition with the 100 ps limit, HB3xp67 ports) reached the global route
stage with setup -26.5 ps (TNS -59 ps) and 26 slew violators, against
r22's trial with 40 ps views at -62.7 ps and 303. Reading the flow
constraints again on the routed estimate in that stage was tried: over
4_cts.sdc OpenSTA stopped (ORD-2018, a replaced input delay with a
reference register); over 3_place.sdc it ran, moved the reference register
by 2.4 ps and ended the repair at -46.4 ps against -26.4 ps, so the stage
was left as it was (``20f9cc1``). The reference register's offsets from the
plain mean (35.7 ps late at the slow corner, 21.4 ps early at the fast one)
turned out to be the derates that the sign-off's reference includes.

The partition
-------------

r23's partition had no hold cell behind any input (r22: an HB3xp67 port
buffer and an HB4xp67 hold buffer behind each), 910 hold cells in all at the
macro pins and elsewhere (hold share 1.71 %, own check). Its views moved
as intended at the broadcast inputs:

.. list-table::
   :header-rows: 1

   * - ``bc_mask[3]``, slow corner
     - r22 view
     - r23 view
   * - setup constraint
     - -81.7 ps
     - -175.1 ps
   * - hold constraint
     - 119.3 ps
     - 202.9 ps

Its whole sign-off run (``--record``) passed 27 checks and failed sdc: the
port budgets of signoff/tbl_part.toml still held 25/600 and 25/350 ps
(corrected in ``1042428``), and every one of 351 inputs had an input
transition and no driving cell, which the sign-off's port rule requires.
Setup +10.2 ps, hold +7.3 ps, power 69.5 mW. Floorplan, clock report
(insertion 259.5 to 330.1 ps slow, skew 76.2 ps slow and 63.3 ps fast),
scan flush (0 mismatches) pass.

r24, the partition with a BUFx4 driver
--------------------------------------

The partition was built again in a build folder of its own on the
constraints of ``a8d6686``: a BUFx4 driving cell on every input, as the
port rule requires, and the 100 ps as ``set_max_transition`` on the inputs
and in the views. Its whole sign-off run passed 27 checks, sdc among them,
and failed only record, because that folder's run record still held
r22's ``bench_sector_latency`` 8 and ``bench_stream_latency`` 12 (the
broadcast stage makes them 9 and 13). Setup +9.0 ps, hold +7.7 ps, IR drop
0.45 % on each rail, power 69.4 mW. No input has a hold cell behind it;
963 hold cells, hold share 1.81 %, start utilization 50.5 %. Floorplan,
clock report (insertion 260.8 to 317.1 ps slow, skew 67.9 ps slow, 54.5 ps
fast) and scan flush pass. Moved into the main build, its whole sign-off run at commit ``065e745``,
against the run record that r23 had written, gave SIGNOFF PASS tbl_part
with 29 checks, record among them. Its views differ from r23's at the broadcast
inputs by the driver: ``bc_mask[3]`` setup -193.6 ps and hold 221.1 ps at
the slow corner. The top was not built on them.

The top
-------

Built on r23's partition views. Placement, 5.9 minutes; after the tree
setup -82.6 ps (TNS -3.26 ns), the worst at flow-only scan-enable pins of
the tracker's clock gates. The global route stage:

.. list-table::
   :header-rows: 1

   * - point
     - setup
     - hold
     - slew violators
   * - first route
     - -56.9 ps (TNS -2.34 ns)
     - -34.9 ps
     - 175
   * - after repair
     - -13.0 ps (TNS -0.17 ns)
     - -6.6 ps
     - 2
   * - after the hold pass
     - -13.0 ps
     - -0.2 ps
     - 2

The detailed route took 100 minutes to 0 violations (22 before the last
iteration), wire 646,001 um. The eco began at setup -61.0 ps and hold
-13.9 ps on its own extraction; its swaps left -30.2 and -13.9 ps. The last
step (``eco_vt.tcl``, with each pin's own limit) took them to +3.6 and
-10.1 ps: 44 registers to regular threshold, 68 cells one threshold faster,
8 drivers for slew (one of them at a partition input over 90 % of its
100 ps limit), 29 SLVT cells (0.08 %). Hold share 0.84 %, floorplan check
passes.

Whole sign-off run (``--record``): SIGNOFF FAIL. Setup passes at +4.3 ps
(``l1_req_ready`` into the coalescer's head clock gate), power 572.5 mW, IR
drop 1.26 % VDD and 1.39 % VSS, equivalence, RTL comparison, gate-level,
clocks, sdc and lvs pass. ``make pad-markers`` places all 983 M4.W.3
markers on the park buffers' supply pads (r22 821). The own scan flush of
the top's 36 chains compared 110,366 bits with 0 mismatches.

.. code-block:: text

    FAIL  slack        24 of 30 items passed, 104 s
            fail hold/func/SS: -0.008186 ns (at least 0), cmd_data[95] to u_cmd.g_index[2].entry_beat[95]$_DFF_P_/D; 13 of 17027 endpoints miss
            fail hold/func/FF: -0.006681 ns (at least 0), cmd_data[95] to u_cmd.g_index[2].entry_beat[95]$_DFF_P_/D; 18 of 17027 endpoints miss
    PASS  clocks       16 of 16 items passed, 360 s
    PASS  sdc          23 of 23 items passed, 372 s
    PASS  ir           2 of 2 items passed, 610 s
    PASS  lvs          7 of 7 items passed, 650 s
    OPEN  drc          3 of 4 items passed, 1464 s
            fail rule/M4.W.3: 983 of 'M4 vertical width may not be an even integer multiple of its minimum width' [open: tool: ...]
    FAIL  levels       0 of 1 items passed, 0 s
            fail tbl_part: build/signoff/tbl_part/report.json says FAIL
    SIGNOFF FAIL tbl_top (not signed off): 26 passed; failed: slack, levels; open: drc

The hold miss is the block's command inputs: ``cmd_data[95]`` into
``u_cmd.g_index[2].entry_beat[95]`` through its BUFx2 port buffer alone.
In r22 the HB3xp67 port buffer gave every input about 30 ps of delay at the
fast corner, and the flow had no hold miss to repair there. The global
route stage's hold pass left -0.2 ps, and the detailed route's wires took
it to -8 ps, where the eco, which makes swaps only at the top, found
nothing to swap.

Flat timing
-----------

Both levels' final netlists with every copy's extracted parasitics
(``make flat-timing``'s script, run directly):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow
     - -32.5 ps, 24 endpoints (r22 -58.9, 131)
     - -53.3 ps, 45 endpoints (r22 passed)
   * - func, fast
     - +178.7 ps
     - -7.4 ps, 127 endpoints (r22 +1.7)
   * - shift, slow
     - +798.8 ps
     - -8.2 ps, 3 endpoints (``ret_data`` into ``u_trk.port_data``)
   * - shift, fast
     - +871.5 ps
     - -7.4 ps, 96 endpoints

The worst flat paths at the slow corner (excerpts of ``build/flat_timing/func_slow.log``):

.. code-block:: text

    Startpoint: u_coal.l1_req_data[0]$_DFF_P_   Endpoint: l1_req_data[0] (output port)
                   530.1  530.1   clock network delay (propagated)
      2.5   41.4   74.8  604.9 v u_coal.l1_req_data[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     24.2  195.3   88.2  693.2 ^ _26696_/Y (INVx2_ASAP7_75t_R)
     34.9  197.3  108.5  826.2 ^ place12840/Y (BUFx3_ASAP7_75t_R)
     13.4   47.1  101.1  997.3 ^ wire10161/Y (BUFx8_ASAP7_75t_R)
            78.3   21.0 1018.3 ^ l1_req_data[0] (out)
                 -420.0  985.8   output external delay
                          -32.5   slack (VIOLATED)

    Startpoint: cmd_data[95] (input port)   Endpoint: u_cmd.g_index[2].entry_beat[95]$_DFF_P_ (hold)
                   425.4  425.4   clock network delay (propagated)
                     0.0  425.4 v input external delay
      4.1   31.0   48.6  497.1 v input149/Y (BUFx2_ASAP7_75t_R)
                   540.3  540.3   clock network delay (propagated)
                          -53.3   slack (VIOLATED)

The partition boundary no longer limits setup: the worst broadcast input
has 22.1 ps of slack at ``u_part0/bc_data[95]``. The misses are the block's
own ports, timed in flat timing against the mean of every register of both
levels, where the top's sign-off takes the mean of the top's registers: the
``l1_req_data`` outputs (setup -32.5 ps, a slow INVx2 into 24 fF at
``u_coal.l1_req_data[0]``), the ``cmd_data`` inputs (hold -53.3 ps at the
slow corner, the same paths as the sign-off's hold miss) and, at the fast
corner, inputs of partition registers that the top reaches 7 ps early
(``u_part6/reset_n``, ``bc_data_q``). The r23 views' hold constraints were
written at a 100 ps slew and are about 18 ps short of r24's, which would
cover the last group.

The top takes more of the cycle outside the partition than the budgets
give it, at the slow corner: broadcast 794.8 ps (budget 450), descriptors
627.6, formats 725.1, writeback select 527.1 (450 each), reset 217.2, and
writeback 464.9 ps (budget 500, r22 545.7 with the HB3xp67 output
buffers). Nothing in the top's flow or sign-off holds it to the budgets:
the views ask only for the partition's own input paths, which now leave
the top most of the cycle, and the 100 ps slew limit does not bound the
delay. Budget constraints at the partition pins in the top's constraints
are the next step.

The own flat clock report fails on skew: 110.6 ps at the slow corner
(r22 94.8 ps), from the top's latest register at 582.1 ps to partition
flops at 471.5 ps, and 80.8 ps at the fast corner. Insertion passes
(582.1 ps against 600).

Not done
--------

The top was not built on r24's views; that is the next run. The hand-off
was not run again. The four-state reset run was not run on r23's layout (it runs on the RTL,
in the test command).
