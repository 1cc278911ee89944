Brachiopod-TBL implementation plan
==================================

Brachiopod-TBL is hardened in ASAP7 as eight copies of one four-lane partition,
``tbl_part``, around a shared top, ``tbl_top``, that holds command decode,
address generation, coalescing, the split-pair tracker with the writeback
scheduler, and the APB registers. The park buffers are 64 two-port
``fakeregfile_64x64`` macros, eight in each partition. What the block does at
its ports is given in the interface specification. This document gives the
units, the pipeline, the floorplan and the clock and power plans, and derives
their sizes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - module
     - instances
     - function
   * - ``tbl_top``
     - 1
     - reset synchronizer, partition reset registers, unit wiring
   * - ``tbl_cmd``
     - ``u_cmd``
     - command beats, format lookup, wave slot allocation, wave descriptors
   * - ``tbl_agen``
     - ``u_agen``
     - LANES_PER_CYCLE byte addresses a cycle
   * - ``tbl_coal``
     - ``u_coal``
     - straddle detection, sector coalescing, L1 requests, lane descriptors
   * - ``tbl_trk``
     - ``u_trk``
     - return port, 64-entry tracker ring, due counts, broadcast, writeback
       scheduler and writeback control, credits
   * - ``tbl_apb``
     - ``u_apb``
     - APB side, handshake into ``clk``, format table, counters
   * - ``tbl_part``
     - ``u_part0`` to ``u_part7``
     - four lanes
   * - ``tbl_lane``
     - ``u_lane0`` to ``u_lane3``
     - descriptors, rotator, park control, element buffer, unpack
   * - ``tbl_unpack``
     - ``u_unpack``
     - two-stage component conversion
   * - ``tbl_park_ram``
     - ``u_park_lo``, ``u_park_hi``
     - one ``fakeregfile_64x64`` (``u_ram``), bytes 0 to 7 and 8 to 15
   * - ``tbl_icg``
     - many
     - ``ICGx1_ASAP7_75t_R`` with SE on ``scan_en``
   * - ``tbl_sync``
     - many
     - two-flop synchronizer

LANES_PER_CYCLE is a parameter of ``tbl_top`` (1 to 4). The partition has no
parameter.

Internal interfaces
-------------------

Every signal below is in the ``clk`` domain and active high. ``core_rst`` is
``rst_n`` after its synchronizer. ``fmt_rst`` is ``presetn`` after its
synchronizer into ``clk``.

.. list-table:: ``tbl_apb`` to the core units
   :header-rows: 1
   :widths: 25 12 63

   * - signal
     - from
     - meaning
   * - ``fmt_index[3:0]``
     - cmd
     - format table index of the header on ``cmd_data``
   * - ``fmt_entry[6:0]``
     - apb
     - ``{type, layout}`` of that entry, combinational
   * - ``fmt_rst``
     - apb
     - the format table is in reset; ``cmd_ready`` must be low
   * - ``ev_wave``, ``ev_bad_format``
     - cmd
     - a header was accepted, with an invalid format
   * - ``ev_request``
     - coal
     - an L1 request was accepted
   * - ``ev_return``, ``ev_drop``
     - trk
     - a return was sampled outside reset, and was dropped

.. list-table:: ``tbl_cmd`` and ``tbl_trk``
   :header-rows: 1
   :widths: 25 12 63

   * - signal
     - from
     - meaning
   * - ``slot_free[7:0]``
     - trk
     - wave slots that can be allocated
   * - ``sa_valid``
     - cmd
     - a header is accepted into slot ``sa_slot`` in this cycle
   * - ``sa_slot[2:0]``, ``sa_count[1:0]``, ``sa_dest[15:0]``
     - cmd
     - its slot, component count minus one and destination tag

The tracker marks the slot busy at the edge that ends the ``sa_valid`` cycle,
records its age, and frees it in the cycle after the slot's last beat is
registered.

.. list-table:: ``tbl_coal`` and ``tbl_trk``
   :header-rows: 1
   :widths: 25 12 63

   * - signal
     - from
     - meaning
   * - ``al_ready``
     - trk
     - an entry can be allocated in this cycle (fewer than 63 in use)
   * - ``al_entry[5:0]``, ``al_wrap[1:0]``
     - trk
     - the entry, and its wrap, that the next allocation gets
   * - ``al_valid``
     - coal
     - allocate ``al_entry`` in this cycle
   * - ``cl_valid``
     - coal
     - entry ``cl_entry`` is closed and its request enters the L1 request
       queue in this cycle
   * - ``cl_entry[5:0]``, ``cl_slot[2:0]``, ``cl_mask[31:0]``
     - coal
     - the entry, its wave slot and its final lane mask
   * - ``rq_valid``
     - coal
     - the request of entry ``rq_entry[5:0]`` is on ``l1_req_data`` from the
       start of this cycle, and the entry is outstanding from the next edge
   * - ``ln_valid``
     - coal
     - lanes of slot ``ln_slot`` are taken in this cycle
   * - ``ln_slot[2:0]``, ``ln_mask[31:0]``, ``ln_straddle[31:0]``
     - coal
     - the lanes, and which of them straddle (due count 2, else 1)
   * - ``we_valid``, ``we_slot[2:0]``
     - coal
     - address issue of the wave in slot ``we_slot`` has ended, its last entry
       closed

A lane is always taken (``ln_valid``) in the same cycle as, or before, the
close of every entry that holds it. The L1 request queue holds two requests,
the head on ``l1_req_*`` and one behind it. The coalescer stalls a close only
while the second place is full, so ``l1_req_ready`` reaches the queue's
registers and never the coalescer or the tracker. An entry is outstanding once
its request is on the pins, not when it enters the queue, because a return for
a request that has not been presented must be dropped. ``we_valid`` comes in the cycle of the last
close of the wave or later, and once for every wave, an empty one included.

The coalescer drives ``l1_req_*``, ``ev_request`` and the shared lane
descriptor fields of every partition, with ``ds_lanes[31:0]`` that the top
splits into the partitions' ``ds_valid``. The tracker drives ``bc_*`` and
``ws_*`` with 32-bit lane masks that the top splits in the same way, the
writeback control pins and ``ret_credit``. ``bc_data`` is the return port
register delayed by the broadcast stage.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - edge
     - where
     - step
   * - 0
     - top, east end
     - return sampled at the port register
   * - 1
     - top, east end
     - tag lookup, the broadcast stage registered in the tracker, the entry
       marked returned
   * - 2
     - partition pins
     - broadcast along the spine, ``bc_*`` registered in the partition; the
       top registers the broadcast's slot and lane mask
   * - 3
     - partition, top
     - descriptor, rotate, park read address; the top updates the due counts,
       the scheduler starts a group and registers ``ws_*``
   * - 4
     - partition
     - park read (218 ps), merge, element buffer written; ``ws_*`` registered
       in the partition
   * - 5
     - partition
     - unpack stage 1: slot and field select, leading-zero count
   * - 6
     - partition pins
     - unpack stage 2, ``wb_data`` registered; the top's writeback control
       registered at the pins
   * - 7 to 9
     - partition pins
     - components 2 to 4

The tag lookup and the spine have a cycle each. Until run r22 they shared
one, the path from the return port register through the lookup to the
partitions' ``bc_*`` registers, and the flat timing of r22 showed that it did
not fit. On its worst path (``port_select_south[8]`` into ``bc_mask_q[3]`` of
``u_part4``) the select register's clock-to-output and the five levels of the
lookup took 421 ps at the slow corner, which left 179 ps of the 600 ps
broadcast budget for up to 480 um of spine, and the data reached the pin
676 ps after the partition's mean clock arrival. The spine alone, from the
return port register to ``bc_data``, took 733.6 ps at its latest pin. Held
to the input slew below, a crossing of the spine to the farthest partition
takes about 300 ps (four repeater stages of about 70 ps), so the lookup and
the spine do not fit in 600 ps together.

The stage costs one edge of latency. Without contention the last component is
at the pins by edge 9, inside the 11 that the shader scheduler needs. The
sustained stream was never bound by 11: one wave every 16 cycles leaves no
spare beat (design review R4), and its worst phase, where a wave's first lanes
wait for the previous wave's final group, goes from edge 14 to edge 15 with
the stage, which the specification states for an L1 that answers every
request after the same round trip. The broadcast stage delays the
tracker's view of the broadcast by the same edge, so ``ws_*`` and the
writeback control stay in step with the partitions.

Sizes
-----

The plan's first sizes came from its estimates of 22,000 cells a partition
and 18,000 at the top. The first synthesis (run r01) gave 31,626 cells for
the partition and 25,772 for the top's own logic, with the delay mapping's
buffers counted, and the partition was sized again from it.

The partition is sized so that its cells, taps and the eight macros
(8.36 x 28 um each, 1,873 um2 in all) fill 52 % of the core after scan
insertion. That gives a core of 126.09 x 105.03 um and a die of
128.25 x 107.19 um. Its shape follows from the spine. With partitions *W* wide
and *H* high, 10 um channels and 5 um margins, a 2:1 outline is 4\ *W* + 40 wide
and 2\ *H* + *S* + 10 high, which leaves a spine of *S* = 2(*W* - *H*) + 10 um.
About 530 wires run along the spine (the broadcast, descriptors, writeback
select, scan and the lane addresses), and the top's own logic adds about as
many again where the coalescer meets the tracker: about 1,250 nets cross the
spine there. The first spine of 37 um left 2,974 overflows in global route at
a layer adjustment of 0.25 (run r12). The spine is 52.12 um, which gives 41 %
more horizontal tracks, from the partition's 21.06 um more width than height,
and the outline is 553.0 x 276.5 um.

Inside a partition the four lanes are vertical slices in lane order, about a
quarter of the width each. The two macros of a lane stand as one column in the
middle band. The columns of lanes 0 and 1 stand back to back at the boundary
of their slices, lane 0's at R0 and lane 1's mirrored (MY), so that each
column's pins face its own lane's logic, and lanes 2 and 3 the same. Every
row beside a macro is then wider than 14 um and gets taps.

Channels between partitions are 10 um, under the 12 um limit, and hold no
cells. The top's cells sit in the spine at about 20 % utilization, so that
the buses along it route.

The spine's units are fenced west to east in data-flow order, each to a share
of the spine by its cell area, with strips along both partition edges left
free for repair and clock buffers. The registers of the shared broadcast
(``bc_data``, ``bc_entry``, ``bc_slot`` and ``bc_valid``, 266 in all) drive
the eight partitions' pins from x 48 to 469 um, so the wire length that the
placer minimizes is the same wherever they sit between them. Up to run r28
they sat beside the return port registers at the east end, 415 um from the
farthest pin (``u_part0``), and that path used 477.9 ps of the broadcast
budget of 450 ps. After global placement they are moved to the west end of
the tracker's fence, near the middle of the spine and about 220 um from the
farthest pin, and their nets are buffered from there. Their inputs come
straight from the return port registers and had over 500 ps of setup slack
at the slow corner in r28, so the longer wire on that side costs nothing.

Partition port budgets
----------------------

Every partition input is registered at its pins and every output comes from a
register, so each budget gives the share of the 943 ps cycle that lies in the
top. Budgets count from the mean clock arrival at the partition's registers.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - ports
     - maximum
     - minimum
     - derivation
   * - ``bc_*``, ``ds_*``, ``wv_*``, ``ws_*``, ``rst_n`` in
     - 450 ps
     - 70 ps
     - a top register and up to 480 um of spine
   * - ``wb_data``, ``wb_mask`` out
     - 500 ps
     - 0 ps
     - about 120 ps of top wire to the die edge and the block's 380 ps output
       budget follow the pins
   * - ``scan_in`` in, ``scan_out`` out
     - 350 ps, 500 ps
     - 0 ps
     - as the spine's ports in functional mode; 5,500 ps in shift mode, the
       die's 5,000 ps and the spine

Every input but the clock has a slew limit of 100 ps, which the partition's
timing views carry to the top, so that the top's repair and sign-off hold the
spine to it. The inputs are driven by a BUFx4 in the partition's own timing,
as the sign-off's port rule requires, and the views are written with that
driver. Against a 100 ps slew this leaves their hold constraints about 18 ps
on the safe side and their setup constraints about 20 ps short (``bc_mask[3]``
at the slow corner: setup -193.6 ps against -175.1 ps), which flat timing
measures. Flat timing of r26 (re-timed with both levels' wires joined at the
pins) found the hold side the other way at the fast corner: the top's
sign-off passes ``u_part7/bc_data[249]`` at +0.9 ps and flat timing misses
its input register by 13.2 ps, so the views are optimistic for hold by about
14 ps there (cause not taken apart). The top's global route stage therefore
holds every partition input pin to 45 ps of hold on the views, the stage's
15 ps margin, 15 ps for that difference and 15 ps for the move from the
global route's wires to the routed ones (r27 still missed by 3.8 ps at 30 ps),
on delay cells at the pin, and the eco's threshold swaps leave paths into
partition inputs under 45 ps of hold alone. With 45 ps, r28's flat timing
passes hold at the fast corner (+7.3 ps). Run r23 timed the inputs at a 100 ps input transition
instead, which the sign-off's port rule rejects. A BUFx8 reaches a pin 120 um
of M4 away with about 110 ps of slew at the slow corner (150 um of M6 with
98 ps), in a stage of about 67 ps, so a repeater every partition pitch
(138 um) meets the limit. The 40 ps tried in r22 would need a repeater every
60 um and left 303 pins over it after the top's global route. The crossing of
the whole spine is then four such stages, about 270 ps, after the register's
clock-to-output of about 50 ps, and the maximum leaves about 100 ps for
detours and the taps to the pins.

The minimum covers the clock of the partition's port registers. They sit on
the late leaves of the partition's tree and clock up to 55 ps after the mean
at the fast corner (``bc_mask_q[3]`` at 207.3 ps against a mean of 152.2 ps).
With a minimum of 25 ps, hold repair put two hold buffers behind each input
pin, 64 ps at the fast corner, and at the slow corner their delay grew with
the slew that the top delivered (the first 107 ps at 15 ps of slew, 186 ps at
247 ps in flat timing), which made the worst flat setup path of r22. With
70 ps the partition needs no hold buffer at its inputs, and the top delays the
few paths that reach its nearest partitions sooner, where it knows the wire.

The top holds the input budgets in its own flow. Its stages read budget
views of the partition, written from the partition's views by
``scripts/budget_view.py``: the same Liberty with the setup constraint of
every budgeted input raised to the one that its budget gives, the period less
the setup uncertainty, the partition's mean insertion and the budget (226 ps
at the slow corner, against -207.4 to +65.5 ps in r24's real views). Repair then
sizes and buffers the spine for delay, and the setup slack that the budget
leaves on the spine's shared trunk keeps hold delay off it, so hold repair
puts its cells on the branches to the nearest partitions. Without them the
real view let data reach ``bc_data[152]`` 427.6 ps later than its budget,
and r23's top used 794.8 ps of the broadcast budget of 450 ps. The top's sign-off and flat
timing read the real views.

The budgets were written once here, rebudgeted once from the first flat
timing run (run r12: ``bc_*`` from 500 to 600 ps, the minimum delays from 0 to
25 ps), and derived again for the broadcast stage in run r23.

Clocks
------

``clk`` enters at the middle of the north edge, above the centre channel. The
top's tree runs a trunk down the channel to the middle of the spine and an
H-tree from there that reaches the eight partition clock pins, each at the
middle of its partition's spine edge, with equal wire. From the west edge the
trunk alone was 277 um long, and the partition clock pins were reached at
350 ps (design review R6). Inside a
partition one register tree carries every flop and the 16 macro clock pins.
The macro clock pins are taken off the tree while it is built and hung on it
afterwards, so that they land with the lane flops (design review B5).

The requirements allow 600 ps of insertion from the block's clock pin at both
levels and 100 ps of skew across the hierarchy. The partition's tree comes to
253 to 317 ps at its flops and 302 to 327 ps at its park buffers (mean 282 ps,
slow corner, run r13). The top's tree reaches the partition clock pins at
260.5 ps (run r16, after its clock tree, estimated wires), so a partition's
flops land at about 513 to 578 ps and its park buffers at up to about 588 ps.
The top's own registers hang on a second H-tree beside the partitions' one,
with the clock gates on buffers of their own next to them, and are
delay-matched to 12 ps ahead of a partition's mean (511 to 572 ps in r16),
which keeps the latest gated registers inside the limit. That leaves about
75 ps of skew across the hierarchy, most of it inside a partition. The
buffers below each clock gate stay in the gate's fence, at the centre of
their loads, and no clock net is routed with a wider spacing rule: the
tracker's 64 entry gates lie within 18 x 5 um, and their trees' roots and
their spaced nets could not be routed there (run r29).

The partition's own clock report measures its insertion from a clock port
with a BUFx4 driver. Behind the top's tree, whose BUFx16f reaches the pins
with 15 ps of slew, the partition's registers come 237 ps after its clock
pin at the slow corner and 148 ps at the fast one (midway between early and
late, flat timing of r23's layout on r24's partition). The top's tree was
matched to 282 ps until r25, and in r23 this put the top's registers 47 ps
after the partitions' (flat means of 500.8 ps against 446.2 to 465.5 ps).
That lateness came off the broadcast budget, and because the block's ports
count from the mean of the top's registers in the top's sign-off and from the
mean of every register in flat timing, it also made r23's flat misses at the
block's ports (``cmd_data`` hold -53.3 ps, ``l1_req_data`` setup -32.5 ps).
From r26 the tree is matched to the flat figures.

The block's partners are balanced to 600 ps. Integration gives the ``clk`` pin
an offset of 600 ps less the block's mean insertion, which makes the port
budgets, counted from the mean arrival, exact at the partners.

Power and IR drop
-----------------

Partitions keep their grid to M6, with rails on M1 and M2, straps on M5 and
M6 and supply pins on M6. The top's grid uses M8 and M9 over the whole die,
joined down to the partitions' M6 pins and to its own straps in the spine.
The requirements allow 3 % of static drop per rail over both levels, shared
as 1 % inside a partition and 2 % at the top, since the drops add. The SRAM
power is taken as 2 mW a macro.

Hold
----

Hold buffers must stay under 10 % of the cell area. The macros' inputs need
50 ps of hold at every corner, which takes about five buffers an input where
the data comes straight from a flop, so the rows beside the macro pins are
left free for them. The partition came to 8.9 % after its clock tree (run
r03).
