export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export VIEWS_DIR = $(PROJECT_DIR)/build/views

# design
# the partition is read as its views, so its own sources stay out of the top's synthesis
export PLATFORM = asap7
export DESIGN_NAME = tbl_top
PARTITION_SOURCES = rtl/tbl_part.sv rtl/tbl_lane.sv rtl/tbl_unpack.sv rtl/tbl_park_ram.sv
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(filter-out $(PARTITION_SOURCES),$(shell $(PYTHON_EXE) -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_DIR)/designs/tbl_top.json)))
export SDC_FILE = $(CONSTRAINTS_DIR)/tbl_top.flow.sdc
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 943

export ASAP7_USE_VT = LVT RVT
export CORNERS = slow fast
# The flow reads the partition's budget views (scripts/budget_view.py, written by the Makefile from the
# views): every input of PARTITION_BUDGET_INPUTS must be reached within PARTITION_BUDGET ps of the
# partition's mean register clock arrival (plan, Partition port budgets). The real views allow far more
# (r24: 427.6 ps more at bc_data[152]), so repair left the spine slow: 794.8 ps of the broadcast budget's
# 450 in r23's flat timing. Sign-off and flat timing read the real views.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(VIEWS_DIR)/tbl_part_slow_budget.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(VIEWS_DIR)/tbl_part_fast_budget.lib
export PARTITION_BUDGET = 450
export PARTITION_BUDGET_INPUTS = bc_* ds_* wv_* ws_* rst_n
export BUDGET_VIEW_SCRIPT = $(PROJECT_DIR)/scripts/budget_view.py
# The partition's mean register insertion from its clock pin at slow and fast (midway between early and
# late, as the sign-off's mean takes it), as flat timing measures it behind the top's tree: r23's layout
# on r24's partition, u_part1 209.6 ps at the pin and 446.2 ps at its registers at the slow corner, 131.0
# and 279.4 ps at the fast one. The partition's own clock report gave 282 ps (r13), which put the top's
# registers 47 ps after the partitions' in r23 (flat mean 500.8 against 446.2 to 465.5 ps). The top's
# tree holds the top's registers to it (clock tree section) and the budget views count from it. Before
# the tree, with ideal clocks, OpenSTA takes the capture at a partition's inputs back by the view's
# minimum clock tree path (201.2 ps at the slow corner), which leaves a budgeted input 486 ps from the
# ideal edge, against the 462 ps that the budget gives after the tree (450 ps after the partitions' mean,
# which comes TOP_REGISTER_LEAD after the top's registers).
export PARTITION_INSERTION = 237 148
# the top's registers TOP_REGISTER_LEAD ps (slow corner) ahead of the partitions' mean at the tree, so
# that their late tail stays inside the insertion limit; in r23 the routed wires put the top's registers
# 12 ps later against the partition pins than the tree stage's estimate
export TOP_REGISTER_LEAD = 12
export ADDITIONAL_LEFS = $(VIEWS_DIR)/tbl_part.lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/tbl_part_slow.lib
# the park buffers inside the partition have no layout of their own
export GDS_ALLOW_EMPTY = fakeregfile.*
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# synthesis
# slang reads the top's functions with loops, and takes the partition from its Liberty view as a black box
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_memories.tcl

# floorplan
# partitions of 128.25 x 107.19 um in two rows of four, 10 um channels, 5 um margins and a 52.12 um spine
export DIE_AREA = 0 0 553.0 276.5
export CORE_AREA = 1.08 1.08 551.88 275.4
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
# the rows stop 5.5 um short of each partition's sides, so the 10 um channels between partitions have no
# rows and hold no cells; hard blockages there would also count against every placement fence
export MACRO_ROWS_HALO_X = 5.5
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_rows.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# placement
export PLACE_DENSITY = 0.45
# the ports get BUFx2: left to choose, the resizer took the HB3xp67 delay cell for 1,416 of the top's ports
# (in r22 132 ps at a writeback output pin of the top and 87 ps behind each broadcast input of a partition)
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
# global placement diverged at the default step bound once the ports had BUFx2 (GPL-0307 at 37 %
# more wire, r23), so the step is held lower
export MAX_PLACE_STEP_COEF = 1.03
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
# the detailed placement improver cannot assign fenced cells to row segments (DPL-0400)
export ENABLE_DPO = 0
export SCAN_CHAINS = 4
export SCAN_FIRST_CHAIN = 32
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_place_post.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export PLACE_SETUP_MARGIN = 20
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_finish.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_post.tcl
# the partition's mean insertion and the top's lead on it are set in the design section, since the
# budget views use them from placement on
# smaller buffers and clusters for the top's registers, whose tree the post-tree script re-roots and balances
# No net gets the builder's double-spaced rule: the tracker's 64 entry gates lie in 18 x 5 um, and the
# double-spaced nets into and out of their trees' roots left 2,812 of overflow there after 15 congestion
# iterations of the first global route, with the roots in the fence, and 5,679 after 45 with them in the
# strip below (r29); the router took the rule off such nets one at a time.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_max_diameter 25 -delay_buffer_derate 0.5 -apply_ndr none
# wide leaves split in the post-tree script, by their registers' span and their slew on placement wires
export TOP_LEAF_SPAN = 40
export TOP_LEAF_SLEW = 55
# feed nets with more loads than this, or more slew at a load (ps, slow corner, placement wires), get a
# level of buffers over runs of their loads at most TOP_FEED_RUN um long (r20: 46 leaf buffers on one BUFx8)
export TOP_FEED_FANOUT = 16
export TOP_FEED_SLEW = 60
export TOP_FEED_RUN = 40
# free registers more than TOP_STRAGGLER ps after the leaf target (slow corner, placement wires) move to
# the nearest free leaf near the target, within TOP_STRAGGLER_REACH um of its driver (r27: four at
# 601 to 655 ps on a copy fed from 190 um away)
export TOP_STRAGGLER = 25
export TOP_STRAGGLER_REACH = 40
# hold is repaired on the global route's wires only: on placement wires the tree's repair put hold
# buffers of up to 155 ps on the tracker's setup paths (ws_mask at -98.9 ps in the r19 tree trial)
export HOLD_SLACK_MARGIN = -1000
export SETUP_SLACK_MARGIN = 0
# the tree still leaves the top's registers spread over 170 ps, which puts some 4,000 endpoints behind;
# repair takes the worst paths and the worst 5 % by total slack, so that a stage ends in bounded time
export TNS_END_PERCENT = 5

# routing
export TNS_END_PERCENT = 5
# the global route stage runs this script in place of ORFS's (Makefile): a first route, repair on its
# wires, and hold repair once more after the repair's cells are routed
export TOP_GLOBAL_ROUTE = $(FLOW_SCRIPTS)/top_global_route.tcl
export TOP_RESISTANCE_AWARE = 1
# the estimate's M6 and M7 values scaled to r27's routed extraction (flow/scripts/top_layer_rc.tcl):
# layer, resistance factor, capacitance factor
export TOP_GRT_LAYER_RC = M6 1.22 1.23 M7 1.19 1.20
# a partition output whose nearest load is farther than this (um) gets a buffer at its pin (r27: 22
# scan_out pins 33 to 206 um from the placement's buffers)
export TOP_GRT_PIN_BUFFER_REACH = 20
export TOP_GRT_PIN_BUFFER_CELL = BUFx12f_ASAP7_75t_L
# r20's routed extraction left 25 data pins over the 320 ps limit (wb_n_comp[1] 427 ps, the
# l1_req_ready wire 356 ps) after this stage's repair with a 10 % margin on its own wires
export TOP_GRT_SLEW_MARGIN = 25
# hold at 15 ps on this stage's wires: at 6 ps, r23's cmd_data inputs into u_cmd passed here (-0.2 ps
# before the last pass) and missed by 8.2 ps on the routed wires, and the top's eco adds no cells
export TOP_GRT_HOLD_MARGIN = 15
export TOP_GRT_SETUP_ITERATIONS = 400
# hold at the partition input pins, before the stage's hold repair, on delay cells of each pin's own
# (flow/scripts/top_pin_hold.tcl): the margin (ps), the cell, and its delay at the fast and at the slow
# corner (ps, at about 1 fF) with the setup slack that a pin keeps (ps). Without it, r26's hold repair
# put a 170 ps HB4xp67 on the trunk of u_coal.ds_slot[0] into all eight partitions, for the hold of the
# nearest ones. The margin is the stage's hold margin and 15 ps more, since the partition's fast view
# passes hold at its inputs by about 14 ps more than flat timing of both levels finds (r26:
# u_part7/bc_data[249] +0.9 ps in the top's sign-off, -13.2 ps flat with the wires joined at the pins).
# At 30 ps, r27's flat timing still missed hold by 3.8 ps at the fast corner on 8 pins that had more than
# 30 ps here and got no cell (u_trk.bc_data[150] into u_part3): the routed wires took the rest.
export TOP_GRT_PIN_HOLD_MARGIN = 45
export TOP_GRT_PIN_HOLD_CELL = HB1xp67_ASAP7_75t_R
export TOP_GRT_PIN_HOLD_DELAYS = 13 34 20
export TOP_GRT_HOLD_ITERATIONS = 700
# in r17 the router stopped at 7 overflows in three gcells, each holding a partition scan_in pin on M5
# 0.8 um from a partition corner, where the partition's blockages leave the gcell no capacity at all;
# the detailed router reaches such a pin on its own track, so the global route goes on with them
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# the incremental routes after repair may end with overflow in at most this many gcells, which the
# detailed route takes (flow/scripts/top_global_route.tcl); more stops the stage
export TOP_GRT_OVERFLOW_GCELLS = 10
# nets that the stage's repair leaves alone, for a fault of the router (flow/scripts/top_global_route.tcl)
export TOP_GRT_HELD_NETS = _03362_
export POST_FILLCELL_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl

# eco
# slew, capacitance, setup and hold repaired on the routed block against its extracted wires
export ECO_SCRIPTS = $(FLOW_SCRIPTS)/eco_extract.tcl $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/top_eco_lift.tcl \
  $(FLOW_SCRIPTS)/eco_vt.tcl
export ECO_SLEW_MARGIN = 10
# the top's setup misses come from gate enables and the tracker's deep logic, which no eco closes; threshold
# swaps, which keep every wire, take what they can to 0 ps, and no other setup move is made (a margin of
# -1 ns leaves repair_timing -setup no endpoint to work on)
export ECO_SETUP_BY_VT = 1
export ECO_SETUP_MARGIN = 0
export ECO_SETUP_REST_MARGIN = -1000
export ECO_HOLD_MARGIN = 8
export ECO_HOLD_SETUP_MARGIN = 0
# eco.tcl adds no cell and resizes none here; the cells of the clock-gate lift and of the slew repair
# come in the step after it, which routes every signal net again (flow/scripts/top_eco_lift.tcl)
export ECO_SWAPS_ONLY = 1
# l1_req_ready reaches u_coal.u_icg_head's enable from the east edge, over 300 um of wire on M6 and M7
# with every cell SLVT (r31: -16.2 ps at the slow corner). The gate's clock came 249 ps before the port
# reference, with two of the tree's delay buffers on each of its four branches. The lift moves that delay
# in front of the gate: on r31's database, with the wires of its own extraction, three BUFx2 gave the enable
# +35.0 ps and the l1_req_data outputs below the gate +20.4 ps (+31.8 before), where two BUFx8 gave +26.4
# and +32.8 but left those registers 49 ps before the mean (flow/scripts/top_eco_lift.tcl)
export ECO_GATE_LIFT = u_coal.u_icg_head.u_cell
export ECO_GATE_LIFT_CELLS = BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L
# a load within ECO_SPLIT_MARGIN (%) of its slew limit at the far end of a two-pin net of this reach (um)
# or longer gets a buffer midway (r32: two 130 um nets at 339 ps and one of 84 um at 322 ps in the
# sign-off, which the eco's repair_design, judging its fixes without wires, left)
export ECO_SPLIT_REACH = 60
# the margin is wide, since the route after the split moves every wire: r33's trials found the 130 um
# repeater nets of the broadcast between 257 and 347 ps before the route and up to 80 ps higher after it
export ECO_SPLIT_MARGIN = 40
export ECO_SPLIT_CELL = BUFx6f_ASAP7_75t_L
# as in the partition: hold first by threshold swaps, which keep every wire, buffers only where hold is
# still negative, slew and capacitance only where a limit is broken
export ECO_HOLD_BY_VT = 1
export ECO_HOLD_BUFFER_MARGIN = 0
export ECO_DRV_ONLY_VIOLATORS = 1
# The eco ends with threshold swaps with SLVT among the flavours (flow/scripts/eco_vt.tcl), which keep
# every wire: capture registers under the hold margin to regular threshold, then every cell on the paths
# under this setup margin (ps) one threshold faster, then the drivers of pins within ECO_SLEW_MARGIN of the
# slew limit. The SLVT layout and libraries are read only where the Makefile sets TOP_LATE_VT, in that
# step and the final stage, so that no earlier stage chooses an SLVT cell. SLVT may be up to 35 % of the
# cells (Brachiopod-TBL requirements, item 11).
export ECO_FAST_VT_SETUP_MARGIN = 10
# and on paths to the output ports, which flat timing finds 12.3 ps later than the top's sign-off (r32)
export ECO_FAST_VT_OUTPUT_MARGIN = 25
# no cell on a path into a partition input under this hold slack (ps) goes faster, for the fast view's
# optimism at the partition inputs (routing section, TOP_GRT_PIN_HOLD_MARGIN)
export ECO_FAST_VT_PIN_HOLD = 45
# a clock gate whose enable misses setup goes one threshold faster (a smaller setup time and an earlier
# gated clock), kept only where every register below it keeps the setup and hold margins (r27: l1_req_ready
# into u_coal.u_icg_head at -3.1 ps, every data cell of the path SLVT already)
export ECO_VT_GATES = 1
# port registers later than this (ps) after the mean clock arrival step their clock buffers one threshold
# faster (flow/scripts/eco_vt.tcl), for the 5 % of the period that the specification allows (47.15 ps):
# in r31 the tracker's writeback registers came 54.3 ps after the mean at the slow corner, and on r31's
# database eight leaf buffers of theirs and of u_trk.port_tag at SLVT gave 39.4 ps at the latest. The
# target keeps 5 ps of the limit for the difference between this flow's extraction and the sign-off's.
export ECO_PORT_SKEW_CLOCK = clk
export ECO_PORT_SKEW_TARGET = 42
# the resets and the scan inputs, which are no data ports in the function mode
export ECO_PORT_SKEW_SKIP = rst_n presetn scan_en scan_in*
export TOP_LATE_VT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export TOP_LATE_VT_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
ifneq ($(TOP_LATE_VT),)
export ADDITIONAL_LEFS += $(TOP_LATE_VT_LEF)
export SLOW_LIB_FILES += $(foreach f,$(WC_NLDM_LIB_FILES),$(if $(findstring _LVT_,$(f)),$(subst _LVT_,_SLVT_,$(f))))
export FAST_LIB_FILES += $(foreach f,$(BC_NLDM_LIB_FILES),$(if $(findstring _LVT_,$(f)),$(subst _LVT_,_SLVT_,$(f))))
endif

# final
# the partition's layout is merged into the top's, so the final GDS is the assembled block
# and the SLVT cells of the eco's last step (TOP_LATE_VT, set for this stage by the Makefile)
export ADDITIONAL_GDS = $(VIEWS_DIR)/tbl_part.gds $(TOP_LATE_VT_GDS)
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_rc.tcl
