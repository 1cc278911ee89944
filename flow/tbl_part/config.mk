export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

# design
export PLATFORM = asap7
export DESIGN_NAME = tbl_part
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_DIR)/designs/tbl_part.json))
export SDC_FILE = $(CONSTRAINTS_DIR)/tbl_part.flow.sdc
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 943

export ASAP7_USE_VT = LVT RVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# synthesis
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
export DIE_AREA = 0 0 128.25 107.19
export CORE_AREA = 1.08 1.08 127.17 106.11
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/part_macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/part_pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# placement
export PLACE_DENSITY = 0.62
# the ports get BUFx2: left to choose, the resizer took the HB3xp67 delay cell for 470 of the partition's ports
# (in r22 132 ps at a writeback output pin of the top and 87 ps behind each broadcast input of a partition)
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/part_pins.tcl
export SCAN_CHAINS = 4
export SCAN_FIRST_CHAIN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export PLACE_SETUP_MARGIN = 50
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export HOLD_SLACK_MARGIN = 6
export SETUP_SLACK_MARGIN = 0

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/part_grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export POST_FILLCELL_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
# eco
# slew, capacitance, setup and hold repaired on the routed block against its extracted wires
export ECO_SCRIPTS = $(FLOW_SCRIPTS)/eco_extract.tcl $(FLOW_SCRIPTS)/eco.tcl
export ECO_SLEW_MARGIN = 10
# r09 lost 15.5 ps of setup between the repair, which sees the changed nets without wires, and the
# extraction after their re-route; the margin covers that
# threshold swaps first, which keep every wire, to 10 ps; then every move, to 5 ps, on what they leave
export ECO_SETUP_BY_VT = 1
export ECO_SETUP_MARGIN = 10
export ECO_SETUP_REST_MARGIN = 5
export ECO_HOLD_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 8
# hold first by swaps to the regular threshold on each endpoint's worst hold path to 8 ps, then buffers
# only where hold is still negative, and slew and capacitance only where a limit is broken, so that an
# eco that needs no new cell leaves every wire of the route stage (r15: 8 new cells and their
# neighbours, 426 nets, took the router to 1,987 violations in its first pass)
export ECO_HOLD_BY_VT = 1
export ECO_HOLD_BUFFER_MARGIN = 0
export ECO_DRV_ONLY_VIOLATORS = 1
