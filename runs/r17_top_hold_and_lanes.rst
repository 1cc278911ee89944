r17: where the routed top's hold misses lie, and the tree's trial on the field-gate RTL
======================================================================================

Three things were read in this run: the routed top of r16 (its router's
database and its extracted wires, before any eco), the top rebuilt to its
clock tree on the RTL of ``b1dab60`` (the field gates' change after r16), and
the partition's own clock report on its extracted wires. What they showed led
to the RTL changes of ``2d5a773``, which r18 takes through the flow.

Hold on r16's extracted wires
-----------------------------

An STA session on r16's router database with its extracted wires (fast
corner) puts 259 endpoints under 0 ps of hold. 246 of them start at an input
port (``ret_data`` into ``u_trk.bc_data``), 6 more at ``cmd_*``, 2 at
``apb_*``; 5 are between the top's own registers. The partition boundary
meets hold (+37.1 ps at the worst ``ws_mask`` pin).

The worst path, ``ret_data[247]`` into ``u_trk.bc_data[247]`` (-51.7 ps), has
its budget counted from the register nearest the mean clock arrival at both
corners (a gated register of the command queue, 263.4 ps at the fast corner),
and is captured 101 ps later, behind ``clkbuf_leaf_25_clk_regs``. That leaf's
stage, from the tree builder's level-2 buffer over a 221 um net of 26 leaves
(59 fF, extracted), took 104.5 ps at the fast corner on the clock tree stage's
estimated wires and 144.6 ps on the extracted ones, while the top's leaf
buffers came 50.9 ps earlier at the slow corner and 28.4 ps earlier at the
fast corner on average. Wire delay does not scale with the corner, so the
branches whose delay is mostly wire are late at the fast corner against a
tree that is balanced at the slow one; the port paths, whose budget is fixed
to one register, carry all of that spread.

After the tree, hold on the estimated wires was +4.8 ps, so the port paths
lost 56.5 ps between the estimated and the extracted wires. A flow-only
margin on the clk input ports' minimum delays for the global route stage's
hold repair was written from this (set back before the stage writes its
constraints, which was checked in a session on r16's clock tree database:
the worst ``ret_data[247]`` path went from +11.07 ps to -48.93 ps with a
60 ps margin and back to +11.07 ps after it; setting it back with
``-add_delay`` left the lower value in place, since OpenSTA keeps the lower
of two minimum delays). r18 tried it and took it out again: the global route
stage's incremental route could not fit the hold buffers (runs/r18).

The same database has 79 pins over the 320 ps slew limit (up to 453.9 ps),
mostly at the inputs of placement buffers on long nets, 13 of them at the
inputs of clock buffers (up to 353.0 ps), which the repair on the global
route's wires had passed (the r16 eco's log). A 20 % slew margin for the global route stage's
repair was tried in r18 and went with that stage's repair (runs/r18). The
clock leaf inputs are not reached by that repair in any case.

The tree on the field-gate RTL
------------------------------

.. list-table:: After the top's clock tree and its repair (slow, estimated wires)
   :header-rows: 1

   * - build
     - WNS ps
     - TNS ns
     - failing endpoints
     - worst
   * - r16
     - -131.0
     - -24.3
     - 734
     - field gates' enables (``arm[s]``)
   * - r17 (``b1dab60``)
     - -83.7
     - -19.6
     - 1,421
     - lane registers' clear (``arm[s]``)

Of the failing endpoints in r17, 478 are the tracker's lane registers
(``due_one``, ``due_two``, ``ready``; -72 to -84 ps), all from
``u_cmd.header_valid`` through the lowest-free-slot encoder into the
synchronous clear on arming, whose 96 registers a slot make a large fan-out.
The others: the header and index gates' enables from ``cmd_valid`` (-69.1 ps
and -24.4 ps; ``cmd_valid`` is an input with 520 ps of its period used
outside), ``l1_req_ready`` into the coalescer's head gate (-64.5 ps), the
broadcast's mask and data into the partitions (-47.6 ps), the tracker's port
selects from ``ret_tag`` (-37.9 ps), and ``scan_out`` in the func mode
(-74.8 ps).

Three RTL changes followed (``2d5a773``): the lane registers clear whenever
their gate opens on a free slot (``slot_busy`` is a register; a free slot has
no lane due or ready and gets no beat or broadcast, so its registers are
already zero), and the command unit's header and index gates open on
``cmd_ready`` with the phase, without ``cmd_valid`` (a ready header beat
implies that the held header was decoded; a ready index beat implies fewer
than three held beats, so the written entry holds no unread beat). The
coalescer's head gate was left: its register drives ``l1_req_*``, which must
hold while ``l1_req_valid`` waits for ``l1_req_ready``. The top's bench,
coverage and mutants (``signoff run signoff/tbl_top.toml --only
lock,design,bench,coverage,mutants``) and the four-state reset run passed
with the changes, with the same single surviving mutant as before.

Global route on r17's tree stopped with 7 overflows (GRT-0116) that 30
iterations did not clear, in three gcells, each holding a partition
``scan_in`` pin on M5 0.8 um from a partition corner (``u_part6/scan_in[0]``,
``u_part7/scan_in[0]`` and ``[1]``). The partition's blockages leave such a
gcell no capacity at all; the detailed router reaches the pins on their own
tracks. The global route now goes on with such overflow
(``-allow_congestion``).

The partition's clock report on extracted wires
-----------------------------------------------

The own clock report read from a database estimates the wires from
placement. Run on the partition's final netlist with the extracted
parasitics that its sign-off run left (``LEVEL=tbl_part FLAT=1``), it gives:

.. list-table:: Partition insertion from its clk pin (ps), r15's final partition
   :header-rows: 1

   * - source
     - corner
     - flops min / mean / max
     - macro clock pins min / mean / max
     - skew
   * - estimated wires (r15 record)
     - slow
     - 274.9 / 305.8 / 339.9
     - 323 / - / 350
     - 75.1
   * - extracted wires
     - slow
     - 264.5 / 293.8 / 326.3
     - 310.5 / 322.7 / 334.6
     - 70.1
   * - extracted wires
     - fast
     - 156.9 / 179.0 / 214.7
     - 192.3 / 205.2 / 217.6
     - 60.7

The own check of the partition now reads the extracted wires. The sign-off's
clock mean (270.5 ps) is still 23 ps under the report's flop mean on the same
wires; how the sign-off measures it (from which input transition at the clk
pin) was not read. With the r16 top's 260.5 ps at the partition clk pins
(estimated), the latest macro clock pin lands at about 595 ps; the routed
top's own figure comes from its flat report.

A detailed route over a routed block
------------------------------------

On r15's routed partition, 17 signal nets had their wires taken up and the
guides of every other signal net were cleared before ``detailed_route``:
the router still worked over the whole block (583 violations after its first
pass, 560 after the second, and its third had not ended after 40 minutes at
4 threads, when it was stopped; the clock nets kept their guides). The top's eco
therefore makes threshold swaps only (``ECO_SWAPS_ONLY``) and adds or
resizes no cell, and what the swaps leave goes to the sign-off.

Not done in this run: no route of r17's tree.
