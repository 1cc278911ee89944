FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES ?= 6
# detailed routing is most of a level's run time and the stage that gains most from threads; its
# thread count is pinned apart, since a stage's result and its stamp follow the count it ran with. The
# top's route (2 h at 10 threads in r28) runs alone on the machine and gets more threads; the
# partition's can run beside the top's synthesis.
ROUTE_CORES ?= 10
TOP_ROUTE_CORES ?= 14

# the platform bars every *xp* cell; the hold delay cells (HB*xp67) are freed here, because without them
# hold repair on the shift paths ran out of buffers
DONT_USE = *x1p*_ASAP7* [A-GI-Z]*xp*_ASAP7* HAxp*_ASAP7* SDF* ICG* DFFHQx4*
# the top is built on the routed partition's views; CI's early top check takes them from the tree
VIEWS_FROM ?= 6_final

ORFS_ARGS = DONT_USE_CELLS='$(DONT_USE)' OR_SEED=7
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1) NUM_CORES=$(or $(2),$(NUM_CORES)) $(ORFS_ARGS)
results = build/$(1)/results/asap7/$(1)/base

STAGES = synth floorplan place cts grt route eco final
LEVELS = tbl_part tbl_top

synth_steps = do-yosys-canonicalize do-yosys do-1_synth
floorplan_steps = do-floorplan
place_steps = do-place
cts_steps = do-cts
grt_steps = do-5_1_grt
# the top's global route stage is a script of its own (flow/tbl_top/config.mk, TOP_GLOBAL_ROUTE)
tbl_top_grt_steps = run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
route_steps = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
# the eco repairs the routed block against its extracted wires, from a copy of the router's database
# that it keeps, so that it can run again on the same start
eco_before = cd $(call results,$(1)) && \
  { sed 's/5_route.odb/5_route_drt.odb/' $(CURDIR)/build/stamps/$(1)/route.output | sha256sum -c --quiet 2>/dev/null || \
    { sha256sum -c --quiet $(CURDIR)/build/stamps/$(1)/route.output && cp 5_route.odb 5_route_drt.odb && \
      cp 5_route.sdc 5_route_drt.sdc; }; }
eco_steps = run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract && \
  $(call orfs,$(1),$(cores_eco)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
final_steps = do-finish do-gds
# the top's eco ends with threshold swaps to SLVT; only that step and the top's final stage read the SLVT
# layout and libraries (TOP_LATE_VT, flow/tbl_top/config.mk)
# Between the two, the top's clock-gate lift and slew repair add cells and route every signal net again
# (flow/scripts/top_eco_lift.tcl), on the threads of the top's route.
tbl_top_eco_steps = $(eco_steps) && \
  $(call orfs,tbl_top,$(tbl_top_cores_eco)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_lift.tcl RUN_LOG_NAME_STEM=5_4_eco_lift && \
  $(call orfs,tbl_top,$(tbl_top_cores_eco)) TOP_LATE_VT=1 run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt
tbl_top_final_steps = TOP_LATE_VT=1 $(final_steps)

synth_output = 1_2_yosys.v
floorplan_output = 2_floorplan.odb
place_output = 3_place.odb
cts_output = 4_cts.odb
grt_output = 5_1_grt.odb
route_output = 5_route.odb
eco_output = 5_route.odb
final_output = 6_final.odb 6_final.gds

previous_synth =
previous_floorplan = synth
previous_place = floorplan
previous_cts = place
previous_grt = cts
previous_route = grt
previous_eco = route
previous_final = eco

cores_route = $(ROUTE_CORES)
cores_eco = $(ROUTE_CORES)
tbl_top_cores_route = $(TOP_ROUTE_CORES)
# the top's eco routes every signal net again (flow/scripts/top_eco_lift.tcl)
tbl_top_cores_eco = $(TOP_ROUTE_CORES)

.PHONY: all ci clean-stamps check-floorplan-bad FORCE $(foreach l,$(LEVELS),$(foreach s,$(STAGES) views,$(l)-$(s)))

all: tbl_top-final

# stage stamps
# a stage runs when the hash of its inputs changes, whatever the files' dates say; its output hash
# is kept apart, so a rerun that gives the same result leaves the stages after it alone. Each make
# writes its hash to a file of its own first, because two makes side by side once replaced a stamp
# with the other's half-written copy and redid a whole stage.
define stage_rules
build/stamps/$(1)/$(2).inputs: FORCE $(if $(previous_$(2)),build/stamps/$(1)/$(previous_$(2)).done) $(3:=.done)
	@mkdir -p $$(@D)
	@$(PYTHON) scripts/stage_hash.py $(1) $(2) "$(if $(previous_$(2)),build/stamps/$(1)/$(previous_$(2)).output)" \
	  $(or $($(1)_cores_$(2)),$(cores_$(2)),$(NUM_CORES)) "$(DONT_USE)" $(foreach f,$(3),"$$$$(cat $(f).output)") > $$@.$$$$$$$$ && \
	  { cmp -s $$@.$$$$$$$$ $$@ && rm $$@.$$$$$$$$ || mv $$@.$$$$$$$$ $$@; }

build/stamps/$(1)/$(2).done: build/stamps/$(1)/$(2).inputs
	$(if $($(2)_before),$($(2)_before))
	$(call orfs,$(1),$(or $($(1)_cores_$(2)),$(cores_$(2)))) $(or $($(1)_$(2)_steps),$($(2)_steps))
	@cd $(call results,$(1)) && sha256sum $($(2)_output) > $(CURDIR)/build/stamps/$(1)/$(2).output.new
	@cmp -s $$(@D)/$(2).output.new $$(@D)/$(2).output && rm $$(@D)/$(2).output.new || mv $$(@D)/$(2).output.new $$(@D)/$(2).output
	@touch $$@

$(1)-$(2): build/stamps/$(1)/$(2).done
endef

$(foreach s,$(STAGES),$(eval $(call stage_rules,tbl_part,$(s),)))
$(foreach s,$(STAGES),$(eval $(call stage_rules,tbl_top,$(s),$(if $(filter synth,$(s)),,build/stamps/tbl_part/views))))

# partition views
# one session a corner, so that the fast view gets the fast clock-to-output
PART_VIEWS = build/views/tbl_part.lef build/views/tbl_part_slow.lib build/views/tbl_part_typical.lib build/views/tbl_part_fast.lib

views_stage = $(patsubst 3_place,place,$(patsubst 4_cts,cts,$(patsubst 5_1_grt,grt,$(patsubst 6_final,final,$(VIEWS_FROM)))))

build/stamps/tbl_part/views.inputs: FORCE build/stamps/tbl_part/$(views_stage).done
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stage_hash.py tbl_part views build/stamps/tbl_part/$(views_stage).output \
	  $(VIEWS_FROM) "$$(sha256sum < flow/scripts/write_views.tcl)" "$$(sha256sum < constraints/tbl_part.func.sdc)" > $@.$$$$ && \
	  { cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@; }

build/stamps/tbl_part/views.done: build/stamps/tbl_part/views.inputs flow/scripts/write_views.tcl
	@mkdir -p build/views
	for corner in slow typical fast; do \
	  $(call orfs,tbl_part) run CORNERS=$$corner VIEWS_FROM=$(VIEWS_FROM) VIEWS_DIR=$(CURDIR)/build/views \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib' \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	$(if $(filter 6_final,$(VIEWS_FROM)),cp $(call results,tbl_part)/6_final.gds build/views/tbl_part.gds)
	@sha256sum $(PART_VIEWS) > $(@D)/views.output.new
	@cmp -s $(@D)/views.output.new $(@D)/views.output && rm $(@D)/views.output.new || mv $(@D)/views.output.new $(@D)/views.output
	@touch $@

tbl_part-views: build/stamps/tbl_part/views.done

# budget views
# the top's flow reads the partition's views with the setup of each budgeted input raised to its port
# budget (scripts/budget_view.py, flow/tbl_top/config.mk); they are written again whenever the views,
# the script, the top's configuration or its constraints may have changed, and replaced only when their
# content differs, so that a stage of the top follows their content. The top's stages hash the script and
# the configuration that give them.
BUDGET_VIEWS = build/views/tbl_part_slow_budget.lib build/views/tbl_part_fast_budget.lib

.PHONY: budget-views
budget-views: build/stamps/tbl_part/views.done
	@for corner in slow fast; do \
	  $(PYTHON) scripts/budget_view.py build/views/tbl_part_$$corner.lib build/views/tbl_part_$${corner}_budget.lib.new \
	    $$corner flow/tbl_top/config.mk constraints/tbl_top.func.sdc || exit 1; \
	  cmp -s build/views/tbl_part_$${corner}_budget.lib.new build/views/tbl_part_$${corner}_budget.lib && \
	    rm build/views/tbl_part_$${corner}_budget.lib.new || \
	    mv build/views/tbl_part_$${corner}_budget.lib.new build/views/tbl_part_$${corner}_budget.lib; \
	done

$(foreach s,$(STAGES),$(eval build/stamps/tbl_top/$(s).inputs: budget-views))

# checks
ci: tbl_part-place
	for mode in func shift; do \
	  $(call orfs,tbl_part) run CHECK_STAGE=3_place CHECK_MODE=$$mode RUN_SCRIPT=$(CURDIR)/flow/scripts/place_checks.tcl \
	    RUN_LOG_NAME_STEM=place_checks_$$mode || exit 1; \
	done
	$(PYTHON) scripts/check_flow.py build/tbl_part tbl_part
	$(call check_floorplan,tbl_part,3_place)

# floorplan check
# the bad case must fail, so that a check that passes everything is caught
check_floorplan = LEVEL=$(1) ODB=$(call results,$(1))/$(2).odb START_ODB=$(call results,$(1))/2_floorplan.odb \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(3) openroad -exit -no_splash scripts/check_floorplan.tcl

check-floorplan-%:
	$(call check_floorplan,$*,3_place)

check-floorplan-bad:
	! $(call check_floorplan,tbl_part,3_place,APPLY=tests/cases/floorplan_bad.tcl)

clean-stamps:
	rm -rf build/stamps
include checks.mk
