Brachiopod-TBL verification
===========================

The block is verified at its top level by one self-checking testbench,
``tbl_tb`` in ``tb/tbl_tb.sv``, with the design instance ``dut`` of
``tbl_top`` at its default parameters. The bench was written from the
interface specification alone. Its expected values come from its own
conversion and coalescing functions, which are compared at the start of
every run with vectors written by the reference model ``model/tbl_ref.py``.
All eight partitions are exercised through the top, so the partition has no
bench of its own.

Bench structure
---------------

The bench runs one process on ``clk`` that drives every core input 50 ps after
a rising edge and reads every core output 100 ps after it. An output read
there is the value "at edge *t*" in the specification's sense, and an input
driven there is sampled at edge *t* + 1. The APB master works the same way on
``pclk``. ``clk`` takes its period from ``+period_ns`` (0.943 ns by default)
and ``pclk`` runs at 4 ns from an offset of 1.313 ns, so the two clocks slide
across each other.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - function
   * - command driver
     - Sends queued commands as one header and eight index beats, with
       optional idle cycles. It gives each wave a destination tag whose low six
       bits are the wave number, and it can withdraw a waiting header.
   * - coalescing model
     - Computes every lane's address, straddle and low entry as each index
       beat is accepted, and appends the expected requests with their tags.
       Entries are numbered from 0 with wrap 0 after every core reset.
   * - L1 model
     - Checks every request against the expected one, drives
       ``l1_req_ready`` high with a set probability or low for long periods,
       and returns sectors after a fixed round trip, a random latency, a
       latency per half of a straddled element, as pairs of halves a set
       number of cycles apart, or when the run releases them. With the fixed
       round trip, one chosen return can be held back by a set number of
       cycles. A run can also give a list of allocations, which are then
       returned one a cycle in that order, each once its request has been
       accepted. It sends only against a credit, counts credits from edge
       *r* + 16 and can add duplicate and stale-wrap returns with corrupted
       data, at random or with a chosen tag at a chosen edge.
   * - sector memory
     - Gives every 32-bit word a value from a hash of its word address. About
       one word in three is taken from a table of edge values (zeros, ones,
       infinities, NaNs, subnormals, largest and smallest numbers). A run can
       plant words over the hash to give chosen elements exact values.
   * - register-file model
     - Checks every writeback beat against the waves in flight, with the
       expected value of every lane and component computed from sector
       memory.
   * - credit checker
     - Checks the eight initial credits at edges *r* + 16 to *r* + 23, one
       credit for every return sampled outside reset, and no credit without a
       return to pay for it.
   * - APB master and monitor
     - Performs one transfer at a time, can start a transfer in the same
       ``pclk`` cycle as a reset release and abandons a transfer when
       ``presetn`` falls. The monitor checks ``apb_prdata`` in every cycle.
   * - reset control
     - Applies ``rst_n`` for a given number of cycles and resets the command
       driver, the L1 model and the register-file model with it, as the
       conditions of use require.
   * - watchdog
     - Fails a run that makes no progress for 4,000 cycles with work in
       flight, or that runs past 400,000 cycles.

A run prints one line for every failed check and ends with ``BENCH PASS``, or
with ``BENCH FAIL`` and ``$error``. After 60 failures it stops early.
``+trace`` prints every port transfer, every lane's entry and every header's
format, and ``+seed`` changes the random choices.

Checks
------

The following rules of the interface specification are checked in every
run in which they apply.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - interface
     - checks
   * - command
     - No beat is accepted during a core reset or an APB reset. A header is
       accepted only while fewer than eight waves are in flight, and a wave
       counts as in flight until its last beat. The format of a header is the
       table entry at its acceptance, or either value while a write to that
       entry is in progress.
   * - L1 request
     - Every request has the expected tag and sector, in entry order.
       ``l1_req_valid`` and ``l1_req_data`` hold until acceptance. No entry is
       requested or allocated while the entry after it is still in use, so
       at most 63 are outstanding. In the park cases of the straddle run,
       entry 0 of the next pass is requested only after entry 1 has
       returned.
   * - sector return
     - A duplicate, a stale wrap or a return in reset changes no data.
       Every return sampled outside reset gives exactly one credit. A credit
       waits at most eight cycles more than the shortest credit delay of the
       run.
   * - writeback
     - North and south ``valid`` and ``last`` are equal in every cycle, and
       ``comp`` and ``dest`` in every beat. Every active lane
       gets components 0 to *c* - 1 exactly once with the expected value,
       and no inactive lane is written. A group goes out in consecutive beats
       from component 0 with one mask. Exactly one beat of a wave has
       ``last`` high, it is the wave's final beat, and a wave with no active
       lane gets it with an empty mask. A lane is written no earlier than
       edge *t* + 6 after the return *t* that completes it, and exactly at
       *t* + 6 + *k* for component *k* where a run asks for the uncontended
       latency.
   * - scheduler
     - A group includes every lane of its wave that was whole at edge
       *e* - 6 for a group starting at edge *e*, and it starts only if no
       older wave has such a lane waiting. This follows from the Writeback
       section together with the latency of the Latency section.
   * - APB
     - ``apb_prdata`` is 0 except in the cycle where a read ends, no
       transfer ends while ``presetn`` is low, and the error response and the
       read value follow the APB registers section.
   * - resets
     - From the third edge after ``rst_n`` falls until edge *r* + 1,
       ``cmd_ready``, ``l1_req_valid`` and the writeback valids are low, and
       ``ret_credit`` is low until edge *r* + 15. ``cmd_ready`` is low in the
       part of an APB reset in which the synchronized reset is asserted in
       both readings of its synchronizer chain, from 3 ``pclk`` plus 4 ``clk``
       cycles after ``presetn`` falls until 2 ``clk`` cycles after it rises.
   * - counters
     - At the end of every run, and in some runs between phases, the five
       counters equal the bench's own counts since the last reset.

Runs
----

The runs are named by their ``+test`` argument. Each prints what it
exercised, with the number of waves, beats, lane components, requests,
returns, dropped returns and APB transfers checked.

.. list-table::
   :header-rows: 1
   :widths: 14 54 16 16

   * - run
     - stimulus
     - figures
     - design review
   * - ``workload``
     - 40 waves of RGBA32 FLOAT, stride 16 from a 32-byte aligned base, all
       lanes, four components, L1 round trip 48 cycles with ready always high.
       The steady state is taken over the last beats of waves 10 to 39.
     - ``wave_cycles`` (at most 16), ``stream_latency`` (at most 15)
     - O1, O4, B4, R4
   * - ``latency``
     - One wave at a time with its returns released one by one and nothing
       else in flight: all lanes in one sector, all lanes on one element, and
       one straddled element with its halves in either order, for eight
       formats and counts 1 to 4. Then one straddled RGBA32 element in each
       lane with its halves at consecutive edges, in both orders. Component
       *k* must be at edge *t* + 6 + *k* of the return that completes the
       element.
     - ``sector_latency`` (at most 11)
     - O1
   * - ``formats``
     - The reference model's wave vectors, then all 128 layout and type codes
       in the table, four waves each with counts 1 to 4, at random aligned,
       unaligned, straddling, sparse, stride 0, large-stride and
       top-of-address-space addresses. Random latency, ready 80 %, and a
       quarter of the requests answered at the first edge after they reach
       ``l1_req_data``, at or before their acceptance. Then 258 waves of 32
       lanes over the 55 valid formats with planted edge values (see Edge
       values). The run fails unless returns came both at and before the
       acceptance of their requests.
     -
     - O3 (invalid formats)
   * - ``straddle``
     - Waves in which every lane straddles (stride 64, 16-byte elements at
       byte 24), so that one wave fills the ring. Low halves at 6 cycles and
       high halves at 140, the reverse, the two halves of each lane 1, 2 and
       3 cycles apart in both orders, and random order, across many ring
       wraps. The run fails unless every one of those six spacings occurred.
       Then the park reuse and park successor cases (see Protocol model
       cases) and the slot sweep: a wave in which every lane straddles at
       stride 32 is placed in each of the eight slots in turn, with one-lane
       waves holding the slots below it, eight times a slot.
     -
     - O2
   * - ``stress``
     - Random waves of every address kind (stride 0, large strides, exec mask
       0 and one lane, invalid formats) with random latency, ready stalls and
       5 % duplicate and stale returns, then returns held for 250 cycles, then
       ready held low for 400 cycles with 25 % injected returns, then ten
       chosen duplicate, stale and unsent tags. The run fails unless 63
       entries and eight waves were outstanding at once, and unless the ten
       chosen tags were all dropped.
     -
     - O2, O3, L3
   * - ``core_reset``
     - All 16 table entries programmed with different values, then three
       core resets of 8 cycles in random traffic. Each starts a header in the
       first cycle after ``rst_n`` rises, releases the L1 at edge *r* + 16
       and reads back the table. One reset has returns driven during it.
       Finally one wave uses each entry.
     -
     - L1, L2, L4, L6, R1
   * - ``apb_reset``
     - One APB reset of 12 ``pclk`` cycles, then APB resets of 4 ``pclk``
       cycles started in each cycle of a FMT write, all in traffic. A write
       starts in the first ``pclk`` cycle after each reset, and the table and
       the counters must be cleared.
     -
     - L4, R1
   * - ``both_resets``
     - Both resets together at their minimum lengths from a state reached
       by random traffic, then a core reset started in each ``clk`` cycle of
       a FMT write and of a FMT read, and three accesses during a 120-cycle
       core reset. A write that ended with an error changed nothing, one
       that ended without an error took effect, and a read without an error
       returned the entry.
     -
     - L7, L8, R2
   * - ``apb``
     - Every FMT entry with random 32-bit values, writes to every counter,
       reads and writes of unmapped and misaligned offsets, counters after
       traffic with duplicate returns, and six FMT writes that change the
       type of an entry under a stream of headers that use it.
     -
     -
   * - ``slots``
     - Eight one-sector waves of 32 lanes fill the slots. For *k* = 0 to 7
       the waves in slots 0 to *k* - 1 finish and are replaced by waiting
       headers of another format, and the eight returns then arrive at
       consecutive edges in two orders, so that older waves in higher slots
       and younger waves in lower slots are ready at the same decision. Then
       each slot is reused by a waiting header, and the older wave group case
       is run with the older wave in the lower and in the higher slot.
     -
     -
   * - ``phases``
     - Four streams, one after the other from an idle block. Each is a
       one-lane RGBA32 wave followed by the 40 waves of the workload run,
       with the one-lane wave's return held back by 1, 15, 14 and 0 cycles
       beyond the round trip of 48, which is the same for every other
       request. Every return of waves 10 to 40 of a stream must have its
       last component at the pins by *t* + 15.
     - ``phase_latency`` (at most 15)
     - R4

The workload run sees a single phase of the sustained stream, in which
``stream_latency`` is 13. Delaying the stream's own first return gives no
other phase, because the L1 sends one return a cycle and the whole stream
moves by the delay. The ``phases`` run therefore shifts the stream with a
separate one-lane wave ahead of it. Its four delays were chosen from a sweep
of 0 to 23 cycles, which gave no phase outside these four. The run prints the
worst latency of each stream and ``phase_latency``, the worst of the four.

.. list-table:: Sustained-stream phases, ``phases`` run
   :header-rows: 1
   :widths: 30 35 35

   * - return delay (cycles)
     - worst from wave 10 (edges)
     - worst over all waves (edges)
   * - 1
     - 12
     - 12
   * - 15
     - 13
     - 16
   * - 14
     - 14
     - 16
   * - 0
     - 15
     - 15

In every phase the worst figure is first reached by lane 0 of wave 10. The
first waves of a stream are not held to the bound, because the held return
is contention outside the sustained stream. They reach 16 edges in this run
and 17 in the sweep (delays of 19 to 22 cycles).

Edge values
^^^^^^^^^^^

For a component of *n* bits the edge values are 0, 1, 2^n - 1, 2^(n-1) and
its two neighbours, the *n* - 1 negative powers of two and the *n* - 2
positive powers below the sign bit, 2\ *n* + 3 values in all.
Component *c* of lane *L* in wave *w* of a format takes value *w* x *m* +
*c* + *L* of its width's list, where *m* is the number of components. A
four-component layout (and RG11B10) gets enough waves for every lane to
meet every value of its widths, and the other layouts get two waves. The
elements are aligned at a stride of their size, so they do not straddle.

Protocol model cases
--------------------

The cases of the protocol model reference, section Bench tests, are part
of these runs.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - case
     - run
     - how it is run and checked
   * - ``park_reuse_wrap``
     - ``straddle``
     - Two back-to-back waves of 64 entries from entry 0. Entry 0 returns
       first, then the other even entries, then the odd ones, with entry 1
       last but for entry 63. Allocation 64 must be requested after
       allocation 1 has returned, at most 63 entries are in use, and every
       lane of both waves gets its own data.
   * - ``park_successor_first``
     - ``straddle``
     - As above with entry 1 first and entry 0 held until only entries 62
       and 63 are left, since entry 62 is closed by the allocation of entry
       63 and that waits for entry 0.
   * - ``park_bypass``
     - ``latency``
     - Low and high halves at consecutive edges in both orders, in each of
       the 32 lanes, with components 0 to 3 exactly at *t* + 6 to *t* + 9
       of the second half.
   * - ``older_wave_group``
     - ``slots``
     - Wave B's two lanes return at *t* and *t* + 1 and wave A's high half
       at *t* + 2. A's group must end before B's second lane, and B's
       second lane's last component must be at exactly *t* + 17. The case
       runs with A in slot 0 and in slot 1.
   * - ``stream_phase``
     - ``phases``
     - The four phases of the sustained stream, set by a one-lane wave
       whose return is held back (see the note after the runs table).
   * - ``stale_and_duplicate``
     - ``stress``
     - A duplicate at the next edge and 5 edges later, the three other
       wraps of an outstanding entry and of a returned one, and the tags of
       two entries behind a request that ``l1_req_ready`` holds. All ten
       must be dropped, counted in ``DROPPED`` and credited.
   * - ``slot_reuse``
     - ``slots``
     - A header waiting behind eight full slots takes each slot in turn
       2 edges after its last beat, with another format, and the old wave's
       last components must match the old format.

Mutants
-------

The mutant check draws its mutants in one copy of each unit, so a feature
is tested in every lane of every partition, in every slot and with every
format. The table gives the survivors of the earlier bench and the run that
now catches each, numbered as in the default draw of the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 10 44 14 32

   * - level, number
     - mutant
     - run
     - stimulus that shows it
   * - part 8
     - ``u_lane1.g_desc[7].entry_q[5]`` stuck at 0
     - ``straddle``
     - lane 1 straddling in slot 7 with a low entry of 32 or more
   * - part 24
     - element buffer of slot 6 in lane 3 written on every element write
     - ``slots``
     - slot 6's element waiting while other slots of lane 3 are written
   * - part 90, 92
     - half-arrived flag toggle stuck at 0 in lanes 1 and 2
     - ``straddle``
     - straddles in every slot of every lane
   * - top 12
     - ``sint`` inverted in the sign extension of the RGB10A2 w field
     - ``formats``
     - w of 2 and 3 with UINT and SINT in every lane
   * - top 16
     - SNORM32 magnitude low-bits test stuck at 1 in lane 28
     - ``formats``
     - negative powers of two in every lane
   * - top 14
     - reset and clear of the scheduler's age matrix ``older``
     - ``slots``
     - older waves in higher slots ready with younger ones

.. list-table:: Mutant check, default draw
   :header-rows: 1
   :widths: 16 21 21 42

   * - level
     - caught before
     - caught now
     - survivors now
   * - partition, all
     - 26 of 30
     - 28 of 30
     - 3, 26
   * - partition, control
     - 17 of 20
     - 19 of 20
     - 95
   * - top, all
     - 27 of 30
     - 30 of 30
     -
   * - top, control
     - 18 of 20
     - 19 of 20
     - 103

The following survivors change no output that the specification gives a
meaning to, so no test can show them.

- Park read enable stuck at 1 (part 3 and 95). The park buffer is then read
  at every edge instead of on every straddled broadcast. Its read data is
  used only in the cycle after a second half, and the read for that half
  is made in both designs, so the merged element is the same.
- ``!straddle`` stuck at 0 in the byte mask (part 26). A whole element is
  then masked as a low half. Through the top, a whole element gets only the
  broadcast of its own entry, so the mask drops only bytes *j* with
  *o* + *j* >= 32. Those lie beyond the element's size and are not read by
  the conversion. Only a broadcast of another entry to a whole element,
  which the top never sends, would show it at the partition's ports.
- ``!first_half`` stuck at 1 in the element buffer write enable (top 103).
  A first half is then also written to the element buffer. The second half
  is always written later, before the lane can be in a beat's mask, so the
  partial element reaches only ``wb_*_data`` of lanes whose mask bit is
  low, which has no meaning.

Reference model and vectors
---------------------------

``model/tbl_ref.py`` models the specification in exact arithmetic with
Python's ``fractions``. It covers format validity, the conversion of every
layout, type and component (with the defaults of missing components), lane
addresses, straddle, coalescing into numbered entries with their wraps, and
the expected writeback of a wave from sector memory. The vectors are written
by ``python3 model/tbl_ref.py vectors tests/cases``, which first runs the
model's own checks.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - content
   * - ``fmt_valid.hex``
     - validity of each of the 128 format codes
   * - ``unpack.hex``
     - format, component, element and result, with edge values for every
       valid format and component and random elements
   * - ``mem.hex``
     - sector memory content of 64 sectors
   * - ``coalesce.txt``
     - 48 waves with their first allocation, every lane's address, straddle
       and low entry, and the expected requests
   * - ``waves.txt``
     - 25 waves with the expected components of every active lane

What is not checked
-------------------

- Scan shift and the scan ports (scan_en is held at 0).
- LANES_PER_CYCLE other than 2, because the bench does not override
  parameters.
- The exact delay from a return to its credit, beyond the bound above, and
  the cycle in which the synchronized APB reset is asserted.
- When a wave with no lane due gets its empty last beat, beyond that it
  gets one.
- Counter wrap at 2^32.
- North and south ``comp`` and ``dest`` outside a beat, because a gate-level
  run starts them at random values that no reset clears.
- Unknown values, because Verilator has two states. The four-state Icarus
  run covers the outputs after reset.
- Clock periods other than 0.943 ns and 4 ns.
- The edge at which a wave's last request is sent. The park reuse case
  returns entry 1 just before entry 63 rather than last, because the
  coalescer once held a wave's last request until the next wave's first
  allocation, which a full tracker refuses. The coalescer now closes that
  entry on its own in such a cycle, but the case keeps its order.
