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

Figures in this manual come from the final run r22 (RTL of ``2d5a773``, flow
of ``9b27833``), taken from its final database, its whole sign-off run and the
flat clock report on its final netlists and extracted parasitics. The
partition's layout is that of r15, signed off again in r19.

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

.. list-table:: Clock pin offset (top's sign-off, r22)
   :header-rows: 1

   * - corner
     - mean arrival at the top's registers
     - pin offset
     - port registers off the mean, at most
   * - slow
     - 500.5 ps
     - 99.5 ps
     - 22.6 ps
   * - typical
     - 372.7 ps
     - 227.3 ps
     - 15.6 ps
   * - fast
     - 301.9 ps
     - 298.1 ps
     - 14.8 ps

The port registers must lie within 47.2 ps of the mean (5 % of the period).
The APB ports count from the mean ``pclk`` arrival at the APB registers, which
is 132.2 ps slow, 96.4 ps typical and 76.2 ps fast. The interface specification
gives no pin offset for ``pclk``.

The flat clock report times both levels from the ``clk`` pin on extracted
wires and gives late arrivals with the constraints' derates. Its means are
therefore above the sign-off's (536.3 ps against 500.5 ps for the top's
registers at the slow corner). The requirements allow 600 ps of insertion and
100 ps of skew across the hierarchy.

.. list-table:: Clock insertion from the ``clk`` pin (flat clock report, r22)
   :header-rows: 1

   * - corner
     - top registers, min / mean / max
     - partition flops, min / max over the eight copies
     - park-buffer clock pins, min / max
     - skew
   * - slow
     - 502.1 / 536.3 / 577.0 ps
     - 482.2 / 555.6 ps
     - 527.9 / 564.0 ps
     - 94.8 ps
   * - fast
     - 301.4 / 322.7 / 347.2 ps
     - 301.6 / 369.4 ps
     - 336.9 / 372.3 ps
     - 70.9 ps

The clock reaches the partition copies later from west to east. At the slow
corner the mean at the partition flops is 511.4 ps in ``u_part0`` and 523.3 ps in
``u_part3``.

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

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are the block's top straps on M9, 110 of each net,
1.6 um wide and running the full core height (y 1.071 to 275.409 um). The
straps of one net are 5.0 um apart, with ``VSS`` centred at x = 3.08 + 5k um
and ``VDD`` at x = 5.48 + 5k um (k = 0 to 109). Below them, horizontal M8
straps of 0.48 um at a 1.04 um pitch, alternating between the nets, cover
the whole die and are joined to each M9 strap of their net by V8 arrays. The
M8 straps carry no pins, so the chip grid connects to the block on the M9
straps only.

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
analysis each partition copy draws the 69.54 mW of the partition's own power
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
     - 1.26 % (8.8 mV, in ``u_part2``)
     - 1.39 % (9.71 mV, in ``u_part3``)
     - 2 %
     - r22
   * - partition
     - 0.66 % (4.61 mV)
     - 0.44 % (3.05 mV)
     - 1 %
     - r15 layout, sign-off of r19

The block draws 572.8 mW on the workload at the typical corner (r22), of which
0.04 mW is leakage.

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

.. list-table:: Scan chains (scan flush of r22)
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
   * - 32, 33
     - top
     - 2,223
     - ``clk``
     - yes
   * - 34
     - top
     - 2,224
     - ``clk``
     - no
   * - 35
     - APB registers
     - 58
     - ``pclk``
     - no

``scan_en`` high shifts every chain, and it must be held low in functional
operation. Every clock gate has its test enable on ``scan_en``, so all gates
are open while the chains shift. The shift mode is timed with both clocks at
10 ns and the scan budgets above, and its sign-off slack in r22 is +216.9 ps
for setup and +1.7 ps for hold. In r22 a pattern was shifted through all 36
chains of the final netlist with 102,708 bits compared and no mismatch.

Hand-off views
--------------

``make handoff`` writes the hand-off views to ``build/handoff``. The netlists,
parasitics and constraints come in one file for each level.

.. list-table:: Hand-off contents
   :header-rows: 1

   * - file
     - content
   * - ``tbl_top.lef``
     - abstract of the whole block, with its outline, pins and obstructions
   * - ``tbl_top_slow.lib``, ``tbl_top_typical.lib``, ``tbl_top_fast.lib``
     - timing views of the whole block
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
     - the port budgets
   * - ``SHA256SUMS``
     - checksums of every file above

To time the whole block flat, the partition's netlist and parasitics are read
under each of the eight copies. The partition's views carry no layout for the
park buffers, so the GDS holds them as empty cells named
``fakeregfile_64x64``.

Estimates
---------

The park-buffer macro ``fakeregfile_64x64`` has abstract views and a Liberty
view at the typical corner only, which the constraints derate by 10 % each way.
Every figure that rests on it is therefore an estimate: the insertion at its
clock pins, any timing through it, its area, power and IR drop. Power counts
each park buffer at 7.83 mW (the 5.83 mW of its Liberty view plus 2 mW), where
the requirements assume 2 mW a macro, so the power and IR figures above are on
the high side.

What was not checked
--------------------

- The block is not signed off. Its sign-off run gives SIGNOFF OPEN with
  every check passing except drc, which finds 821 markers of M4.W.3 on the
  park buffers' supply pads. Those markers appear because the top's check
  draws the park buffers empty, and an own check places every one of them on
  such a pad. The partition alone is signed off (SIGNOFF PASS).
- Flat timing across both levels fails setup at the slow corner by 58.9 ps
  on 131 endpoints, all inside the partitions behind their input pins. The
  partition's timing view has scalar constraints written for a
  ``BUFx4_ASAP7_75t_R`` at each input, while the top delivers up to 252.7 ps
  of slew there. The block's own sign-off, and any timing on its Liberty
  views, read the partitions through that view and do not see the miss.
  Outside the partition the broadcast group uses 733.6 ps against a 600 ps
  budget and the writeback outputs 545.7 ps against 500 ps.
- The top's margins are thin, with setup +1.4 ps at the slow corner on an
  input port path (``cmd_data[105]``) and hold +1.7 ps at the fast corner.
- The clock report reading the top from its database alone was not run.
- The kit has no antenna rules, so antennas were not checked.
- IR drop is static only. Power comes from a simulation without cell delays,
  so glitch power is left out.
- The hand-off run of r22 did not yet hold the block's LEF and Liberty views,
  and no figure in this manual was taken from them.
