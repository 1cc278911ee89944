Brachiopod-TBL protocol models
==============================

The split-pair tracker takes sector returns in any order, rejoins the two
halves of straddled elements in the partitions' park buffers and frees tracker
entries and wave slots for reuse. Its rules are checked in two Murphi models
before the tracker RTL is written. ``model/tbl_messages.m`` exchanges messages
between the coalescer, the L1 and the tracker, and ``model/tbl_pipeline.m``
steps the tracker and the partition lane edge by edge with their tables. Both
run with ``make model``, which calls ``model/run.sh``, and the last run's
summary is kept in ``model/RESULTS.txt``.

Both models use the smallest size at which requests collide: a ring of four
tracker entries (so at most three in flight), two wave slots, and waves of up
to two lanes. The tag is ``{wrap, entry}`` with a two-bit wrap, as at full size.
A wave's data is named by its slot and a parity bit that flips at every header
for that slot, so any half, element or format of another wave is detected.

Message model
-------------

Every transfer between the units is one rule. The coalescer takes each lane of
a wave in ascending order and chooses its kind (inactive, whole or straddled,
in a new sector or in the sector already open for the wave), allocates entries
in ring order and closes an entry when the next is allocated or the wave ends.
The L1 returns accepted requests in any order against a credit. It can also
return, at any time, a tag of any entry from the entry's last three allocations
(a duplicate or a stale wrap) or the tag of an entry that is allocated but not
yet sent. The tracker looks each return up by tag, returns one credit for it
and broadcasts a used return to the lanes of its entry. Each lane keeps a
descriptor, a half-arrived flag and an element buffer per slot and a park
buffer per entry.

.. list-table:: Checks of the message model
   :header-rows: 1
   :widths: 25 75

   * - property
     - check
   * - ownership
     - an entry is allocated only when free, entries in flight belong to
       their live wave, and an entry that is in use never names a park slot
       holding a half of another wave
   * - park
     - a first half never lands on a parked half that is not yet rejoined,
       and a second half always finds its own wave's other half
   * - data
     - every sector, half and element that a lane uses is its own wave's, and
       a repeated, stale or unsent tag is never used
   * - order
     - the ring pointers match the entries in use, every active lane is
       written once and the last beat comes after every active lane
   * - credits
     - the credits held by the L1 and owed by the block always add up to the
       initial count
   * - progress
     - from every reachable state all waves can finish (Rumur ``liveness``),
       which with a fair L1 means every wave finishes

Retirement and writeback groups run as soon as they can, and address issue runs
until the tracker stalls it. Doing them later only keeps entries and slots busy
longer, which gives no case of reuse that the eager order does not. The L1
accepts each request as it is presented, because the request register and
``l1_req_ready`` are stepped in the pipeline model. The model grants one
credit, so returns follow each other one credit loop apart.

Pipeline model
--------------

One rule firing is one clock edge, with the return sampled at the port
(any entry that the L1 holds, or none), ``l1_req_ready`` and a new header as
its inputs. The stages follow the latency path of the interface specification,
section Latency.

.. list-table:: Edges of a return sampled at edge *t*
   :header-rows: 1
   :widths: 12 88

   * - edge
     - step in the model
   * - *t*
     - return in the port register
   * - *t* + 1
     - tag lookup, entry marked returned, broadcast registered in the top's
       broadcast stage
   * - *t* + 2
     - broadcast registered in the partition and in the top's due tables
   * - *t* + 3
     - due counts updated, scheduler starts a group with the lanes that this
       update completes, ``ws_*`` registered; lane reads its descriptor and
       flag, samples the park read, or loads the park write register
   * - *t* + 4
     - park write register reaches the macro; merge and element buffer write;
       ``ws_*`` registered in the partition
   * - *t* + 5
     - unpack stage 1 reads the element buffer and the slot's format
   * - *t* + 6 + *c*
     - component *c* at the writeback pins

The coalescer makes one allocation a cycle and stalls only on
``l1_req_ready`` low (request register held) and a full tracker. The RTL has
a two-entry request queue at the L1 port in place of the model's single
request register. The second place only delays the stall by one request, and
an entry becomes outstanding when its request reaches the pins in both, so no
rule of the model changes. A header
writes the slot's format to the partition one edge after it is accepted. The
entry at the ring's tail retires in the cycle after it returns. Each lane's
park buffer is written one edge after the write register is loaded, and a
second half whose read meets that write on the same edge takes the half from
the write register. Components are four (RGBA32). Lane 1 has whole elements
only, and it takes part in waves only with ``SECOND_LANE`` set.

The pipeline model checks the properties of the message model, except
credits, together with these:

- every beat is converted with its own wave's format and elements;
- in an uncontended return (sampled with no other wave, return, group or ready
  lane in the block) component *c* is at the pins at exactly *t* + 6 + *c*, so
  the last is at *t* + 9;
- every component that a return completes is at the pins by *t* + 12
  (``CONTENDED_EDGES``). With one lane a wave, this is a return that waits
  for one group of another wave.

Results
-------

The run times are wall time with two threads, including Rumur's liveness pass.

.. list-table::
   :header-rows: 1
   :widths: 30 18 14 38

   * - run
     - states
     - time
     - result
   * - ``tbl_messages``
     - 2,233,472
     - 131 s
     - no error
   * - ``tbl_pipeline``
     - 726,016
     - 49 s
     - no error
   * - ``tbl_messages`` with ``DROP_REUSE_RULE``
     - 216
     - 0 s
     - ownership invariant fails, as required
   * - ``tbl_pipeline`` with ``SECOND_LANE``
     - 423,812
     - 7 s
     - the *t* + 12 bound fails

``run.sh`` fails when a model that must pass reports an error or a deadlock,
when a variant that must fail does not report its expected error, and when
any run passes 300 s.

Findings
--------

**Writeback bound under contention.** The *t* + 11 bound does not hold when a
younger wave's lanes wait behind an older wave's group. With one lane a wave
such a return is at the pins by *t* + 12. With two lanes in the younger wave
the model fails that bound, and the case runs to *t* + 16. The requirement of
11 cycles without contention is met, at *t* + 9.

The sustained stream of aligned 16-byte elements is too long for the model,
so it was worked through by hand. One return arrives each cycle in request
order, each group is four beats, and so groups recur every four edges in a
fixed phase to the wave boundary. At a boundary, the older wave's last lanes
and the younger wave's first lanes can fall into the same group window, and
one of them then waits a whole group more. No ordering of groups removes the
extra wait, because a beat writes a single wave and the writeback has no spare
beat at one wave every 16 cycles. Without the broadcast stage the worst
latency over the four phases was 11, 12, 13 or 14 edges. The stage adds one
edge in every phase, so the four phases now give 12, 13, 14 and 15 edges, and
the interface specification's bound in the sustained stream is *t* + 15 when
the L1 answers every request after the same round trip. It is reached in the
phase where a wave's first lanes wait for the previous wave's final group. The
workload run's phase gives 13 edges. With a varying round trip, returns arrive
out of request order, a wave's first lanes can wait for all of the previous
wave's remaining groups, and no bound holds.

**The rule on the entry after.** With ``DROP_REUSE_RULE`` set, an entry is
allocated again while its park slot still holds a half of the previous wave
(the ownership invariant). No half is overwritten in that trace, however,
because the new occupant's request for the low entry is held until its high
entry is allocated, and that entry is free only once the previous wave's
second half has returned. A run of the message model with the rule dropped and
only the park and data checks explored 11.6 million states in 290 s without an
error but did not finish, so the rule is kept. Its stated reason must be
changed, because it keeps an entry and the park slot that it indexes in one
wave, while the failing case in the design review cannot occur.

**In use.** The rule must say "in use" (allocated and not yet retired), not
"outstanding". Both models use that reading.

Rules decided in writing the models
-----------------------------------

Each of these is a rule of the interface specification, and the tracker RTL
must follow it.

- The tag lookup marks its entry returned in the lookup cycle, so a duplicate
  sampled at the next edge is dropped.
- The scheduler sees the lanes that the current broadcast completes in the same
  cycle as the due-count update. Without this bypass an uncontended return
  reaches the pins one edge late.
- The due tables take a broadcast at the same edge as the partitions, from the
  broadcast stage's own copy. A lane is complete when its count reaches zero
  after the broadcast that the due tables take at that edge, so two halves at
  consecutive edges complete their lane with the second.
- A group starts on the oldest wave that has ready lanes or is due its last
  beat, and it takes every ready lane of that wave. A wave whose last group is
  under way is not picked again.
- A wave's last beat is the final component of the group that leaves no lane
  due after address issue has ended, or a single empty beat.
- A wave slot is free from the edge after its last beat is registered in the
  top. The new header's ``wv_*`` then reaches the partition one edge after the
  old wave's last unpack stage 1, which is the last read of the slot's format
  and element buffer.
- A second half that meets the write of its first half on the same edge takes
  the first half from the park write register. That park entry then holds no
  half, and the write to the macro is ignored by later reads.
- The tail entry retires in the cycle after its return, one entry a cycle.
- A tag of an entry that is allocated but not yet sent is dropped, since the
  entry is not ``Sent``.

Left out
--------

- At full size, the 63-entry ring, eight slots, 32 lanes, LANES_PER_CYCLE and
  the sector arithmetic. The models name sectors by entry, not by address.
- In the pipeline model, credits, repeated tags and the lane descriptor port
  (descriptors are written when the lane is taken, at least four edges before
  its first possible broadcast). The message model covers the first two.
- Resets, APB and the format table contents. A format is only a name for the
  wave that wrote it.
- The contended bound with two lanes a wave. The pipeline model checks
  *t* + 12 with one active lane a wave only, and the sustained stream is
  covered by the working above.

Bench tests
-----------

Each counterexample, and each rule above that a test can show, becomes a
testbench case in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - case
     - stimulus and check
   * - ``park_reuse_wrap``
     - Stride 64, RGBA32 at byte 24, so every lane straddles, in two
       back-to-back waves. The L1 returns entry 0 (lane 0's low half) first,
       then every other even entry, and holds entry 1 to the last. Check that
       no request with entry 0 and wrap 1 leaves before entry 1 returns, that
       at most 63 entries are ever in flight, and that lane 0 of both waves
       gets its own bytes.
   * - ``park_successor_first``
     - As above, with entry 1 (the high half) returned first and entry 0 held
       to the last. Check the same lanes.
   * - ``park_bypass``
     - One straddled element, low and high entries returned at consecutive
       edges in both orders. Check the element and that components 0 to 3
       reach the pins at *t* + 6 to *t* + 9 of the second return.
   * - ``older_wave_group``
     - Wave A has one straddled lane with its low half returned. Wave B,
       accepted later, has two lanes in different sectors. The L1 returns B's
       first entry at edge *t*, B's second at *t* + 1 and A's high entry at
       *t* + 2. Check that A's group goes before B's second lane and that B's
       second lane's last component is at *t* + 1 + 16.
   * - ``stream_phase``
     - The sustained workload behind a one-lane wave whose return is held
       back long enough to reach each of the four phases, with the same
       round trip for every request. Check that no
       return of the steady stream is later than *t* + 15, and print the
       worst latency of each phase (12, 13, 14 and 15).
   * - ``stale_and_duplicate``
     - Duplicates of a returned tag at the next edge and later, tags with
       each of the three older wraps, and the tag of an allocated entry
       before its request. Check that each is dropped, counted in
       ``DROPPED`` and credited.
   * - ``slot_reuse``
     - A wave's last beat followed at once by a header for the same slot with
       another format. Check the old wave's last components against the old
       format.
