Brachiopod-TBL integration manual
=================================

Brachiopod-TBL is delivered as one hard block, ``tbl_top``, of
553.0 x 276.5 um in ASAP7. It holds eight copies of the four-lane partition
``tbl_part`` in two rows of four, with the top's own logic in the spine
between the rows. Each partition holds eight ``fakeregfile_64x64`` park-buffer
macros. The block runs on ``clk`` at 943 ps and on the APB clock ``pclk`` at
4 ns. What the block does at its ports is given in the interface
specification, and its latency and throughput in that document's sections
Latency and Throughput.

Figures in this manual come from two runs. The partition's come from r31
(RTL of ``2d5a773``, flow and constraints of ``029bb0f``), in which both
levels were built from a clean checkout. The block's come from r33, in
which the flow of ``d917330`` ran the top's eco and final stages again on
r31's routed top and partition. They are taken from the final databases,
the whole sign-off runs, the hand-off and the flat clock report on the
final netlists and extracted parasitics. The partition passes its sign-off;
the block's sign-off has one check open (section What was not checked).

Outline
-------

The die is 553.0 x 276.5 um (152,904.5 um2), and its core area runs from
(1.08, 1.08) to (551.88, 275.40) um. The partitions are 128.25 x 107.19 um,
with 5 um margins, 10 um channels between them and a 52.12 um spine. The lower
row is mirrored about the x axis, so that every partition faces the spine
with the same edge.

.. list-table:: Partition copies (um, from the block's lower left corner)
   :header-rows: 1

   * - instance
     - lower left
     - orientation
   * - ``u_part0`` to ``u_part3``
     - x 5.184, 143.424, 281.664, 419.904, y 164.430
     - R0
   * - ``u_part4`` to ``u_part7``
     - x 5.184, 143.424, 281.664, 419.904, y 5.130
     - MX

Signals are routed on M2 to M7, and the supply grid takes M8 and M9 over the
whole die, so chip wires must be routed around the block.

Pins
----

Signal pins sit on the die edge, on M4 at the west and east edges and on M5
at the north and south edges. An M4 pin is 0.084 um deep and 0.024 um wide.
An M5 pin is 0.024 um wide and 0.084 um deep, except for ``clk`` and the
writeback data and mask pins, which are 0.288 um deep. Each writeback data and
mask bit leaves the die at the x of the partition pin that drives it, so
those buses spread over the full width. Spans are pin centres in um along the
edge, x for the north and south edges and y for the west and east edges.

.. list-table:: Pin map
   :header-rows: 1
   :widths: 34 10 10 10 36

   * - bus
     - dir
     - edge
     - layer
     - span (um)
   * - ``clk``
     - in
     - north
     - M5
     - 276.49
   * - ``wb_n_valid``, ``wb_n_last``, ``wb_n_comp[1:0]``, ``wb_n_dest[15:0]``
     - out
     - north
     - M5
     - 275.53 to 277.45
   * - ``wb_n_mask[15:0]``
     - out
     - north
     - M5
     - 36.78 to 516.59
   * - ``wb_n_data[511:0]``
     - out
     - north
     - M5
     - 17.29 to 535.12
   * - ``wb_s_valid``, ``wb_s_last``, ``wb_s_comp[1:0]``, ``wb_s_dest[15:0]``
     - out
     - south
     - M5
     - 275.63 to 277.45
   * - ``wb_s_mask[15:0]``
     - out
     - south
     - M5
     - 36.78 to 516.59
   * - ``wb_s_data[511:0]``
     - out
     - south
     - M5
     - 17.29 to 535.12
   * - ``cmd_valid``, ``cmd_data[127:0]``, ``cmd_ready``
     - in, in, out
     - west
     - M4
     - 126.44 to 144.78
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``
     - in
     - west
     - M4
     - 126.35 to 139.02
   * - ``apb_pwdata[31:0]``
     - in
     - west
     - M4
     - 129.32 to 183.18
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - west
     - M4
     - 126.54 to 141.42
   * - ``pclk``
     - in
     - west
     - M4
     - 138.25
   * - ``rst_n``, ``presetn``
     - in
     - west
     - M4
     - 141.61, 126.92
   * - ``scan_en``
     - in
     - west
     - M4
     - 163.98
   * - ``scan_in[35:0]``
     - in
     - west
     - M4
     - 110.80 to 180.78
   * - ``scan_out[35:0]``
     - out
     - west
     - M4
     - 111.08 to 166.96
   * - ``ret_valid``, ``ret_tag[7:0]``, ``ret_data[255:0]``
     - in
     - east
     - M4
     - 120.59 to 150.83
   * - ``ret_credit``
     - out
     - east
     - M4
     - 136.52
   * - ``l1_req_valid``, ``l1_req_data[47:0]``
     - out
     - east
     - M4
     - 131.72 to 136.43
   * - ``l1_req_ready``
     - in
     - east
     - M4
     - 136.33

The block has 1,700 signal pins (549 north, 548 south, 287 west and 316
east). The exact position of every bit is in the block's LEF.

Clocks
------

``clk`` enters at the middle of the north edge, above the centre channel. Its
tree runs down the channel to the middle of the spine and reaches the eight
partition clock pins through an H-tree. The top's own registers hang on a
second tree beside it. ``pclk`` enters on the west edge and is asynchronous
to ``clk``.

.. list-table:: Clocks as the block is timed
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - uncertainty, setup / hold
   * - ``clk``
     - 943 ps
     - 10 ns
     - 30 / 8 ps
   * - ``pclk``
     - 4 ns
     - 10 ns
     - 30 / 8 ps

The block's partners (the command sender, the L1 and the register file) are
balanced to 600 ps from the common clock root. The port budgets of the block
count from the mean clock arrival at its registers, so integration must
deliver ``clk`` to the block's pin with an offset of 600 ps less that mean.
The mean is the one that the block's constraints use, with each register's
arrival taken midway between its early and late arrival. The requirements give
the 600 ps without naming a corner, so the offset is listed at each.

.. list-table:: Clock pin offset (top's sign-off, r33)
   :header-rows: 1

   * - corner
     - mean arrival at the top's registers
     - pin offset
     - port registers off the mean, at most
   * - slow
     - 521.0 ps
     - 79.0 ps
     - 43.7 ps
   * - typical
     - 393.7 ps
     - 206.3 ps
     - 36.8 ps
   * - fast
     - 323.0 ps
     - 277.0 ps
     - 32.7 ps

The port registers must lie within 47.2 ps of the mean (5 % of the period),
and every one does at every corner. The farthest is
``u_cmd.g_index[2].entry_beat[94]``, early, at the slow corner and
``u_cmd.header_base[39]``, early, at the typical and fast corners. The APB ports count from the mean ``pclk`` arrival at the APB
registers, which is 117.5 ps slow, 85.6 ps typical and 67.6 ps fast. The interface specification
gives no pin offset for ``pclk``.

The flat clock report times both levels from the ``clk`` pin on extracted
wires and gives late arrivals with the constraints' derates. Its means are
therefore above the sign-off's (557.7 ps against 521.0 ps for the top's
registers at the slow corner). The requirements allow 600 ps of insertion and
100 ps of skew across the hierarchy.

.. list-table:: Clock insertion from the ``clk`` pin (flat clock report, r33)
   :header-rows: 1

   * - corner
     - top registers, min / mean / max
     - partition flops, min / max over the eight copies
     - park-buffer clock pins, min / max
     - skew
   * - slow
     - 495.2 / 557.7 / 627.4 ps
     - 488.9 / 607.6 ps
     - 532.9 / 613.9 ps
     - 138.6 ps (100 ps allowed)
   * - fast
     - 301.1 / 345.0 / 391.0 ps
     - 306.6 / 407.4 ps
     - 339.3 / 410.7 ps
     - 109.6 ps

At the slow corner ``u_part2`` and ``u_part6`` clock about 47 ps after
``u_part0``, ``u_part1``, ``u_part4`` and ``u_part5``, and ``u_part3`` and
``u_part7`` about 25 ps after them: the mean at their flops is 572.5 and
572.2 ps, 550.1 and 550.2 ps, against 524.7 to 526.5 ps. The top's own
flops span 495.2 to 627.4 ps. Insertion therefore reaches 627.4 ps at the
top's flops and 613.9 ps at the park-buffer clock pins of ``u_part2`` and
``u_part6``, beyond the 600 ps that the requirements allow, and the skew
across the hierarchy is 138.6 ps; see What was not checked.

Port budgets
------------

A budget is the time that the block leaves outside its pin, counted from the
mean clock arrival. For an input it is the time before the pin, and for an
output the time after it. Every port is also timed for hold with 0 ps of
outside delay. The block is timed with a ``BUFx4_ASAP7_75t_R`` driving every
input and clock pin and with 5 fF on every output.

.. list-table:: Port budgets of ``tbl_top``
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input
     - output
   * - ``cmd_*``
     - functional
     - ``clk``
     - 520 ps
     - 520 ps
   * - ``l1_*``
     - functional
     - ``clk``
     - 420 ps
     - 420 ps
   * - ``ret_*``
     - functional
     - ``clk``
     - 380 ps
     - 380 ps
   * - ``wb_*``
     - functional
     - ``clk``
     -
     - 380 ps
   * - ``apb_*``
     - functional
     - ``pclk``
     - 2,000 ps
     - 2,000 ps
   * - ``scan_in*``
     - shift
     - ``clk``, chain 35 on ``pclk``
     - 5,000 ps
     -
   * - ``scan_out*``
     - shift
     - ``clk``, chain 35 on ``pclk``
     -
     - 5,000 ps

The same budgets hold in the shift mode for the functional ports. In the
functional mode the block's constraints give ``scan_in`` 100 ps and
``scan_out`` 250 ps. ``rst_n`` and ``presetn`` have no budget. Each is
asynchronous at its pin and is timed only to its synchronizer, within one
``clk`` period and with no hold check.

Partition port budgets
----------------------

The ports of the partition copies are internal to the block. Their budgets
bind the top's layout and the partition's, and they count from the mean clock
arrival at the partition's registers. Every input is timed for hold against
its minimum.

.. list-table:: Port budgets of ``tbl_part``
   :header-rows: 1

   * - ports
     - mode
     - maximum
     - minimum
   * - ``bc_*``, ``ds_*``, ``wv_*``, ``ws_*``, ``rst_n`` in
     - functional and shift
     - 450 ps
     - 70 ps
   * - ``wb_*`` out
     - functional and shift
     - 500 ps
     - 0 ps
   * - ``scan_in*`` in, ``scan_out*`` out
     - functional
     - 350 ps, 500 ps
     - 0 ps
   * - ``scan_in*`` in, ``scan_out*`` out
     - shift
     - 5,500 ps
     - 0 ps

Every input in the first row is driven by a top register. The broadcast
(``bc_*``) is registered in the tracker after the tag lookup, so it crosses
the spine in a cycle of its own with the same budget as the other spine
inputs. That register adds one edge between ``ret_*`` and ``wb_*``, which the
interface specification includes in its section Latency.

Every partition input except ``clk`` has a slew limit of 100 ps. The
partition's Liberty views carry that value as the ``max_transition`` of each
of those pins, so that the top's repair and sign-off hold the spine's drive
to it. The partition's own constraints carry the budgets as its input and
output delays. The top's flow holds the input maxima through budget views of
the partition, written by ``scripts/budget_view.py`` from the partition's
views with the setup constraint that each budget gives, and flat timing
reports the time that each group takes outside the partition against its
budget. The limit and these budgets are internal to the block. They add no
condition at the block's pins, and integration has nothing to keep for them.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are the block's top straps on M9, 110 of each net,
1.6 um wide and running the full core height (y 1.071 to 275.409 um). The
straps of one net are 5.0 um apart, with ``VSS`` centred at x = 3.08 + 5k um
and ``VDD`` at x = 5.48 + 5k um (k = 0 to 109). Below them, horizontal M8
straps of 0.48 um at a 1.04 um pitch, alternating between the nets, cover
the whole die and are joined to each M9 strap of their net by V8 arrays. The
chip grid connects to the block on the M9 straps. The M8 straps are pins in
the block's abstract only (section Hand-off views).

Inside the block, M7 straps every 20 um join M8 to the partitions' M6 supply
pins and to the M5 and M6 straps of the spine and margins, with rails on M1
and M2. Each partition keeps its grid to M6 and has its own supply pins on
M6, 20 shapes for each net.

The requirements allow 3 % of static drop per rail over both levels, shared as
2 % at the top and 1 % inside a partition. The top's figure was computed with
ideal supplies at a bump array on the M9 straps. For each rail a 16 um pad
stands every 40 um in both directions over a strap of its net and feeds it at
three points, and the ``VSS`` array is offset half a pitch both ways from the
``VDD`` array (294 ``VDD`` and 252 ``VSS`` feed points). A chip grid that feeds
the straps more sparsely than this has not been checked. In the top's
analysis each partition copy draws the 69.49 mW of the partition's own power
run (workload at the typical corner), 62.67 mW of it in its eight park
buffers.

.. list-table:: Static IR drop
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - share
     - run
   * - top
     - 1.26 % (8.80 mV, in ``u_part2``)
     - 1.39 % (9.71 mV, in ``u_part3``)
     - 2 %
     - r33
   * - partition
     - 0.44 % (3.05 mV)
     - 0.38 % (2.69 mV)
     - 1 %
     - r31

The block draws 573.6 mW on the workload at the typical corner (r33), of which
555.9 mW is the eight partition copies and 0.06 mW the leakage of the top's
own cells.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB side. Both are
active low and asynchronous at the pin, and each is synchronized by two
flip-flops in its own domain and then used synchronously. Either can be
applied alone or with the other, at any time and from any state.

.. list-table:: What each reset clears
   :header-rows: 1

   * - state
     - ``rst_n`` alone
     - ``presetn`` alone
   * - tracker, wave slots, address issue, partitions, credits, writeback
     - cleared
     - kept
   * - format table
     - kept
     - cleared to 0
   * - counters
     - cleared
     - cleared
   * - APB side and the core's side of the APB handshake
     - kept, and accesses end with an error
     - cleared
   * - minimum length
     - 8 ``clk`` cycles
     - 4 ``pclk`` cycles

A core reset drops every wave in flight without its last beat. The command
sender, the L1 and the register file must therefore be reset with ``rst_n``,
together with the block. The sender then starts again at a header, the L1
forgets its requests and returns, and the register file forgets the waves in
flight. From the third edge after ``rst_n`` falls until the block leaves
reset, ``cmd_ready``, ``l1_req_valid``, ``ret_credit``, ``wb_n_valid`` and
``wb_s_valid`` are low and every return is dropped without a credit.

After a core reset the block grants eight return credits, one a cycle on
``ret_credit`` from edge *r* + 16, where *r* is the first edge that samples
``rst_n`` high. After that it grants one credit for every return that it
samples outside reset, whether the return is used or dropped. The L1 counts
credits from zero at its own reset, must be out of reset by edge *r* + 16
and may send a return only while it holds a credit. The remaining conditions
of use are listed in the interface specification, section Conditions of use.

An APB reset abandons a transfer in progress. ``cmd_ready`` stays low while
the APB reset, synchronized into ``clk``, is asserted.

Scan
----

The block has 36 scan chains, with ``scan_in[i]`` and ``scan_out[i]`` at the
two ends of chain *i*. Partition ``u_partP`` carries chains 4\ *P* to
4\ *P* + 3 as its own chains 0 to 3. A chain marked inverted delivers the
complement of the bits shifted into it.

.. list-table:: Scan chains (scan flush of r33)
   :header-rows: 1

   * - chains
     - registers
     - length
     - shift clock
     - inverted
   * - 4\ *P* to 4\ *P* + 2
     - ``u_partP``
     - 1,603
     - ``clk``
     - yes
   * - 4\ *P* + 3
     - ``u_partP``
     - 1,604
     - ``clk``
     - no
   * - 32
     - top
     - 2,334
     - ``clk``
     - no
   * - 33, 34
     - top
     - 2,335
     - ``clk``
     - yes
   * - 35
     - APB registers
     - 58
     - ``pclk``
     - no

``scan_en`` high shifts every chain, and it must be held low in functional
operation. Every clock gate has its test enable on ``scan_en``, so all gates
are open while the chains shift. The shift mode is timed with both clocks at
10 ns and the scan budgets above, and its sign-off slack in r33 is +215.1 ps
for setup and +1.3 ps for hold. In r33 a pattern was shifted through all 36
chains of the final netlist with 110,366 bits compared and no mismatch.

Hand-off views
--------------

``make handoff RUN=r33`` writes the hand-off views of both levels' final
databases to ``build/handoff``. ``RUN`` names the run and is written into the
first line of every SDC, and the target fails without it.
``HANDOFF_CONSTRAINTS`` names the constraints folder that the SDCs and the
budget table are written from (``constraints`` by default), so that a
hand-off of an earlier run can be written with the constraints that the run
was built to.

.. list-table:: Hand-off contents
   :header-rows: 1

   * - file
     - content
   * - ``tbl_top.lef``
     - abstract of the whole block
   * - ``tbl_top_slow.lib``, ``tbl_top_typical.lib``, ``tbl_top_fast.lib``
     - timing models of the whole block in the functional mode, one session a
       corner
   * - ``tbl_top.gds``
     - the assembled layout, with the partitions' layout merged in
   * - ``tbl_part.lef``, ``tbl_part.gds``
     - abstract and layout of the partition
   * - ``tbl_part_slow.lib``, ``tbl_part_typical.lib``, ``tbl_part_fast.lib``
     - timing views of the partition, one session a corner
   * - ``tbl_top.v``, ``tbl_part.v``
     - final netlists of the two levels
   * - ``tbl_top.spef``, ``tbl_part.spef``
     - extracted parasitics of the two levels, which serve every corner
       because the kit has one set of extraction rules
   * - ``tbl_top.func.sdc``, ``tbl_top.shift.sdc``, ``tbl_part.func.sdc``,
       ``tbl_part.shift.sdc``
     - stand-alone constraints of each level in the functional and shift modes
   * - ``budgets.rst``
     - the port budgets of both levels
   * - ``SHA256SUMS``
     - checksums of every file above

A chip that places the block as a macro needs its abstract, its timing
models and the block's port budgets. The netlists, parasitics, constraints
and the partition's views serve timing of the block itself, at either level
or flat. To time the whole block flat, the partition's netlist and parasitics
are read under each of the eight copies. The partition's views carry no
layout for the park buffers, so the GDS holds them as empty cells named
``fakeregfile_64x64``.

Abstract
^^^^^^^^

``tbl_top.lef`` describes the block as one macro of 553.0 x 276.5 um with its
1,700 signal pins at the positions of section Pins. M1 to M7 are blocked over
the whole block. ``VDD`` and ``VSS`` have pins on both their M8 and their M9
straps, which are the only shapes above M7. The block's own database gives
pins on M9 only, and the abstract adds the M8 straps so that a chip router
sees every shape above M7 as supply.

Timing models
^^^^^^^^^^^^^

The models of the whole block are written from the final netlist and
parasitics under the functional constraints, with each partition read
through its own view of the same corner. The shift mode has no model and is
timed with the stand-alone constraints. Like the partition's views, the
models are written without the clock driver and with zero source latency, so
their arcs start at the ``clk`` and ``pclk`` pins. Their own slack therefore
differs from the sign-off's.

.. list-table:: Worst slack of ``tbl_top``, functional mode (r33)
   :header-rows: 1

   * - corner
     - model setup / hold
     - sign-off setup / hold
   * - slow
     - 11.48 / 16.25 ps
     - 9.60 / 16.25 ps
   * - typical
     - 121.52 / 6.09 ps
     - 118.82 / 6.09 ps
   * - fast
     - 171.91 / 1.30 ps
     - 170.24 / 1.30 ps

The models see the partitions only through the partition's views, as the
block's sign-off does.

Stand-alone constraints
^^^^^^^^^^^^^^^^^^^^^^^

The four SDCs are the block's own constraints with the sign-off's procedures
taken out, and they need nothing but the hand-off and the kit. The sign-off
counts every port delay from the mean clock arrival at the level's
registers and finds the register nearest that mean in each corner's session.
The stand-alone SDCs name that register's clock pin for each corner and
select it by the Tcl variable ``tbl_corner`` (``slow``, ``typical`` or
``fast``). The variable must be set before the SDC is read. Both levels are
read with the kit's cell libraries of one corner, the top with the
partition's view of that corner and the partition with the park buffer's
Liberty view from the platform.

.. code-block:: tcl

   set tbl_corner slow
   read_liberty tbl_part_slow.lib
   read_verilog tbl_top.v
   link_design tbl_top
   read_spef tbl_top.spef
   read_sdc tbl_top.func.sdc

With ``tbl_corner`` set, each SDC gave the sign-off's worst setup and hold
slack to 0.00 ps at every corner on r33. Without it, as in a session of
several corners, each clock takes the one register that stays nearest the
mean over all three corners. In r33 the worst slacks then moved by -0.66 to
+0.68 ps (the widest are the partition's shift setup at the fast and the
slow corner), and the top's functional setup at the slow corner came out
+10.01 ps instead of +9.60 ps. Timing that stands in for
the sign-off must set ``tbl_corner``. A comment above each reference pin
gives the clock's mean arrival at every corner.

Budget table
^^^^^^^^^^^^

``budgets.rst`` holds two tables, ``Port budgets of tbl_top (ps)`` and
``Port budgets of tbl_part (ps)``, with the minimum and maximum input and
output delay of every port group in each mode. The block's rows are taken
from the sign-off's port limits and agree with section Port budgets. The
partition's rows are taken from the constraints that the hand-off was
written with. The file is generated and stays with the hand-off folder, and
a chip document can pull it in with ``.. include:: budgets.rst`` from a copy
of that folder.

Checks
^^^^^^

``SHA256SUMS`` is in the format of ``sha256sum``, so a copy of the folder
can be checked with ``sha256sum -c SHA256SUMS`` inside it. ``make handoff``
checks its own output as it writes it, and a check that fails stops the
target.

.. list-table:: Checks in ``make handoff``
   :header-rows: 1

   * - check
     - what must hold
     - r33
   * - ``tbl_top_*.lib``
     - as many signal pins as the netlist has ports, at every corner
     - 1,700 of 1,700
   * - ``tbl_top.lef``
     - read back by the LEF reader with 1,700 signal pins, ``VDD`` and
       ``VSS`` on M8 and M9, M1 to M7 blocked over the whole block
     - pass
   * - SDCs
     - each level, mode and corner read alone with ``tbl_corner`` set gives
       the sign-off's worst setup and hold slack within 0.1 ps
     - 0.00 ps in all 12
   * - the folder, last
     - each of the 19 views present, not empty, listed in ``SHA256SUMS`` and
       matching its checksum, and every other listed file present and
       matching
     - pass

``make handoff-bad-case`` checks the folder check itself. The real hand-off
must pass first. The target then links a copy, removes ``tbl_top.lef``,
empties ``tbl_top_fast.lib``, and must fail with exactly those two faults. On
r33 it failed as required::

   tbl_top.lef is missing
   tbl_top_fast.lib is empty
   hand-off check failed: 2 fault(s) in build/handoff_bad

Estimates
---------

The park-buffer macro ``fakeregfile_64x64`` has abstract views and a Liberty
view at the typical corner only. The constraints derate its delays by 10 %
each way and make its setup and hold checks 10 % larger (55 ps in place of
the view's 50 ps at every input). Every figure that rests on it is therefore an estimate: the insertion at its
clock pins, any timing through it, its area, power and IR drop. Power counts
each park buffer at 7.83 mW (the 5.83 mW of its Liberty view plus 2 mW), where
the requirements assume 2 mW a macro, so the power and IR figures above are on
the high side.

What was not checked
--------------------

- The block is not signed off as a whole. Its whole sign-off run on r33
  passes every check but drc, which finds 983 markers of M4.W.3 on the
  park buffers' supply pads. They appear because the top's check draws the
  park buffers empty, and an own check places every one of them on such a
  pad. Hold at the fast corner is +1.3 ps, on ``u_coal.queue_data[21]``
  into ``u_coal.l1_req_data[21]``. The partition alone is signed off
  (SIGNOFF PASS, also with the release bars, r31). r33 was not built from
  a clean checkout: its top came from r31's routed top through the eco and
  final stages of a later flow.
- Flat timing across both levels passes setup and hold in both modes at
  both corners on r33 (func slow setup +11.5 ps, func fast hold +1.3 ps),
  and every port group is within its budget outside the partition. Flat
  timing counts the port delays from the mean over both levels'
  registers, later than the reference register that the block's
  constraints and its hand-off use, so it found the path to the output
  ``l1_req_data[9]`` 12.3 ps tighter than the block's sign-off in r32. The partition's
  fast view passes hold at its inputs by about 14 ps more than flat timing
  finds, so the top holds every partition input pin to 45 ps of hold on
  the views. Timing of the block through the partition's views alone does
  not see these differences.
- The flat clock report finds insertion up to 627.4 ps at the top's flops
  and up to 613.9 ps at the park-buffer clock pins of ``u_part2`` and
  ``u_part6`` at the slow corner, against 600 ps, and 138.6 ps of skew
  across both levels (109.6 ps fast), against 100 ps.
- The clock report reading the top from its database alone was not run.
- The kit has no antenna rules, so antennas were not checked.
- IR drop is static only. Power comes from a simulation without cell delays,
  so glitch power is left out.
- The timing models of the whole block were not compared with flat timing.
