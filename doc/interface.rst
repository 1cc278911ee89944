Brachiopod-TBL interface specification
======================================

Brachiopod-TBL serves structured and typed buffer loads for one 32-lane wave.
A load command names a buffer, an index per lane and a format. The block
computes one byte address per lane, requests the 32-byte sectors that hold the
elements from the L1, rejoins elements that straddle two sectors, converts each
element to up to four 32-bit components and writes them to the register file,
one component a cycle.

This document gives everything that is seen at the ports and registers of the
top level, ``tbl_top``, and of the partition, ``tbl_part``. It is the reference
for the testbench and for the reference model in ``model/tbl_ref.py``.

Clocks and edges
----------------

``clk`` is the core clock (943 ps). ``pclk`` is the APB clock (4 ns) and is
asynchronous to ``clk``. ``pclk`` can run at any period of 4 ns or longer.
``pclk`` may stop between APB transfers, and runs during an APB reset. Every
core port is sampled and driven on the rising edge of ``clk``, and every APB
port on the rising edge of ``pclk``. In this document, edge *t* means a
rising edge of ``clk``, and "at edge *t*" means sampled at edge *t* for an
input and driven from a register that changes at edge *t* for an output.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``cmd_valid``
     - in
     - 1
     - command beat valid
   * - ``cmd_data``
     - in
     - 128
     - command beat
   * - ``cmd_ready``
     - out
     - 1
     - the block accepts a beat at this edge if ``cmd_valid`` is high
   * - ``l1_req_valid``
     - out
     - 1
     - L1 request valid
   * - ``l1_req_data``
     - out
     - 48
     - L1 request, ``{tag[7:0], sector[39:0]}``
   * - ``l1_req_ready``
     - in
     - 1
     - the L1 accepts the request at this edge
   * - ``ret_valid``
     - in
     - 1
     - sector return valid
   * - ``ret_tag``
     - in
     - 8
     - tag of the request that the return answers
   * - ``ret_data``
     - in
     - 256
     - sector data, byte *i* in bits ``8i+7:8i``
   * - ``ret_credit``
     - out
     - 1
     - one return credit for each cycle in which it is high
   * - ``wb_n_valid``, ``wb_s_valid``
     - out
     - 1
     - writeback beat valid
   * - ``wb_n_last``, ``wb_s_last``
     - out
     - 1
     - the beat is the last of its wave
   * - ``wb_n_comp``, ``wb_s_comp``
     - out
     - 2
     - component index (0 is x, 3 is w)
   * - ``wb_n_dest``, ``wb_s_dest``
     - out
     - 16
     - destination tag of the wave
   * - ``wb_n_mask``
     - out
     - 16
     - bit *i* is lane *i*
   * - ``wb_s_mask``
     - out
     - 16
     - bit *i* is lane 16 + *i*
   * - ``wb_n_data``
     - out
     - 512
     - lane *i*'s component in bits ``32i+31:32i``
   * - ``wb_s_data``
     - out
     - 512
     - lane 16 + *i*'s component in bits ``32i+31:32i``
   * - ``pclk``
     - in
     - 1
     - APB clock
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous at the pin
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - the transfer ends in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - the transfer ended with an error, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 36
     - scan chain inputs
   * - ``scan_out``
     - out
     - 36
     - scan chain outputs

The north and south writeback control outputs (``valid``, ``last``, ``comp``
and ``dest``) are equal in every cycle. They are separate registers so that
each register-file half has its own copy.

Command
-------

A command is one header beat followed by eight index beats. A beat is accepted
at an edge where ``cmd_valid`` and ``cmd_ready`` are both high. The block never
accepts a beat while it is in reset. The command stream has no framing bit, so
the sender and the block must leave reset together (see Resets).

.. list-table:: Header beat
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - meaning
   * - base
     - 44:0
     - buffer base byte address
   * - stride
     - 60:45
     - element stride in bytes, unsigned
   * - offset
     - 72:61
     - immediate byte offset, unsigned
   * - exec
     - 104:73
     - exec mask, bit *L* is lane *L*
   * - format
     - 108:105
     - format table index
   * - count
     - 110:109
     - number of components to write, minus one
   * - dest
     - 126:111
     - destination tag, returned on ``wb_*_dest``
   * - reserved
     - 127
     - not read

Index beat *k* (0 to 7) carries the 32-bit unsigned index of lane 4\ *k* + *i*
in bits ``32i+31:32i``. The byte address of lane *L* is

  A(L) = (base + index(L) x stride + offset) mod 2^45

with the product taken in full before the sum. The element's sector is
``A[44:5]`` and its byte offset in that sector is ``o = A[4:0]``. An element of
*size* bytes straddles when ``o + size > 32``, and its second half is then in
sector ``A[44:5] + 1`` (mod 2^40).

The format is read from the format table when the header is accepted. A later
write to that table entry does not change a wave that is already accepted.

A header is accepted only while one of the eight wave slots is free.
``cmd_ready`` can also be low while address issue is behind. Index beats of
one wave can be accepted while the previous wave's addresses are still being
issued. ``cmd_valid`` may fall, and ``cmd_data`` change, before the beat is
accepted.

Formats
-------

A format table entry has a layout and a number type.

.. list-table:: Layouts
   :header-rows: 1
   :widths: 10 18 10 62

   * - code
     - name
     - bytes
     - components, in bits of the little-endian element
   * - 0
     - R8
     - 1
     - x 7:0
   * - 1
     - RG8
     - 2
     - x 7:0, y 15:8
   * - 2
     - RGBA8
     - 4
     - x 7:0, y 15:8, z 23:16, w 31:24
   * - 3
     - R16
     - 2
     - x 15:0
   * - 4
     - RG16
     - 4
     - x 15:0, y 31:16
   * - 5
     - RGBA16
     - 8
     - x 15:0, y 31:16, z 47:32, w 63:48
   * - 6
     - R32
     - 4
     - x 31:0
   * - 7
     - RG32
     - 8
     - x 31:0, y 63:32
   * - 8
     - RGB32
     - 12
     - x 31:0, y 63:32, z 95:64
   * - 9
     - RGBA32
     - 16
     - x 31:0, y 63:32, z 95:64, w 127:96
   * - 10
     - RGB10A2
     - 4
     - x 9:0, y 19:10, z 29:20, w 31:30
   * - 11
     - RG11B10
     - 4
     - x 10:0, y 21:11, z 31:22
   * - 12 to 15
     - invalid
     -
     -

.. list-table:: Number types
   :header-rows: 1
   :widths: 10 12 78

   * - code
     - name
     - conversion of an *n*-bit component *v* to the 32-bit result
   * - 0
     - UNORM
     - v / (2^n - 1) as binary32, rounded to nearest even
   * - 1
     - SNORM
     - max(v / (2^(n-1) - 1), -1.0) as binary32, rounded to nearest even, with
       *v* in two's complement; 0 gives +0.0
   * - 2
     - UINT
     - *v* zero-extended
   * - 3
     - SINT
     - *v* sign-extended
   * - 4
     - FLOAT
     - *n* = 32 is passed unchanged. *n* = 16 is binary16 and *n* = 8 is the
       upper byte of a binary16 (E5M2). The 11- and 10-bit components of
       RG11B10 are unsigned floats with a 5-bit exponent (bias 15) and 6 or 5
       mantissa bits. Each converts to binary32 exactly.
   * - 5 to 7
     - invalid
     -

Layouts 0 to 9 take every number type. RGB10A2 takes UNORM, SNORM, UINT and
SINT, and RG11B10 only FLOAT. Any other combination is an invalid format.

The small floats convert exactly. A normal number keeps its sign and mantissa
(shifted left to the top of the binary32 mantissa) and its exponent is
re-biased from 15 to 127. A subnormal is normalized. Zero keeps its sign. An
exponent field of all ones gives exponent 255 with the mantissa shifted in the
same way, so infinity stays infinity and a NaN keeps its payload.

The result of component *c* (0 to 3) of an element is its converted value when
the layout has that component. A missing x, y or z reads 0. A missing w reads
1 for UINT and SINT and 1.0 (``0x3F800000``) for UNORM, SNORM and FLOAT.

A wave whose format is invalid is handled as if its exec mask were zero. It
sends no L1 request, gets a single empty last beat and counts in
``BAD_FORMAT``.

L1 request
----------

``l1_req_data`` is ``{tag[7:0], sector[39:0]}`` and ``tag`` is
``{wrap[1:0], entry[5:0]}``. ``entry`` is the split-pair tracker entry that
holds the sector and ``wrap`` counts the passes of the tracker's allocation
pointer, modulo 4. A request is accepted at an edge where ``l1_req_valid`` and
``l1_req_ready`` are both high. Once ``l1_req_valid`` is high it stays high
with ``l1_req_data`` unchanged until the request is accepted. Requests leave in
entry order, one a cycle at most.

Coalescing
^^^^^^^^^^

The active lanes of a wave (exec bit set, valid format) are taken in ascending
lane order. Each lane's low sector is compared with the last sector requested
for the same wave. A different sector gets the next tracker entry. When the
element straddles, its high sector always gets the entry after that. So the
high entry of a straddled element is always its low entry plus one (mod 64),
and two lanes in one sector share one request only when no other sector was
allocated between them. Lanes are never reordered to save requests.

An entry's request is sent once its lane list is final, that is, when the wave
allocates its next entry or its last lane (lane 31, active or not) has been
taken. An entry is in use from its allocation until it retires. At most 63
entries are in use, because an entry is not allocated again while the entry
after it is in use. This keeps an entry and the park slot that it indexes
within one wave, since a lane can hold a parked half at an entry whose own
sector has returned while the next one has not.

Address issue takes 32 / LANES_PER_CYCLE cycles a wave when each cycle's lanes
need at most one new entry. A cycle whose lanes need more new entries takes one
cycle for each. ``l1_req_ready`` low or a full tracker stalls address issue.

Sector return
-------------

A return is sampled at every edge where ``ret_valid`` is high. There is no
ready signal. The sender may drive a return only while it holds a credit.

Credits
^^^^^^^

The block grants eight initial credits and then one credit for every return
that it samples outside reset, whether the return is used or dropped. It gives
credits one a cycle on ``ret_credit``, in order, as soon as it owes one, except
that the initial eight start at edge *r* + 16, where *r* is the first edge that
samples ``rst_n`` high after a reset (see Resets). The credit for a return
sampled at edge *t* is at edge *t* + 1, or later while earlier credits wait.
The sender counts credits from zero at its own reset and must be out of reset
by edge *r* + 16.

Tag lookup
^^^^^^^^^^

A return is used when its entry's request has been presented on
``l1_req_data``, the entry has not yet returned, and the return's wrap equals
the entry's current wrap. The earliest such return is sampled at the edge
after the request first appears on ``l1_req_data``, which may come before the
request is accepted. The request must then still be accepted once. The lookup marks the entry returned at once, so a
duplicate in the next cycle is dropped. Any other return (a duplicate, a stale wrap, a tag
that was never sent) is dropped. It changes nothing but the ``RETURNS`` and
``DROPPED`` counters and the credit count.

A used return is broadcast to the partitions with the lanes of its entry. Each
lane whose element is whole after this sector (its only sector, or the second
of its two halves to arrive) becomes ready for writeback. The two halves of a
straddled element can return in either order with the same result. Returns of
different entries can come in any order.

An entry is retired once it has returned and every older entry has retired.

Writeback
---------

A writeback beat (``wb_*_valid`` high) writes component ``wb_*_comp`` of the
wave with destination ``wb_*_dest`` for the lanes set in ``wb_*_mask``. There
is no ready signal, and the register file must accept a beat at every edge.

For each accepted wave with component count *c*:

- every active lane gets components 0 to *c* - 1 exactly once, and no beat
  carries an inactive lane;
- exactly one beat has ``wb_*_last`` high. It is the wave's final beat, it may
  carry data, and a wave with no active lane gets it with an empty mask. An
  empty last beat has component 0;
- the lanes of one beat are those that became ready together or were waiting
  when the beat's group started. Its components go out in consecutive beats, 0
  first, with no other beat between them.

Beats of different waves can interleave at group boundaries in any order, and
waves can finish out of order. The scheduler starts each new group on the
oldest wave that has ready lanes or is due its last beat, so an older wave
never waits behind a younger wave's later groups. ``wb_*_data`` of a lane whose
mask bit is low has no meaning.

A wave's slot is free for a new header after its last beat.

Latency
^^^^^^^

Let a return be sampled at edge *t* with no other return, group or wave in the
block. Component 0 of the lanes that it completes is at the writeback pins at
edge *t* + 6, and component *c* - 1 at edge *t* + 5 + *c*, which is at most
*t* + 9. The shader scheduler relies on every such component being at the
pins by edge *t* + 11 without contention.

Under contention a return waits for the groups ahead of it. In a sustained
stream of aligned 16-byte elements with four components, one wave every 16
cycles leaves no spare beat, and a wave's first lanes can wait for the
previous wave's final group. The last component of a return is then at the
pins by edge *t* + 15 when the L1 answers every request after the same round
trip. Where the groups fall against the wave boundary depends on the phase of
the stream, so the bound is reached only in some phases. The register between
the tag lookup and the partitions adds one edge to the latency in every phase.
When the round trip varies, a wave's first returns can wait for all of the
previous wave's remaining groups, and no bound is given.

Throughput
^^^^^^^^^^

The block accepts one return a cycle. With LANES_PER_CYCLE = 2, a stream of
waves with all 32 lanes active, 16-byte RGBA32 elements at a stride of 16 bytes
from a 32-byte aligned base and four components runs at one wave every 16
cycles in steady state, as long as the L1 round trip is at most 48 cycles. The
round trip is counted from the edge where a request is accepted to the edge
where its return is sampled. The 63 outstanding entries bind first, at about 55
cycles. The eight wave slots would hold to about 80.

APB registers
-------------

The APB interface follows the AMBA APB protocol with wait states. A transfer
starts with ``apb_psel`` high and ``apb_penable`` low, and ends in the first
access cycle with ``apb_pready`` high. Every transfer takes several ``pclk``
cycles because the registers live in the ``clk`` domain. ``apb_prdata`` is 0
except in the cycle where a read ends. Addresses are bytes, and an access
whose ``apb_paddr[1:0]`` is not 0 ends with an error.

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 60

   * - offset
     - name
     - access
     - content
   * - 0x000 + 4\ *i*
     - ``FMT[i]``
     - RW
     - bits 3:0 layout, 6:4 number type; other bits read 0 and are ignored
   * - 0x040
     - ``WAVES``
     - RO
     - headers accepted
   * - 0x044
     - ``REQUESTS``
     - RO
     - L1 requests accepted
   * - 0x048
     - ``RETURNS``
     - RO
     - returns sampled outside reset
   * - 0x04C
     - ``DROPPED``
     - RO
     - returns dropped
   * - 0x050
     - ``BAD_FORMAT``
     - RO
     - headers with an invalid format

The counters are 32 bits and wrap. A write to a counter or an access to any
other offset ends with ``apb_pslverr`` high and has no effect. While the core
is in reset every access ends with ``apb_pslverr`` high and has no effect, so
a read that ends without an error always returns the register's value and a
write that ends with an error changed nothing. A read that ends with an error
returns 0. A counter read returns the number of events up to a ``clk`` edge
within the transfer. A ``FMT`` write takes effect for every header accepted after
the write's transfer ends. A header accepted while the transfer is in progress
can see either value.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB side. Each is
synchronized in its own domain by two flip-flops and then used synchronously.
The table gives what each reset clears.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - state
     - ``rst_n`` alone
     - ``presetn`` alone
     - minimum length
   * - tracker, wave slots, address issue, partitions, credits, writeback
     - cleared
     - kept
     - ``rst_n``: 8 ``clk`` cycles
   * - format table
     - kept
     - cleared to 0
     - ``presetn``: 4 ``pclk`` cycles
   * - counters
     - cleared
     - cleared
     -
   * - APB side and the core's side of the APB handshake
     - kept, and answers with errors
     - cleared
     -

Clock gates are forced open while the reset of the registers behind them is
asserted, so that a synchronous reset reaches them. The format table's gates
follow the APB reset synchronized into ``clk`` and never the core reset, so a
core reset cannot load the table. Data storage (element buffers, the park
buffer and the data path registers) is not reset. Its content before it is
written has no meaning and never reaches a writeback lane whose mask bit is
set.

Core reset
^^^^^^^^^^

From the third edge after ``rst_n`` falls until the block leaves reset,
``cmd_ready``, ``l1_req_valid``, ``ret_credit``, ``wb_n_valid`` and
``wb_s_valid`` are low and every return is dropped without a credit. Let *r* be
the first edge that samples ``rst_n`` high. ``cmd_ready`` rises at edge
*r* + 2 unless the APB reset holds it low, so the first beat can be accepted at
edge *r* + 3, and the initial credits start at edge *r* + 16. An APB transfer
that starts after ``rst_n`` rises is performed. One in progress when it rises
may end either way.

A core reset drops every wave in flight without its last beat. The command
sender, the L1 and the register file must therefore be reset with the block,
which is a condition of use: the sender starts again at a header, the L1
forgets its requests and returns, and the register file forgets the waves in
flight. The format table keeps its content.

APB reset
^^^^^^^^^

``presetn`` clears the APB side of the handshake and, through a second
synchronizer into ``clk``, the format table, the counters and the core side of
the handshake. ``cmd_ready`` is low while that synchronized reset is asserted.
An APB transfer in progress when ``presetn`` falls is abandoned. Its request
is either performed whole or not at all, and the core side is idle when the
reset ends. The minimum length of 4 ``pclk`` cycles covers the APB side's
synchronizer, the clearing of the request and its passage through the core's
request synchronizer before the core side leaves reset. From the third
``pclk`` edge after ``presetn`` falls until it rises, ``apb_pready`` is low. A
transfer may start at the first ``pclk`` edge after ``presetn`` rises.

Both resets
^^^^^^^^^^^

Either reset can be applied alone or together with the other, at any time and
from any state. After both, the block is in the same state as after power-up
with both resets applied.

Partition ports
---------------

Each of the eight partitions ``u_part0`` to ``u_part7`` serves four lanes.
``u_partP`` serves lanes 4\ *P* to 4\ *P* + 3, its lane *i* is lane 4\ *P* +
*i*. Every partition input is registered at the partition's pins and every
output comes from a register. The top drives ``bc_mask``, ``ds_valid``,
``ws_mask`` and ``rst_n`` for each partition separately, and every other input
is shared.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, and the core reset registered by the top (active low,
       synchronous)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``wv_valid``
     - in
     - 1
     - write the format of wave slot ``wv_slot``
   * - ``wv_slot``
     - in
     - 3
     - wave slot
   * - ``wv_fmt``
     - in
     - 7
     - ``{type[2:0], layout[3:0]}``
   * - ``ds_valid``
     - in
     - 4
     - bit *i* writes lane *i*'s descriptor for slot ``ds_slot``
   * - ``ds_slot``
     - in
     - 3
     - wave slot
   * - ``ds_offset``
     - in
     - 20
     - lane *i*'s byte offset in its low sector, bits ``5i+4:5i``
   * - ``ds_straddle``
     - in
     - 4
     - lane *i*'s element straddles
   * - ``ds_entry``
     - in
     - 24
     - lane *i*'s low-sector tracker entry, bits ``6i+5:6i``
   * - ``bc_valid``
     - in
     - 1
     - a sector is broadcast
   * - ``bc_entry``
     - in
     - 6
     - its tracker entry
   * - ``bc_slot``
     - in
     - 3
     - its wave slot
   * - ``bc_data``
     - in
     - 256
     - sector data
   * - ``bc_mask``
     - in
     - 4
     - bit *i*: the sector holds data of lane *i*
   * - ``ws_valid``
     - in
     - 1
     - a writeback beat is selected
   * - ``ws_slot``
     - in
     - 3
     - its wave slot
   * - ``ws_comp``
     - in
     - 2
     - its component
   * - ``ws_mask``
     - in
     - 4
     - its lanes in this partition
   * - ``wb_data``
     - out
     - 128
     - lane *i*'s component in bits ``32i+31:32i``
   * - ``wb_mask``
     - out
     - 4
     - lanes written by this beat

The fields of ``ds_*`` are shared by all partitions and indexed by the lane
within a partition, so one descriptor beat can write up to four lanes of one
partition. The partition's ports do not depend on LANES_PER_CYCLE.

Partition timing
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - sampled at the pins at edge *e*
     - effect
   * - ``wv_*``
     - the slot's format, used by ``ws_*`` sampled at *e* + 1 or later
   * - ``ds_*``
     - the lane's descriptor, used by ``bc_*`` sampled at *e* + 1 or later
   * - ``bc_*``
     - the element that this sector completes can be read by ``ws_*``
       sampled at *e* + 2 or later
   * - ``ws_*``
     - ``wb_data`` and ``wb_mask`` at edge *e* + 2; ``wb_mask`` is 0 when
       ``ws_valid`` is low

Partition function
^^^^^^^^^^^^^^^^^^

A lane keeps, for each of the eight wave slots, a descriptor (offset *o*,
straddle, low entry *E*), a flag that one half of a straddled element has
arrived, and a 16-byte element buffer. A ``ds_*`` write sets the descriptor and
clears the flag.

On a broadcast with the lane's ``bc_mask`` bit set, the lane uses the
descriptor of ``bc_slot`` and rotates the sector right by *o* bytes, so output
byte *j* is sector byte (*j* + *o*) mod 32, and keeps bytes 0 to 15. An element
that does not straddle is written whole to the element buffer. For a
straddled element, the sector is the low half when ``bc_entry`` equals *E* and
the high half otherwise (it is then *E* + 1). The low half keeps output bytes
*j* < 32 - *o* and the high half bytes *j* >= 32 - *o*, with the others zero.
The first half to arrive is written to the lane's park buffer at index *E* and
sets the flag. The second is ORed with the parked half, the result is written
to the element buffer, and the flag is cleared. A second half that arrives in
the cycle after the first is taken from the write in progress, because the
park buffer's write reaches the macro one cycle after the read of the same
entry could.

On a writeback beat the lane converts component ``ws_comp`` of its element in
slot ``ws_slot`` with that slot's format. Bytes of the element buffer beyond
the element's size are not read.

Conditions of use
-----------------

- The command sender, the L1 and the register file are reset with ``rst_n``.
- The L1 returns every accepted request exactly once, with its tag, and only
  against a credit. Duplicate or stale returns are dropped and cost a credit,
  but a tag must not return after its entry has been allocated twice more.
- The sender is out of reset by edge *r* + 16.
- Integration delivers ``clk`` to the block's pin late enough that the mean
  clock arrival at the block's port registers equals the arrival at the L1's
  and the register file's registers. Those partners are balanced to 600 ps
  from the common clock root. The block's port budgets count from that mean
  arrival, so the pin offset is 600 ps less the block's own insertion delay,
  which each run record reports.
