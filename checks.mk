# sign-off checks, CI and the release build
SIGNOFF ?= signoff
part_placed = $(call results,tbl_part)/3_place.odb
top_synth = $(call results,tbl_top)/1_2_yosys.v

.PHONY: picture test model signoff signoff-function early-part early-top own-checks floorplan-bad-case flow-checks-bad-case \
  flat-timing flat-timing-bad-case handoff own-checks-part own-checks-top bump-sources

# the test command of CI: function checks at both levels, the partition through placement, early checks
# the early top check runs after the rest, since its own make builds the partition's clock tree and
# must not meet another make on the partition's stages
test: signoff-function ci early-part floorplan-bad-case flow-checks-bad-case
	$(MAKE) early-top
	scripts/xcheck_reset.sh

# the bad floorplan must fail with the check's own faults, not because the database is missing
floorplan-bad-case: tbl_part-place
	$(call check_floorplan,tbl_part,3_place,APPLY=tests/cases/floorplan_bad.tcl) > build/floorplan_bad.log 2>&1; \
	  status=$$?; cat build/floorplan_bad.log; \
	  test $$status -ne 0 && grep -q "pin wb_data\[0\] is on the south edge" build/floorplan_bad.log

# placement reports with an unconstrained endpoint, an unmatched constraint, an illegal macro and
# an open supply pin, each of which the flow check must name
flow-checks-bad-case:
	mkdir -p build
	! $(PYTHON) scripts/check_flow.py tests/cases/flow_checks_bad tbl_part > build/flow_checks_bad.log
	cat build/flow_checks_bad.log
	grep -q "4 flow check(s) failed" build/flow_checks_bad.log

signoff-function:
	$(SIGNOFF) run signoff/tbl_part.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_part
	$(SIGNOFF) run signoff/tbl_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_top

early-part: tbl_part-place
	$(SIGNOFF) run signoff/tbl_part.toml --early $(part_placed) --out build/signoff/early_part

# the top's synthesis reads the partition's timing views, taken here from the partition after its clock
# tree, so that CI need not route it
early-top:
	$(MAKE) tbl_part-views VIEWS_FROM=4_cts
	$(MAKE) tbl_top-synth VIEWS_FROM=4_cts
	$(SIGNOFF) run signoff/tbl_top.toml --early $(top_synth) --out build/signoff/early_top

# protocol models, outside CI
model:
	bash model/run.sh

# every level from a clean checkout to GDS, then the sign-off command and the own scripts on both levels,
# flat timing and the hand-off (RUN names the run in the hand-off constraints, SIGNOFF_ARGS=--record
# keeps the verdicts in runs/signoff.csv). With make -k -j4 the partition's checks run while the top is
# built, and the top's four at once. The flat clock report of the own checks reads the netlists and
# parasitics that the level's sign-off run leaves.
SIGNOFF_ARGS ?=

signoff: signoff-part signoff-top flat-timing handoff

.PHONY: signoff-part signoff-top
signoff-part: tbl_part-final
	$(SIGNOFF) run signoff/tbl_part.toml $(SIGNOFF_ARGS) --out build/signoff/tbl_part
	$(MAKE) own-checks-part

signoff-top: tbl_top-final
	$(SIGNOFF) run signoff/tbl_top.toml $(SIGNOFF_ARGS) --out build/signoff/tbl_top
	$(MAKE) own-checks-top

# flat timing
# both levels' final netlists with the extracted parasitics of the top and of every partition copy, one
# session for each mode and corner
FLAT_RUNS = func_slow func_fast shift_slow shift_fast

flat-timing: tbl_top-final
	mkdir -p build/flat_timing
	status=0; for run in $(FLAT_RUNS); do \
	  MODE=$${run%_*} CORNER=$${run#*_} sta -no_init -no_splash -exit -threads $(NUM_CORES) scripts/flat_timing.tcl \
	    > build/flat_timing/$$run.log 2>&1 || status=1; \
	  grep -E "^flat_|^PASS|^FAIL|miss|missing|^no " build/flat_timing/$$run.log; \
	done; exit $$status

# the bad cases must fail on their setup and hold misses, and on a port group of which no port can be read
flat-timing-bad-case:
	mkdir -p build/flat_timing
	MODE=func CORNER=slow APPLY=tests/cases/flat_timing_bad.tcl sta -no_init -no_splash -exit -threads $(NUM_CORES) \
	  scripts/flat_timing.tcl > build/flat_timing/bad.log 2>&1; status=$$?; \
	  grep -E "^flat_|^PASS|^FAIL|miss" build/flat_timing/bad.log; \
	  test $$status -ne 0 && grep -q "^setup misses" build/flat_timing/bad.log && grep -q "^hold misses" build/flat_timing/bad.log
	MODE=func CORNER=slow APPLY=tests/cases/flat_timing_ports_bad.tcl sta -no_init -no_splash -exit -threads $(NUM_CORES) \
	  scripts/flat_timing.tcl > build/flat_timing/ports_bad.log 2>&1; status=$$?; \
	  grep -E "^flat_.*_(outside|ports)_|^PASS|^FAIL|^no " build/flat_timing/ports_bad.log; \
	  test $$status -ne 0 && grep -q "^flat_func_slow_ports_unread 8$$" build/flat_timing/ports_bad.log && \
	  grep -q "^no port of the rst_n group could be read" build/flat_timing/ports_bad.log
	MODE=func CORNER=slow APPLY=tests/cases/flat_timing_budget_bad.tcl sta -no_init -no_splash -exit -threads $(NUM_CORES) \
	  scripts/flat_timing.tcl > build/flat_timing/budget_bad.log 2>&1; status=$$?; \
	  grep -E "^flat_.*_outside_|^PASS|^FAIL|^the " build/flat_timing/budget_bad.log; \
	  test $$status -ne 0 && grep -q "^the wb group uses .* over its 100.0 ps budget" build/flat_timing/budget_bad.log
	MODE=func CORNER=slow APPLY=tests/cases/flat_timing_joined_bad.tcl sta -no_init -no_splash -exit -threads $(NUM_CORES) \
	  scripts/flat_timing.tcl > build/flat_timing/joined_bad.log 2>&1; status=$$?; \
	  grep -E "^Found|^PASS|^FAIL|miss some" build/flat_timing/joined_bad.log; \
	  test $$status -ne 0 && grep -q "^[1-9][0-9]* driver(s) with parasitics that miss some of their loads" build/flat_timing/joined_bad.log

# the parasitics bad case must fail on its one loaded net without parasitics, whatever the slack
.PHONY: flat-timing-parasitics-bad-case
flat-timing-parasitics-bad-case:
	mkdir -p build/flat_timing
	MODE=func CORNER=slow APPLY=tests/cases/flat_timing_parasitics_bad.tcl sta -no_init -no_splash -exit -threads $(NUM_CORES) \
	  scripts/flat_timing.tcl > build/flat_timing/parasitics_bad.log 2>&1; status=$$?; \
	  grep -E "^flat_|^PASS|^FAIL|^unannotated|parasitics" build/flat_timing/parasitics_bad.log; \
	  test $$status -ne 0 && grep -q "^1 loaded net(s) without parasitics, the first driven by eco_buffer/Y" build/flat_timing/parasitics_bad.log

# the top's M4.W.3 markers, each of which must lie on the edge of a via pad over a park buffer supply bar
# of a partition copy. The top's sign-off draws the park buffers empty, so the pad ends show there only
.PHONY: pad-markers pad-markers-bad-case
pad-markers:
	MARKERS=build/signoff/tbl_top/drc/violations.txt openroad -no_splash -exit -threads 1 scripts/check_pad_markers.tcl

# two markers of the real list and three moved by 1 um off their pads, which must fail as off pads
pad-markers-bad-case:
	mkdir -p build
	MARKERS=tests/cases/pad_markers_bad.txt openroad -no_splash -exit -threads 1 scripts/check_pad_markers.tcl \
	  > build/pad_markers_bad.log 2>&1; status=$$?; cat build/pad_markers_bad.log; \
	  test $$status -ne 0 && grep -q "^M4.W.3 markers off pads: [1-9]" build/pad_markers_bad.log

# own scripts on the final databases: utilization and channels, insertion and skew, hold-buffer and SLVT
# shares, scan flush. The clock report reads both levels' final netlists and the extracted parasitics that
# the sign-off runs leave, in sta, whose link keeps the partition copies that read_spef -path needs; read
# from a database alone in openroad it estimates the wires from placement, which put the partition's flops
# 10 to 14 ps late (runs/r17)
part_final = $(call results,tbl_part)/6_final.odb
top_final = $(call results,tbl_top)/6_final.odb

own-checks: own-checks-part own-checks-top

own-checks-part: tbl_part-final
	$(call check_floorplan,tbl_part,6_final)
	LEVEL=tbl_part FLAT=1 sta -no_init -no_splash -exit -threads $(NUM_CORES) scripts/clock_report.tcl
	ODB=$(part_final) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_splash scripts/hold_share.tcl
	scripts/scan_shift.sh tbl_part $(part_final)

own-checks-top: tbl_top-final
	$(call check_floorplan,tbl_top,6_final)
	LEVEL=tbl_top FLAT=1 sta -no_init -no_splash -exit -threads $(NUM_CORES) scripts/clock_report.tcl
	ODB=$(top_final) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_splash scripts/hold_share.tcl
	scripts/scan_shift.sh tbl_top $(top_final) $(part_final)
	scripts/xcheck_reset.sh
	$(MAKE) pad-markers

# the top's supply bumps for the sign-off IR drop, written from its floorplan's M9 straps
bump-sources: tbl_top-floorplan
	ODB=$(call results,tbl_top)/2_floorplan.odb OUT=signoff/tbl_top.bumps.toml \
	  openroad -exit -no_splash -threads 1 scripts/bump_sources.tcl

# hand-off to chip integration
# Both levels' netlists, parasitics and stand-alone constraints, the abstract, layout and one Liberty view a
# corner of the partition and of the whole block, and the port budgets. The top's GDS holds the partitions'
# layout. RUN names the run in the constraints' first line (make handoff RUN=r22).
HANDOFF = build/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_SDC = tbl_part.func tbl_part.shift tbl_top.func tbl_top.shift
HANDOFF_CONSTRAINTS ?= constraints

.PHONY: handoff-bad-case

handoff: tbl_top-final
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	rm -f $(HANDOFF)/SHA256SUMS $(HANDOFF_WORK)/*.arrivals
	cp build/views/tbl_part.lef build/views/tbl_part.gds build/views/tbl_part_slow.lib \
	  build/views/tbl_part_typical.lib build/views/tbl_part_fast.lib $(HANDOFF)/
	for level in $(LEVELS); do \
	  cp $(call results,$$level)/6_final.v $(HANDOFF)/$$level.v; \
	  cp $(call results,$$level)/6_final.spef $(HANDOFF)/$$level.spef; \
	done
	cp $(call results,tbl_top)/6_final.gds $(HANDOFF)/tbl_top.gds

# whole-block abstract and timing models, one session a corner
	for corner in slow typical fast; do \
	  CORNER=$$corner OUT=$(HANDOFF) CONSTRAINTS=$(HANDOFF_CONSTRAINTS) openroad -no_splash -exit -threads 4 \
	    scripts/write_top_views.tcl > $(HANDOFF_WORK)/views_$$corner.log 2>&1; status=$$?; \
	  grep -E "^tbl_top|^PASS|^FAIL" $(HANDOFF_WORK)/views_$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done

# stand-alone constraints and budgets
# the register clock pins nearest the mean clock arrival come from the sign-off's own sessions on the layout
	for sdc in $(HANDOFF_SDC); do for corner in slow typical fast; do echo $$sdc $$corner; done; done | \
	  xargs -P 4 -L 1 sh -c 'LEVEL=$${0%.*} MODE=$${0#*.} CORNER=$$1 OUT=$(HANDOFF_WORK)/$$0.$$1.arrivals \
	    CONSTRAINTS=$(HANDOFF_CONSTRAINTS) openroad -no_splash -exit -threads 1 scripts/handoff_arrivals.tcl \
	    > $(HANDOFF_WORK)/$$0.$$1.log 2>&1 && tail -n 1 $(HANDOFF_WORK)/$$0.$$1.log'
	RUN=$(RUN) ARRIVALS=$(HANDOFF_WORK) OUT=$(HANDOFF) CONSTRAINTS=$(HANDOFF_CONSTRAINTS) tclsh scripts/handoff_sdc.tcl

# every hand-off SDC read alone in sta with its netlist and parasitics, at each corner against the original,
# and the shared pin of a session of several corners reported beside it
	for sdc in $(HANDOFF_SDC); do for corner in slow typical fast; do for shared in 0 1; do \
	  echo $$sdc $$corner $$shared; done; done; done | \
	  xargs -P 4 -L 1 sh -c 'LEVEL=$${0%.*} MODE=$${0#*.} CORNER=$$1 SHARED_PIN=$$2 HANDOFF=$(HANDOFF) \
	    ARRIVALS=$(HANDOFF_WORK) sta -no_init -no_splash -exit -threads 1 scripts/handoff_sdc_check.tcl \
	    > $(HANDOFF_WORK)/check_$$0.$$1.$$2.log 2>&1; status=$$?; \
	    grep -E "^handoff_sdc|^FAIL|^missing|slack" $(HANDOFF_WORK)/check_$$0.$$1.$$2.log; exit $$status'

	cd $(HANDOFF) && sha256sum $$(ls | grep -vx SHA256SUMS) > SHA256SUMS
	$(PYTHON) scripts/check_handoff.py $(HANDOFF)

# The check must fail with its own faults on a copy of the hand-off with one view emptied and one missing.
# The copy links to the real files, which must pass first.
handoff-bad-case:
	$(PYTHON) scripts/check_handoff.py $(HANDOFF) > build/handoff_check.log || { cat build/handoff_check.log; exit 1; }
	rm -rf build/handoff_bad
	mkdir -p build/handoff_bad
	ln -s $(CURDIR)/$(HANDOFF)/* build/handoff_bad/
	rm build/handoff_bad/tbl_top_fast.lib build/handoff_bad/tbl_top.lef
	touch build/handoff_bad/tbl_top_fast.lib
	$(PYTHON) scripts/check_handoff.py build/handoff_bad > build/handoff_bad.log; status=$$?; \
	  grep -v "^ok " build/handoff_bad.log; \
	  test $$status -eq 1 && grep -qx "tbl_top_fast.lib is empty" build/handoff_bad.log && \
	  grep -qx "tbl_top.lef is missing" build/handoff_bad.log && \
	  grep -q "^hand-off check failed: 2 fault(s)" build/handoff_bad.log

# layout pictures for the run records: make picture ODB=... NAME=tbl_part_place
picture:
	mkdir -p build/pictures
	PICTURE_ODB=$(ODB) PICTURE_BOXES=build/pictures/$(NAME).boxes openroad -no_splash -exit -threads 1 scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/pictures/$(NAME).boxes runs/pictures/$(NAME).png $(if $(WIDTH),$(WIDTH),1000)

# the assembled layout from the GDS: make gds-picture GDS=... OUT=runs/pictures/tbl_top_r22_gds.png
.PHONY: gds-picture
gds-picture:
	mkdir -p $(dir $(OUT))
	$(PYTHON_EXE) scripts/gds_picture.py $(GDS) $(OUT) $(if $(WIDTH),$(WIDTH),800)
