Design review
=============

The plan was reviewed against the customer requirements before design work
started, by working concrete cases through it. A second review of the plan
added the cases R1 to R3. Each row gives the failing case as found, the fix
that the specification and the design carry, and the bench run or flow run
that shows the fix holds. Bench runs are named by their ``+test`` argument.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - O1
     - serious
     - Back-to-back waves of aligned 16-byte elements with four components.
       With the return registered twice, the first lanes of the second wave
       finish at edge 13.
     - The return is sampled once and the tag lookup and spine take one
       cycle. The first component leaves at edge 5 and the last at edge 8,
       which leaves three edges for a wave boundary.
     - ``latency`` (``sector_latency``, exactly *t* + 5 + *c*), ``workload``
       (``stream_latency``, see R4)
   * - O2
     - serious
     - Every lane straddles (stride 64, 16-byte elements at byte 24). Entry 0
       returns and retires while entry 1 misses, entry 0 is given to the next
       wave, and that wave parks over a half that is still waiting.
     - An entry is not allocated again while the entry after it is in use, so
       at most 63 entries are outstanding.
     - message model, ``straddle``
   * - O3
     - minor
     - A wave with exec mask 0 never has a ready lane, so it never gets its
       last beat and its slot is never freed.
     - A wave whose address issue has ended with nothing due gets a last
       beat with an empty mask.
     - ``stress``, ``formats`` (invalid formats)
   * - O4
     - serious
     - With four wave slots, one wave every 16 cycles holds only up to a
       round trip of about 32 cycles.
     - Eight wave slots. The specification states the round trip (48 cycles)
       up to which the rate holds.
     - ``workload`` (``wave_cycles``)

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - serious
     - A core reset after a header and three index beats. The sender is not
       reset and the block decodes the fourth index beat as a header.
     - The sender, the L1 and the register file are reset with ``rst_n``, as a
       condition of use.
     - ``core_reset``
   * - L2
     - serious
     - The L1 leaves reset later than the block and misses the initial credit
       pulses.
     - The initial credits start at edge *r* + 16, and the sender must be out
       of reset by then.
     - ``core_reset`` (L1 released at the last allowed edge)
   * - L3
     - serious
     - Dropped duplicate or stale returns keep their credits, and the sender
       runs out.
     - Every return sampled outside reset gives back one credit, used or
       dropped.
     - ``stress``
   * - L4
     - serious
     - A core reset alone clears the format table without any error seen by
       software.
     - Only the APB reset clears the table, and ``cmd_ready`` is low while it
       is in reset.
     - ``core_reset``, ``apb_reset``
   * - L6
     - minor
     - The handshake outputs fall at the third edge after ``rst_n`` falls, not
       at once.
     - The specification gives the edge from which the ports are quiet.
     - ``core_reset``
   * - L7
     - minor
     - With both resets together, the APB side can see the core running for a
       few cycles and accept a write that is then performed.
     - The core side of the handshake decides the error itself, in the cycle
       in which it would perform the access (see R2).
     - ``both_resets``
   * - L8
     - minor
     - A synchronous reset cannot clear a register behind a closed clock gate.
     - Clock gates are forced open while the reset of their registers is
       asserted.
     - four-state simulation after reset, ``both_resets``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - B1
     - serious
     - One UNORM16 component through slot select, field select, leading-zero
       count, shift, rounding and the output mux takes about 1,350 ps at SS.
     - The conversion has two pipeline stages inside the latency plan of O1.
     - placed timing of the partition at the slow corner
   * - B2
     - serious
     - Lane slices of 26 um leave rows under 14 um between macro columns,
       which get no taps.
     - The macro columns of lanes 0 and 1, and of lanes 2 and 3, stand back to
       back (lanes 1 and 3 mirrored), which leaves channels of about 19 and
       38 um.
     - tap rule of ``signoff run --early`` on the placed partition, floorplan
       check
   * - B3
     - serious
     - About 530 wires run along a 22 um spine, which takes 93 % of its M4 and
       M6 tracks.
     - Partitions of about 110 x 96 um, a spine of about 37 um and an outline
       of about 480 x 240 um.
     - top global route overflow and congestion map
   * - B4
     - serious
     - Same fault as O4, from the round-trip budget.
     - As O4.
     - As O4.
   * - B5
     - minor
     - SRAM clock pins taken 40 ps early leave the park write path about 4 ps
       short, and the macro inputs' 50 ps hold is met without an offset.
     - SRAM clock pins are balanced with the lane flops on one tree.
     - insertion report per instance at flops and macro clock pins, hold at
       every SRAM pin

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The format table holds its entries with clock gates. Forcing every core
       gate open during a core reset loads each entry from its write data, and
       with the APB reset alone the table's gates stay shut so its clear never
       arrives.
     - The table's gates are forced open only by the APB reset synchronized
       into ``clk``, never by the core reset.
     - ``core_reset`` (all 16 entries read back after the reset and used),
       ``apb_reset`` (all 16 cleared)
   * - R2
     - serious
     - A core reset during an APB transfer clears the core's acknowledge and
       read data, so a read ends without error and returns 0, or a write that
       was performed ends with an error.
     - Only the APB reset clears the core side of the handshake. During a core
       reset it keeps answering, with an error flag held beside the data, and
       decides the error in the cycle in which it would perform the access.
     - ``both_resets`` (core reset started in each cycle of a transfer)
   * - R3
     - serious
     - The L1 and register file are clocked at 600 ps of insertion and the
       block at about 400 ps. Timed against the block's own clock pin, port
       hold looks 450 ps safe while it needs over 150 ps of external delay.
     - Port budgets count from the mean clock arrival at the block's port
       registers, and integration gives the ``clk`` pin an offset of 600 ps
       less the block's insertion, so that this arrival equals the partners'.
       The interface specification states it as a condition of use.
     - sign-off port budgets and register skew at the ports, insertion report

Protocol model
--------------

The protocol models found one more fault in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R4
     - minor
     - A sustained stream of RGBA32 waves at one wave every 16 cycles leaves no
       spare beat. A wave's first lanes can wait for the previous wave's final
       group, so a return's last component reaches the pins at up to *t* + 14,
       not *t* + 11 as the plan claimed for the stream. No group order can
       help, since a beat writes one wave. The uncontended bound of the
       requirements is met at *t* + 8.
     - The specification keeps *t* + 11 for an uncontended return and states
       *t* + 14 under contention.
     - pipeline model with a second lane (must fail *t* + 11), ``workload``
       (``stream_latency`` at most 14), ``latency`` (exactly *t* + 5 + *c*)

Physical design
---------------

The first full pass found one more fault in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R5
     - serious
     - The top on the 37 um spine, placed and with its clock tree. About
       1,250 nets cross the spine where the coalescer meets the tracker, the
       broadcast and per-partition bundles and the tracker's own wiring, and
       global route leaves 2,974 overflows at a layer adjustment of 0.25.
     - Partitions of 128.25 x 107.19 um at the same area, a spine of
       52.12 um with 41 % more horizontal tracks, and an outline of
       553.0 x 276.5 um.
     - top global route and congestion report (runs r12 and later)
   * - R6
     - serious
     - The top on the taller spine with ``clk`` at the middle of the west
       edge. The trunk runs 277 um along the spine before the H-tree, the
       partition clock pins are reached at 350 ps, and the partitions' flops
       and park buffers at up to 677 ps, over the 600 ps limit.
     - ``clk`` enters at the middle of the north edge, above the centre
       channel, and the trunk runs straight down the channel to the middle
       of the spine (about 140 um).
     - top clock tree report (runs r13 and later), ``make own-checks-top``

Broadcast stage
---------------

The tracker registers the tag lookup's result and the return data once more
before they leave on ``bc_*``, and the due tables take their broadcast from a
second copy of that stage. The review read ``tbl_trk`` in full, ``tbl_top``,
``tbl_part`` and ``tbl_lane`` in full, the interface specification (sections
Credits, Tag lookup, Writeback, Latency, Resets, Partition ports, Partition
timing and Partition function) and the plan (sections Internal interfaces,
Pipeline and Partition port budgets). ``tbl_coal``, ``tbl_cmd``, ``tbl_agen``,
``tbl_apb`` and ``tbl_unpack`` were not read, so the order of a lane's take,
its entry's close and the request was taken from the plan. Only the tracker was
synthesized, on its own and with generic cells. Synthesis of the top, gate-level simulation, equivalence and
timing of the new stage have not been run.

With a return at the port register at edge *t*, the stage registers at *t* + 1,
the partitions register ``bc_*`` at *t* + 2 and the due tables see the
broadcast in the cycle after *t* + 2. The scheduler registers ``ws_*`` at
*t* + 3, which the partitions sample at *t* + 4, two edges after ``bc_*`` as
the partition timing requires. The writeback control follows ``ws_*`` and
reaches the pins at *t* + 6 with ``wb_data``. ``hit_completes`` and
``hit_leaves_due`` are computed from the stage's copy in the cycle before the
due tables see the broadcast, as they were computed from the lookup before.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R7
     - minor
     - The keep attribute is on the blocks that drive ``bc_*`` but not on the
       block that registers ``stage_slot`` and ``stage_mask``. ``stage_mask``
       and ``bc_mask`` both register ``hit_mask`` on ``clk``, so synthesis
       merges them into the 32 ``bc_mask`` flops. Each of these then drives its
       partition's pin across the spine and also ``seen_mask`` and two gates
       of the due tables, on the ``bc_mask`` inputs where the flat timing of
       run r22 had its worst path. ``bc_slot`` and ``bc_valid`` stay apart from ``stage_slot``
       and ``stage_hit`` only because they start from different select
       copies. The comment on the stage says that the attribute holds the
       copies apart.
     - Put ``(* keep *)`` on both of the stage's blocks as well. Synthesis
       keeps two registers apart when both carry the attribute, as it does
       with the four select copies. The comment on those copies should then
       say that they feed the stage rather than the outputs.
     - synthesis of ``tbl_trk`` alone with generic cells: one set of 32 flops
       drives both names as committed, and two sets with the attribute on
       both blocks
   * - R8
     - minor
     - A return now reaches the writeback pins one edge later. Component 0
       of the lanes that it completes is at *t* + 6 and component *c* - 1 at
       *t* + 5 + *c*, at most *t* + 9. Every phase of the sustained stream
       also moves by one edge, so its worst case is *t* + 15 with the same
       L1 round trip for every request. The interface
       specification still gives *t* + 5, *t* + 4 + *c* and *t* + 14. The
       plan still says that ``bc_data`` is the return port register, that
       the lookup and the spine share the cycle to the partitions' ``bc_*``
       registers and that an extra stage on this path would break the
       stream's bound. The verification plan and the pipeline model hold the
       uncontended latency to *t* + 5 + *c* and ``stream_latency`` to 14, and
       the figures of O1 and R4 move by one edge.
     - The requirement of *t* + 11 without contention is still met, at
       *t* + 9. The specification, the plan, the verification plan and the
       pipeline model must carry *t* + 6, *t* + 5 + *c*, *t* + 9 and *t* + 15
       before the changed RTL is signed off. The ``bc_*`` budget of 600 ps
       could stay, since the top's share is now a register and the spine.
       The plan derives every spine input's budget again for the stage
       instead (450 ps maximum, 70 ps minimum), together with the input slew
       that the views carry (plan, Partition port budgets).
     - ``signoff`` design and bench checks with the bench's writeback
       latency at six edges: every run passes, ``wave_cycles`` 16,
       ``stream_latency`` 13, ``sector_latency`` 9
   * - R9
     - none
     - Some paths keep the lookup's timing. The ring's ``returned``,
       ``current`` and ``previous`` flags, ``ev_drop``, ``ev_return`` and
       ``ret_credit`` follow the port register. ``ln_*``, ``sa_*``,
       ``we_*``, ``ds_*`` and ``wv_*`` are not delayed, so they now lead the
       broadcast by one more edge.
     - No fix is needed. The ring must mark an entry at the lookup so that a
       duplicate in the next cycle is dropped, and the credits and counters
       count returns, not broadcasts. The other paths only need to come early
       enough, and they gain an edge. A lane is taken at least two cycles
       before its entry's lookup, so a lane taken in the stage's cycle is
       still not in that broadcast's mask. The two broadcasts that share a
       park entry move together, which leaves the margin of the rule on the
       entry after as it was. A slot is freed only after its last broadcast
       is seen, and that is the edge at which the partitions register it.
     - bench runs ``straddle``, ``stress``, ``slots``, ``workload``
   * - R10
     - none
     - ``bc_valid`` and ``stage_hit`` are reset with ``core_rst``. The other
       332 flops of the stage (300 while R7 stands) are data and are not
       reset. None of them is behind a clock gate, and scan insertion takes
       them into the top's chains 32 to 34.
     - No fix is needed. The specification leaves data path registers
       without reset, and their content is masked by ``bc_valid`` in the
       partitions and by ``seen_slot`` in the due tables. A partition enters
       reset two edges after the top and then clears its own valid flags.
       Because the flops are on the ungated clock, no gate has to be forced
       open for their reset.
     - bench runs ``core_reset`` and ``both_resets``
