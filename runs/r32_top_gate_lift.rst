r32: the top's clock-gate lift and port-register eco, on r31's routed top
=========================================================================

Not a release run. The flow of commit ``c3e4ef4`` ran the top's ``eco``
and ``final`` stages again on r31's routed top (its route stage, and the
partition, unchanged), then ``signoff run signoff/tbl_top.toml --record``
and ``make flat-timing``. The own checks and the flat clock report were not
run on r32.

Cause of r31's setup miss
-------------------------

Own sta probe of r31's final database with the sign-off's slow extraction
and ``constraints/tbl_top.func.sdc``: the port ``l1_req_ready`` sits at
(552.9, 136.3) um on the east edge; the clock gate ``u_coal.u_icg_head`` at
(251.9, 134.2) um. The stem runs 300 um, mostly on M6 and M7, through three
SLVT buffers into an OA21 (227 ps). The gate's clock arrives 249 ps before
the port budgets' reference register, and below it each of its four
branches carries two single-load delay buffers of the top's tree
(``clk_htree_643`` to ``_646`` and ``_1043`` to ``_1046``), 48 ps a branch.

Probe of the lift on the same database (new nets without wires):

.. list-table::
   :header-rows: 1

   * - chain in front of the gate, delay buffers below it removed
     - enable setup (ps)
     - ``l1_req_data[13]`` output setup (ps)
     - earliest port register off the mean (ps)
   * - none (r31)
     - -16.2
     - +31.8
     - -49.0
   * - 2 x BUFx8
     - +26.4
     - +32.8
     - -47.9
   * - 3 x BUFx2 (chosen)
     - +35.0
     - +20.4
     - -40.1

Eco of r32
----------

- ``top_eco_lift.tcl``: 8 buffers removed, 3 BUFx2 added; ``repair_design``
  found 9 slew violations and resized 2 cells and added 1 buffer; every
  signal net (39,016) routed again from the guides: 15,589 violations after
  the first pass, 0 at the end, 14 minutes on 14 threads.
- ``eco_vt.tcl``: port pass 0 found 16 of 1,205 port registers over 42 ps
  after the mean (521.3 ps), the latest 49.9 ps; 4 leaf clock buffers to
  SLVT; after pass 2 none over (-42.9 to +41.6 ps). 963 SLVT cells.

Sign-off of r32 (``--record``)
------------------------------

- slack: every item passes. Setup +9.0 ps slow (``cmd_data[3]`` into
  ``u_cmd.header_base[3]``), the gate's enable +16.7 ps slow, +118.1 ps
  typical; hold +18.7 ps slow, +12.8 ps typical, +5.1 ps fast
  (``u_coal.queue_data[21]`` into ``u_coal.l1_req_data[21]``).
- clocks: port skew passes at every corner.
- electrical: fails, 3 pins over 320 ps at the slow corner, ``wire17505/A``
  339.5 ps, ``wire17607/A`` 338.5 ps.
- parasitics: fails, 3 of 39,030 loaded nets without full parasitics, the
  lift's nets, which the eco named as their cells (``eco_lift_0`` to
  ``_2``). The slack figures above rest on them and are not final.
- gatesim: the netlist cannot be read (yosys: cannot add cell
  ``eco_lift_0_u_coal.u_icg_head.u_cell``, a signal of that name exists).
- The fix, distinct net names, is commit ``78407f9``; it was not run.

Flat timing of r32
------------------

func slow setup -0.4 ps at 1 endpoint (``u_coal.l1_req_data[9]`` to its
port), hold +3.7 ps; func fast +169.5 / +4.8 ps; shift slow +812.8 /
+15.8 ps; shift fast +877.5 / +6.8 ps. Every run also fails on the 3
drivers whose parasitics miss their loads. Broadcast 428.6 ps of 450,
writeback 489.2 ps of 500 outside the partition.

.. image:: pictures/tbl_top_r32_gds.png
   :width: 420

The assembled GDS of r32 (``make gds-picture``).
