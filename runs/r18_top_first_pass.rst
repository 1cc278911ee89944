r18: the top's first pass to GDS and its whole sign-off run
===========================================================

The top was rebuilt from synthesis in the main build on the RTL of
``2d5a773`` (the lane clears and the command unit's gates of r17) and the
views of the signed-off partition of r15, and taken through global route,
detailed route, an eco of threshold swaps, fill and GDS (flow of ``ab6a712``).

The clock tree
--------------

.. list-table:: After the top's clock tree and its repair (estimated wires)
   :header-rows: 1

   * - build
     - WNS ps (slow)
     - TNS ns
     - failing endpoints
     - hold ps (fast)
     - registers slow min / mean / max
     - registers fast min / mean / max
     - partition clk pins slow / fast
   * - r16
     - -131.0
     - -24.3
     - 734
     - +4.8
     - 511.2 / 532.7 / 572.1
     - 302 / - / 363
     - 260.5 / 171.5
   * - r17 (``b1dab60``)
     - -83.7
     - -19.6
     - 1,421
     - +0.2
     - 513.5 / 533.1 / 570.0
     - 309.2 / 327.6 / 373.1
     - 260.3 / 171.3
   * - r18 (``2d5a773``)
     - -62.2
     - -1.7
     - 129
     - -11.2
     - 504.8 / 530.1 / 563.4
     - 308.8 / 325.5 / 369.0
     - 260.6 / 171.6

With the lane clears and the gate enables changed, the lane registers left
the failing list. What fails after the tree (an STA session on the clock
tree database, estimated wires) is the broadcast into the partitions
(``u_trk.port_select_north`` and ``_south`` into ``u_partN/bc_mask``, -44 to
-62 ps; ``bc_slot`` and ``bc_valid``, to -36 ps), the tracker's group count
(-56.7 ps), ``l1_req_ready`` into the coalescer's head gate (-41.9 ps),
``scan_out`` in the func mode (-21.0 ps), ``cmd_valid`` into the header's
valid bit (-16.1 ps) and 93 lane count registers from the coalescer's beat
(-15 ps). Hold misses after the tree are port paths into the tracker's
broadcast registers (45 endpoints, -12.1 ps) and the command unit's entries
(-4.0 ps), and one scan link (-11.2 ps), 79 endpoints in all.

Global route
------------

The global route stage's repair on its own wires failed three times, each
time in the incremental route that fits the repair's cells (GRT-0116): with a
flow-only 60 ps hold margin on the clk input ports, its hold repair found
1,040 endpoints (the worst -112 ps with the margin, so -52 ps on the global
route's wires against -12 ps on the tree's estimated ones); with a 20 ps
margin, 897 endpoints (there the incremental route was allowed to end with
overflow, and the parasitics estimate that followed found no route,
EST-0005); with hold left out, setup moves alone left 2 overflows in two
gcells beside the tracker's entry gates. The margin, the slew margin of that
repair and the repair itself were taken out (``SKIP_INCREMENTAL_REPAIR``),
so the route stage takes the clock tree stage's repair as it stands. The
global route then ends with no overflow (M2 36.6 %, M3 18.0 %, M4 30.1 %,
M5 13.5 %, M6 14.4 %, M7 0.2 %), 748,094 um of wire, and hold at -49.2 ps on
its wires.

Detailed route
--------------

The detailed route converged in 92 minutes at 10 threads: 9,773 violations
after the first pass, then 1,579, 919, 10 and 0 (r16: 12,271, 1,569, 841, 27,
0 in 78 minutes). The partition ``scan_in`` pins at the partitions' corners,
where r17's global route had stopped, were reached.

Eco
---

On the router's database with its extracted wires, setup was -283.6 ps and
hold -66.2 ps (fast corner). Without the global route stage's repair, long
nets were left as placement and the tree's repair had sized them: 470 pins
over the 320 ps slew limit. The eco made threshold swaps only
(``ECO_SWAPS_ONLY``; a detailed route in the eco would work over the whole
block, runs/r17): 1,495 cells to low threshold for setup (686 failing
endpoints to 187) and 125 to regular threshold for hold. It left setup at
-176.7 ps (TNS -7.5 ns), hold at -66.3 ps and the 470 slew violators, added
and resized no cell, and re-routed no net.

Final
-----

The grid's connectivity check in the final report failed on 16 one-site
fillers that the fill had put into the one-site rows beside the partitions'
corners (x 5.724 um), where no rail runs (PSM-0069). The final stage now
removes fillers that the grid does not reach before it writes its database,
and stops on any other unconnected cell; after it, all shapes of VDD and VSS
are connected.

The whole sign-off run
----------------------

``signoff run signoff/tbl_top.toml -j 10 --record`` on the final database
(flow ``1898113``) ran every check in 36 minutes and gave **SIGNOFF FAIL
tbl_top**: 20 checks passed (lock, size, placement, design, grid, equiv,
macros, parasitics, corners, bench, coverage, power, gatesim, exceptions,
constrained, sdc, routing, lvs, mutants, goals) and 9 failed:

.. list-table:: Failed checks of the whole run
   :header-rows: 1

   * - check
     - what failed
   * - slack
     - func setup -176.7 ps at the slow corner (``u_trk.bc_data[237]`` into
       ``u_part0/bc_data[237]``, 212 endpoints, -7.7 ns in all);
       ``l1_req_data[36]`` output -61.9 ps; hold -50.0 ps at the fast corner
       (``ret_data[145]`` into ``u_trk.bc_data[145]``, 142 endpoints);
       in the shift mode ``scan_in[35]`` and ``scan_out[35]`` missed setup by
       4.6 and 4.2 ns, timed against clk
   * - electrical
     - 470 pins over the 320 ps slew limit (slow; worst 729.8 ps at
       ``place9799/A``); ``scan_in[35]`` and ``scan_out[35]`` meet logic with
       no buffer
   * - clocks
     - clock slew 86.3 ps at the typical corner against 60 ps (141 pins, the
       tracker's entry registers); port registers up to 66.9 ps off the mean
       arrival against 47.2 ps (163 of 1,143)
   * - ir
     - static drop 8.2 % VDD, 7.9 % VSS against 2 %, worst inside
       ``u_part4`` and ``u_part5`` (estimate)
   * - drc
     - 821 markers of M4.W.3 in the top's own layout (314 of 1,568 windows
       drawn)
   * - rtl
     - 9 outputs, 1,104 registers and 24 partition inputs differ from the RTL;
       160 RTL registers and 98 netlist registers have no partner
   * - structure
     - 25 unread inputs (``apb_pwdata[31:7]``) not listed
   * - crossings
     - 1,888 crossings between clk and pclk with no entry (the APB bridge)
       and ``scan_out[35]`` (a pclk register) timed on clk
   * - levels
     - the partition's PASS (r15) predates the RTL changes of ``2d5a773``

Three of them were mended in ``4501c5a`` without touching the layout: the
specification's unread APB write data bits 31:7 are listed, the APB bridge's
crossings are listed (its request and acknowledge synchronisers and the
held request and response words), and chain 35, which holds the APB
registers, is timed on pclk at its ports. ``signoff run --only
crossings,slack,sdc,constrained,structure`` on the same layout then passes
structure, crossings, sdc and constrained, and slack keeps only the func
setup and hold misses above and a 21.6 ps hold miss of ``scan_in[35]`` at
the slow corner. The figures that ``--record`` wrote to runs/signoff.csv
come from the whole run, before these changes (its ``setup_slack_ns`` of
-4.62 is the shift-mode scan port). Every other failure has a row in
signoff/pending.

Run figures: 27,897 synthesized cells, 5,475 um2 of the top's own cell
area, 657,567 um of wire, 570.7 mW (the eight partitions at 69.54 mW each,
estimate), die 152,904 um2.

RTL freeze
----------

The RTL is frozen at ``2d5a773``. The runs of r16 to r18 called for the
tracker's and the command unit's enable and clear changes that it holds;
what fails at the top now lies mostly in the flow (global route repair, the tree's
balance at the fast corner, slew, the grid) and in the broadcast's wires
into the partitions, not in logic depth that RTL would shorten. A later RTL
change needs a reason from a report, a review or a failing test; the
sign-off's RTL-to-netlist comparison (above) may be one.

.. image:: pictures/tbl_top_final_r18.png
   :width: 700

Flat timing
-----------

``scripts/flat_timing.tcl`` on both levels' final netlists with the
extracted parasitics of the top and of every partition copy (one session a
mode and corner, the constraints of ``4501c5a``):

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - setup endpoints
     - hold WNS
     - hold endpoints
   * - func, slow
     - -286.2
     - 713
     - -21.8
     - 5
   * - func, fast
     - +57.9
     - 0
     - -66.7
     - 219
   * - shift, slow
     - +809.6
     - 0
     - +22.6
     - 0
   * - shift, fast
     - +877.9
     - 0
     - -65.1
     - 178

The worst setup path is the broadcast data from ``u_trk.bc_data[237]`` into
``u_part0/bc_data_q[237]``, 110 ps worse than the sign-off's -176.7 ps at
the same partition pin through the partition's timing view; the difference
was not read. Each run also failed the script's own parasitics check on
3,774 drivers: 3,749 clock-tree dummy loads (``clkload*``), whose outputs
drive nothing, and the 25 unread ``apb_pwdata`` ports. The check counts
drivers without any load and so fails a correct database; it is listed to be
mended. The partition's port budgets were not rebudgeted again from these
figures (the one rebudget was r12).

Own checks on the final top
---------------------------

Run directly on the r18 databases: the floorplan and channel check passes
(``scripts/check_floorplan.tcl``). The flat clock report across both levels
(``LEVEL=tbl_top FLAT=1 scripts/clock_report.tcl``, one thread) had not
finished after 23 minutes when the work stopped, so insertion and skew
across the hierarchy on routed wires are not measured; the hold-buffer share
and the scan flush of the final top were not run.
