include tools/tools.mk

DESIGN_JSON ?= designs/dtlb.json
BUILD := build/dtlb
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
PYTHON_EXE ?= python3
UNIT_PICTURE ?= doc/images/dtlb_place_units.png
TIME := /usr/bin/time -f "%e s wall, %M kB peak"

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
FLOW_COMMON := flow/libraries.tcl flow/timing_setup.tcl constraints/dtlb_func.sdc
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/power.tcl flow/guides.tcl

.PHONY: hold-picture synth floorplan place check-floorplan check-floorplan-bad check-unloaded check-unloaded-bad check-unbuffered check-unbuffered-bad pictures unit-picture model model-same-port test report-inputs FORCE

# a stamp holds the checksum of its file and changes only with the content, so stages rerun on content alone
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

stamps = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))

synth: $(BUILD)/synth/dtlb.v
$(BUILD)/synth/dtlb.v: $(call stamps,$(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SCRIPT) constraints/dtlb_func.sdc)
	@mkdir -p $(LOGS) $(dir $@)
	$(TIME) $(SYNTH) $(SYNTH_SCRIPT) $(DESIGN_JSON) $(dir $@) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" $(LOGS)/synth.log

floorplan: $(BUILD)/floorplan/dtlb.odb
$(BUILD)/floorplan/dtlb.odb: $(call stamps,$(BUILD)/synth/dtlb.v $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS))
	@mkdir -p $(LOGS)
	$(TIME) $(PNR) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || (tail -20 $(LOGS)/floorplan.log; exit 1)

place: $(BUILD)/place/dtlb.odb
$(BUILD)/place/dtlb.odb: $(call stamps,$(BUILD)/floorplan/dtlb.odb $(FLOW_COMMON) flow/report_timing.tcl flow/place.tcl flow/port_registers.tcl \
	flow/spare_cells.tcl flow/regions.tcl flow/scan_stitch.tcl flow/unloaded.tcl)
	@mkdir -p $(LOGS)
	$(TIME) $(PNR) flow/place.tcl > $(LOGS)/place.log 2>&1 || (tail -20 $(LOGS)/place.log; exit 1)
	@grep -E "^(worst slack|tns)|drive nothing$$" $(LOGS)/place.log

# utilisation as the specification defines it on the floorplan, everything else on the placed design; the second half
# runs whatever the first finds
check-floorplan: $(BUILD)/floorplan/dtlb.odb $(BUILD)/place/dtlb.odb
	CHECK_DATABASE=$(BUILD)/floorplan/dtlb.odb CHECK_UTILISATION_MAX=52 $(PNR) flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	    floorplan=$$?; grep -E "pass$$|MISS$$|^core|^floorplan check|^  " $(LOGS)/check_floorplan.log; \
	CHECK_DATABASE=$(BUILD)/place/dtlb.odb CHECK_UTILISATION_MAX=60 $(PNR) flow/check_floorplan.tcl > $(LOGS)/check_placement.log 2>&1; \
	    placement=$$?; grep -E "pass$$|MISS$$|^core|^floorplan check|^  " $(LOGS)/check_placement.log; \
	    test $$floorplan -eq 0 -a $$placement -eq 0

# the check must fail on a floorplan with a macro turned R180
check-floorplan-bad: $(BUILD)/floorplan/dtlb.odb
	CHECK_DATABASE=$(BUILD)/floorplan/dtlb.odb CHECK_UTILISATION_MAX=52 CHECK_EDIT=tests/cases/floorplan_macro_r180.tcl \
	    $(PNR) flow/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; \
	    status=$$?; grep -E "MISS$$|^floorplan check" $(LOGS)/check_floorplan_bad.log; test $$status -eq 1

# cells whose outputs drive nothing, on a stage's database; each layout stage makes the same check before it writes
UNLOADED_STAGE ?= final
check-unloaded: $(BUILD)/$(UNLOADED_STAGE)/dtlb.odb
	@mkdir -p $(LOGS)
	UNLOADED_DATABASE=$< $(PNR) flow/unloaded.tcl > $(LOGS)/unloaded_$(UNLOADED_STAGE).log 2>&1; \
	    status=$$?; grep -E "^  |drive nothing$$" $(LOGS)/unloaded_$(UNLOADED_STAGE).log; test $$status -eq 0

# the check must fail on the global placement with a buffer added that drives nothing and a scan output taken off its
# buffer, naming both, and must pass over an added spare buffer
check-unloaded-bad: $(BUILD)/global_place/dtlb.odb
	@mkdir -p $(LOGS)
	UNLOADED_DATABASE=$< UNLOADED_EDIT=tests/cases/cell_unloaded.tcl $(PNR) flow/unloaded.tcl \
	    > $(LOGS)/unloaded_bad.log 2>&1; status=$$?; grep -E "^edit|^  |drive nothing$$" $(LOGS)/unloaded_bad.log; \
	    test $$status -eq 1
	grep -qx "unloaded check: 2 cells whose outputs drive nothing" $(LOGS)/unloaded_bad.log
	grep -q "^  unloaded_buffer " $(LOGS)/unloaded_bad.log
	grep -q "^  $$(sed -n 's/^edit: scan_out\[3\] taken off //p' $(LOGS)/unloaded_bad.log) " $(LOGS)/unloaded_bad.log
	! grep -q "^  spare_" $(LOGS)/unloaded_bad.log

# ports that meet logic unbuffered, on a stage's database from global routing on; those stages make the same check
# before they write
UNBUFFERED_STAGE ?= final
check-unbuffered: $(BUILD)/$(UNBUFFERED_STAGE)/dtlb.odb
	@mkdir -p $(LOGS)
	UNBUFFERED_DATABASE=$< $(PNR) flow/unbuffered.tcl > $(LOGS)/unbuffered_$(UNBUFFERED_STAGE).log 2>&1; \
	    status=$$?; grep -E "^  |unbuffered$$" $(LOGS)/unbuffered_$(UNBUFFERED_STAGE).log; test $$status -eq 0

# the check must fail on the global route with inv_req_valid and inv_req_ready taken off their buffers, naming both
check-unbuffered-bad: $(BUILD)/global_route/dtlb.odb
	@mkdir -p $(LOGS)
	UNBUFFERED_DATABASE=$< UNBUFFERED_EDIT=tests/cases/port_unbuffered.tcl $(PNR) flow/unbuffered.tcl \
	    > $(LOGS)/unbuffered_bad.log 2>&1; status=$$?; grep -E "^edit|^  |unbuffered$$" $(LOGS)/unbuffered_bad.log; \
	    test $$status -eq 1
	grep -qx "unbuffered check: 2 ports that meet logic unbuffered" $(LOGS)/unbuffered_bad.log
	grep -qx "  inv_req_valid" $(LOGS)/unbuffered_bad.log
	grep -qx "  inv_req_ready" $(LOGS)/unbuffered_bad.log

# layout pictures for the documents, written only on request
pictures: $(BUILD)/place/dtlb.odb
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$USER PICTURE_STAGE=place PICTURE_FOLDER=doc/images \
	    openroad -threads $(THREADS) -no_init -exit flow/picture.tcl > $(LOGS)/pictures.log 2>&1
	$(PYTHON_EXE) flow/density_map.py $(BUILD)/place/density.csv doc/images/dtlb_place_density.png

# placed cells coloured by unit over the floorplan's regions, with each unit's placed area by region, on request
unit-picture: $(BUILD)/place/dtlb.odb
	@mkdir -p $(LOGS)
	UNIT_DATABASE=$(BUILD)/place/dtlb.odb UNIT_CSV=$(BUILD)/place/units.csv \
	    openroad -threads $(THREADS) -no_init -exit flow/unit_cells.tcl > $(LOGS)/unit_picture.log 2>&1 || (tail -20 $(LOGS)/unit_picture.log; exit 1)
	@grep -A15 "^placed cell area" $(LOGS)/unit_picture.log
	$(PYTHON_EXE) flow/unit_map.py $(BUILD)/place/units.csv $(UNIT_PICTURE)

# the routed layout's hold buffers over the floorplan, on request
HOLD_PICTURE ?= doc/images/dtlb_hold_buffers.png
hold-picture: $(BUILD)/final/dtlb.odb
	@mkdir -p $(LOGS)
	UNIT_HOLD=1 UNIT_DATABASE=$(BUILD)/final/dtlb.odb UNIT_CSV=$(BUILD)/final/hold_buffers.csv \
	    openroad -threads $(THREADS) -no_init -exit flow/unit_cells.tcl > $(LOGS)/hold_picture.log 2>&1 || (tail -20 $(LOGS)/hold_picture.log; exit 1)
	@grep -A15 "^placed cell area" $(LOGS)/hold_picture.log
	$(PYTHON_EXE) flow/unit_map.py $(BUILD)/final/hold_buffers.csv $(HOLD_PICTURE)

# layout from placement to GDS; each stage starts from the database of the one before, and global routing stops
# without a database where tracks overflow, its congestion map drawn either way
LAYOUT_COMMON := flow/corners.tcl flow/timing_setup.tcl flow/report_timing.tcl constraints/dtlb_func.sdc
# the clock report judges the clock tree stage unless told another
CLOCK_STAGE ?= cts

.PHONY: cts global-route route gds final report-clocks report-clocks-bad report-hold route-pictures

cts: $(BUILD)/cts/dtlb.odb
$(BUILD)/cts/dtlb.odb: $(call stamps,$(BUILD)/place/dtlb.odb $(LAYOUT_COMMON) flow/cts.tcl flow/scan_reorder.tcl flow/unloaded.tcl tools/layout_settings.tcl)
	@mkdir -p $(LOGS)
	LAYOUT_SETTINGS=tools/layout_settings.tcl $(TIME) $(PNR) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || (tail -20 $(LOGS)/cts.log; exit 1)
	@grep -E "CTS-0901|^clock tree: u_|^worst slack|^tns|drive nothing$$" $(LOGS)/cts.log

global-route: $(BUILD)/global_route/dtlb.odb
$(BUILD)/global_route/dtlb.odb: $(call stamps,$(BUILD)/cts/dtlb.odb $(LAYOUT_COMMON) flow/session.tcl flow/global_route.tcl flow/port_buffers.tcl flow/congestion.tcl flow/unloaded.tcl flow/unbuffered.tcl tools/layout_settings.tcl)
	@mkdir -p $(LOGS)
	LAYOUT_SETTINGS=tools/layout_settings.tcl $(TIME) $(PNR) flow/global_route.tcl > $(LOGS)/global_route.log 2>&1; \
	    status=$$?; grep -E "^(congestion|M6 over|worst slack|tns|global route)|GRT-9011|drive nothing$$" $(LOGS)/global_route.log; \
	    $(PYTHON_EXE) flow/density_map.py $(BUILD)/global_route/congestion.csv $(BUILD)/global_route/congestion.png 1.0; \
	    test $$status -eq 0 || (tail -20 $(LOGS)/global_route.log; exit 1)

route: $(BUILD)/final/dtlb.def
# the routed layout's last slew and setup misses are repaired on its extracted wires, where there are any
$(BUILD)/final/dtlb.def: $(call stamps,$(BUILD)/global_route/dtlb.odb $(LAYOUT_COMMON) flow/session.tcl flow/routed.tcl flow/route.tcl flow/hold_trim.tcl flow/route_eco.tcl flow/unloaded.tcl flow/unbuffered.tcl)
	@mkdir -p $(LOGS)
	$(TIME) $(PNR) flow/route.tcl > $(LOGS)/route.log 2>&1 || (tail -20 $(LOGS)/route.log; exit 1)
	@grep -E "DRT-0199|^route|^worst slack|^tns" $(LOGS)/route.log | tail -9
	$(TIME) $(PNR) flow/hold_trim.tcl > $(LOGS)/hold_trim.log 2>&1 || (tail -20 $(LOGS)/hold_trim.log; exit 1)
	@grep -E "^hold trim|^worst slack|^tns" $(LOGS)/hold_trim.log
	$(TIME) $(PNR) flow/route_eco.tcl > $(LOGS)/route_eco.log 2>&1 || (tail -20 $(LOGS)/route_eco.log; exit 1)
	@grep -E "^route eco|^worst slack|^tns" $(LOGS)/route_eco.log

gds final: $(BUILD)/final/dtlb.gds
$(BUILD)/final/dtlb.gds: $(call stamps,$(BUILD)/final/dtlb.def flow/gds.py)
	@mkdir -p $(LOGS)
	$(TIME) $(PYTHON_EXE) flow/gds.py $(BUILD)/final/dtlb.def $@ > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)
	@grep "^gds:" $(LOGS)/gds.log

# skew of the registers within 60 ps, port registers within the specification's 30 ps of the mean arrival
report-clocks: $(BUILD)/$(CLOCK_STAGE)/dtlb.odb
	REPORT_DATABASE=$< REPORT_SKEW_MAX=60 REPORT_PORT_OFFSET_MAX=30 $(PNR) flow/report_clocks.tcl \
	    > $(LOGS)/report_clocks_$(CLOCK_STAGE).log 2>&1; status=$$?; \
	    grep -E "pass$$|MISS$$|^(clk|ring_clk|hold buffers|clock report|  |u_)" $(LOGS)/report_clocks_$(CLOCK_STAGE).log; \
	    test $$status -eq 0

# hold at FF by cause on a stage's database: ends under the margin by unit and class, each group's worst path taken
# apart, and the hold buffers by the ends they serve; before the clock tree stage's hold repair by default
HOLD_DATABASE ?= $(BUILD)/cts/dtlb_before_hold.odb
HOLD_MARGIN ?= 15
report-hold: $(BUILD)/cts/dtlb.odb
	REPORT_DATABASE=$(HOLD_DATABASE) REPORT_MARGIN=$(HOLD_MARGIN) REPORT_CSV=$(basename $(HOLD_DATABASE))_hold.csv \
	    $(if $(HOLD_SPEF),REPORT_SPEF=$(HOLD_SPEF)) $(PNR) flow/report_hold.tcl > $(LOGS)/report_hold.log 2>&1 \
	    || (tail -20 $(LOGS)/report_hold.log; exit 1)
	grep -E "^hold (ends|group|path|buffers)" $(LOGS)/report_hold.log

# the report must fail on a skew limit of 5 ps, below what any tree here reaches
report-clocks-bad: $(BUILD)/$(CLOCK_STAGE)/dtlb.odb
	REPORT_DATABASE=$< REPORT_SKEW_MAX=5 REPORT_PORT_OFFSET_MAX=30 $(PNR) flow/report_clocks.tcl \
	    > $(LOGS)/report_clocks_bad.log 2>&1; status=$$?; \
	    grep -E "MISS$$|^clock report" $(LOGS)/report_clocks_bad.log; test $$status -eq 1

# routed layout with the supply nets hidden, and the congestion of the global routes (red where demand meets the
# free tracks)
route-pictures: $(BUILD)/final/dtlb.def
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$USER PICTURE_STAGE=route PICTURE_FOLDER=doc/images \
	    openroad -threads $(THREADS) -no_init -exit flow/picture.tcl > $(LOGS)/route_pictures.log 2>&1
	$(PYTHON_EXE) flow/density_map.py $(BUILD)/global_route/congestion.csv doc/images/dtlb_route_congestion.png 1.0

# continuous integration, the steps of .ci/run
CI := build/ci
SIGNOFF := signoff run signoff/dtlb.toml -j $(THREADS)
# signoff's last line is its verdict, and a run without one fails as FAIL and ERROR do
signoff_passed = tail -n 1 $(1) | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
# stamps hash files that must exist already, so the stages are named in order and make runs them one by one
CI_FLOW := synth floorplan global-place
CI_PLACE_BAD := ci-place-bad-unmatched-constraint ci-place-bad-unconstrained-endpoint ci-place-bad-turned-macro \
	ci-place-bad-unconnected-supply

.PHONY: ci-install ci-function ci-final-function ci-bench-other global-place ci-place $(CI_PLACE_BAD) ci-equivalence ci-equivalence-bad ci-early ci-floorplan

ci-install:
	bash .ci/install

# sign-off's function checks of configuration $(1) into $(CI)/$(2)
ci_signoff_function = signoff run signoff/$(1).toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	--out $(CI)/$(2) > $(CI)/$(2).log 2>&1; \
	status=$$?; cat $(CI)/$(2).log; test $$status -eq 0 && $(call signoff_passed,$(CI)/$(2).log)

ci-function:
	@mkdir -p $(CI)
	$(call ci_signoff_function,dtlb,function)

# the final revision's patch applied and its sign-off list run as the base's
ci-final-function: final-tree
	@mkdir -p $(CI)
	$(call ci_signoff_function,dtlb_final,final_function)

# bench runs outside the sign-off list, in both revisions; an unknown run must fail. Unoptimised, the final's bench
# compiles in about two minutes, against over twelve at -O1
BENCH_UNOPTIMIZED := BENCH_OPTIMIZE="OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0"
BASE_OTHER_RUNS := way_choice:1 protocol:1
FINAL_OTHER_RUNS := $(BASE_OTHER_RUNS) prefetch:1 prefetch_invalidate:1 prefetch_reset:1 prefetch_workload:1 \
	prefetch_random:1 prefetch_random:2
ci-bench-other: final-tree
	failed=0; \
	$(MAKE) --no-print-directory -f tools/bench.mk bench-other BENCH_BUILD=$(CURDIR)/$(CI)/bench_base \
	    BENCH_OTHER_RUNS="$(BASE_OTHER_RUNS)" BENCH_JOBS=$(THREADS) $(BENCH_UNOPTIMIZED) || failed=1; \
	$(MAKE) --no-print-directory -C $(FINAL_TREE) -f tools/bench.mk bench-other BENCH_BUILD=$(CURDIR)/$(CI)/bench_final \
	    BENCH_OTHER_RUNS="$(FINAL_OTHER_RUNS)" BENCH_JOBS=$(THREADS) $(BENCH_UNOPTIMIZED) || failed=1; \
	! $(MAKE) --no-print-directory -f tools/bench.mk bench-other BENCH_BUILD=$(CURDIR)/$(CI)/bench_base \
	    BENCH_OTHER_RUNS="no_such_run:1" $(BENCH_UNOPTIMIZED) > $(CI)/bench_other_bad.log 2>&1 || failed=1; \
	grep "^test=" $(CI)/bench_other_bad.log; test $$failed -eq 0

global-place: $(BUILD)/global_place/dtlb.odb
$(BUILD)/global_place/dtlb.odb: $(call stamps,$(BUILD)/floorplan/dtlb.odb $(FLOW_COMMON) flow/global_place.tcl flow/port_registers.tcl \
	flow/spare_cells.tcl flow/regions.tcl flow/scan_stitch.tcl flow/unloaded.tcl)
	@mkdir -p $(LOGS)
	$(TIME) $(PNR) flow/global_place.tcl > $(LOGS)/global_place.log 2>&1 || (tail -20 $(LOGS)/global_place.log; exit 1)
	@grep -E "drive nothing$$" $(LOGS)/global_place.log

# every check in both modes, then each bad input, which must fail its own item
ci-place: $(CI_FLOW)
	@mkdir -p $(CI)/place
	failed=0; for mode in func shift; do \
	    CHECK_SDC=constraints/dtlb_$$mode.sdc $(PNR) flow/check_global_place.tcl > $(CI)/place/check_$$mode.log 2>&1 || failed=1; \
	    echo "$$mode mode"; grep -E "MISS$$|^  |^global placement check" $(CI)/place/check_$$mode.log; \
	done; \
	for target in $(CI_PLACE_BAD) check-unloaded-bad; do $(MAKE) --no-print-directory $$target || failed=1; done; \
	test $$failed -eq 0

ci-place-bad-unmatched-constraint: CHECK_SETTINGS = CHECK_SDC="constraints/dtlb_func.sdc tests/cases/constraint_unmatched_port.sdc"
ci-place-bad-unmatched-constraint: CHECK_ITEM = tests/cases/constraint_unmatched_port.sdc warnings
ci-place-bad-unconstrained-endpoint: CHECK_SETTINGS = CHECK_SDC="constraints/dtlb_func.sdc tests/cases/constraint_unconstrained_output.sdc"
ci-place-bad-unconstrained-endpoint: CHECK_ITEM = unconstrained endpoints
ci-place-bad-turned-macro: CHECK_SETTINGS = CHECK_SDC=constraints/dtlb_func.sdc CHECK_EDIT=tests/cases/macro_rotated_r90.tcl
ci-place-bad-turned-macro: CHECK_ITEM = macros and taps legal
ci-place-bad-unconnected-supply: CHECK_SETTINGS = CHECK_SDC=constraints/dtlb_func.sdc CHECK_EDIT=tests/cases/supply_pin_unconnected.tcl
ci-place-bad-unconnected-supply: CHECK_ITEM = supply pins off their net
$(CI_PLACE_BAD): ci-place-bad-%: $(BUILD)/global_place/dtlb.odb
	@mkdir -p $(CI)/place
	$(CHECK_SETTINGS) $(PNR) flow/check_global_place.tcl > $(CI)/place/bad_$*.log 2>&1; test $$? -eq 1
	grep -E "MISS$$|^global placement check" $(CI)/place/bad_$*.log
	grep -q "^$(CHECK_ITEM).*MISS$$" $(CI)/place/bad_$*.log

include tools/equivalence.mk
ci-equivalence: $(CI_FLOW) equivalence
# a failing proof takes three minutes, so .ci/run leaves this out
ci-equivalence-bad: equivalence-bad

ci-early: $(CI_FLOW)
	@mkdir -p $(CI)
	$(SIGNOFF) --early $(BUILD)/global_place/dtlb.def --out $(CI)/early > $(CI)/early.log 2>&1; \
	    status=$$?; cat $(CI)/early.log; test $$status -eq 0 && $(call signoff_passed,$(CI)/early.log)

# both run, so that a failing check still shows whether its bad input fails
ci-floorplan: synth floorplan
	failed=0; $(MAKE) --no-print-directory check-floorplan || failed=1; \
	    $(MAKE) --no-print-directory check-floorplan-bad || failed=1; test $$failed -eq 0

include tools/checks.mk

# protocol models, outside CI: every configuration, then the ECO's invalidation rule and release 1.3's, which must fail
model:
	bash protocol/run.sh build/model
	bash protocol/run.sh build/model_size --bug SIZE_ECO_BUG
	bash protocol/run.sh build/model_size --bug SIZE_OLD_RECORD_BUG

# the design's same-port rule alone, and the rule as first written, which must fail
model-same-port:
	bash protocol/run.sh build/model_same_port --only pipeline
	bash protocol/run.sh build/model_same_port --bug SAME_PORT_RULE

# release 1.1 (commit 330f59a) rebuilt from its own sources: its base floorplan is the start that both revisions'
# [frozen] pins and outline compare with, and its netlists are the start of the patch count
RELEASE_START := 330f59a
START_TREE := build/release_1_1/tree
START_FINAL := $(START_TREE)/build/dtlb_final/build/dtlb
.PHONY: release-start eco-cones eco-cones-same
release-start: $(START_TREE)/.built
$(START_TREE)/.built:
	rm -rf $(START_TREE)
	mkdir -p $(START_TREE)
	git archive $(RELEASE_START) | tar -x -C $(START_TREE)
	for stage in synth floorplan; do $(MAKE) --no-print-directory -C $(START_TREE) $$stage || exit 1; done
	$(MAKE) --no-print-directory -C $(START_TREE) final-tree
	$(MAKE) --no-print-directory -C $(START_TREE)/build/dtlb_final/tree synth
	touch $@

# size of a functional patch on release 1.1's netlists: the changed registers' fan-in cones in each revision's netlist
eco-cones: release-start
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) flow/eco_cones.py $(START_TREE)/build/dtlb/synth/dtlb.v $(BUILD)/synth/dtlb.v \
	    > $(LOGS)/eco_cones_dtlb.log 2>&1 || (cat $(LOGS)/eco_cones_dtlb.log; exit 1)
	$(PYTHON_EXE) flow/eco_cones.py $(START_FINAL)/synth/dtlb.v build/dtlb_final/build/dtlb/synth/dtlb.v \
	    > $(LOGS)/eco_cones_dtlb_final.log 2>&1 || (cat $(LOGS)/eco_cones_dtlb_final.log; exit 1)
	cat $(LOGS)/eco_cones_dtlb.log $(LOGS)/eco_cones_dtlb_final.log

# a netlist against itself has no changed endpoint, and a netlist that cannot be read stops the count
eco-cones-same: release-start
	$(PYTHON_EXE) flow/eco_cones.py $(START_TREE)/build/dtlb/synth/dtlb.v $(START_TREE)/build/dtlb/synth/dtlb.v \
	    | tee $(LOGS)/eco_cones_same.log
	grep -q "^changed endpoints: 0 " $(LOGS)/eco_cones_same.log
	! $(PYTHON_EXE) flow/eco_cones.py $(START_TREE)/build/dtlb/synth/dtlb.v Makefile > $(LOGS)/eco_cones_bad.log 2>&1
	cat $(LOGS)/eco_cones_bad.log

# the testbench's runs with coverage and mutants, as CI runs them
test: ci-function

# inputs that pass logic or reach more than four registers before their first register, with their worst slack
INPUT_STAGE ?= global_route
report-inputs: $(BUILD)/$(INPUT_STAGE)/dtlb.odb
	REPORT_DATABASE=$< REPORT_CLOCK_TREE_BUILT=$(if $(filter place global_place,$(INPUT_STAGE)),0,1) INPUT_REGISTERS_MAX=4 \
	    $(PNR) flow/report_inputs.tcl > $(LOGS)/report_inputs_$(INPUT_STAGE).log 2>&1; \
	    status=$$?; sed -n '/^input /,/^inputs listed/p' $(LOGS)/report_inputs_$(INPUT_STAGE).log; test $$status -eq 0

# sign-off of both revisions built from this checkout: their layouts side by side, then for each, two at a time, its
# hand-off views, the sign-off command's whole run of its configuration and the project's own checks on the same layout
# (scan shift through every chain of the routed netlist, four-state reset, Vt share, clock report, floorplan and
# utilisation). Each runs even when another fails, and the target fails unless all pass. SIGNOFF_REVISIONS takes one;
# the final's sign-off reads the base's floorplan, for its frozen pins and outline. SIGNOFF_FLAGS=--record writes the
# figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_REVISIONS ?= dtlb dtlb_final
SIGNOFF_JOBS ?= 4
# a sign-off run of one level peaks near 11 GB, so two run at a time on this machine's 47 GB
SIGNOFF_PARALLEL ?= 2
.PHONY: signoff signoff-level
# stamps hash files that must exist already, so the stages run one by one
LAYOUT_STAGES := synth floorplan place cts global-route route gds
revision_tree = $(if $(filter dtlb_final,$(1)),$(FINAL_TREE),.)
signoff:
	$(MAKE) --no-print-directory release-start
	for stage in synth floorplan; do $(MAKE) --no-print-directory $$stage || exit 1; done
	$(if $(filter dtlb_final,$(SIGNOFF_REVISIONS)),$(MAKE) --no-print-directory final-tree)
	@mkdir -p $(LOGS)
	pids=; for revision in $(SIGNOFF_REVISIONS); do \
	    tree=$(FINAL_TREE); test $$revision = dtlb && tree=.; \
	    (for stage in $(LAYOUT_STAGES); do $(MAKE) --no-print-directory -C $$tree $$stage || exit 1; done) \
	        > $(LOGS)/layout_$$revision.log 2>&1 & pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	    for revision in $(SIGNOFF_REVISIONS); do echo "== $$revision: layout"; grep -E "^(worst slack|route|gds)" $(LOGS)/layout_$$revision.log | tail -4; done; \
	    test $$failed -eq 0 || (tail -20 $(LOGS)/layout_*.log; exit 1)
	printf '%s\n' $(SIGNOFF_REVISIONS) | xargs -P $(SIGNOFF_PARALLEL) -I {} sh -c \
	    '$(MAKE) --no-print-directory signoff-level LEVEL={} > $(LOGS)/signoff_level_{}.log 2>&1; true'; \
	failed=0; for revision in $(SIGNOFF_REVISIONS); do \
	    cat $(LOGS)/signoff_level_$$revision.log; \
	    grep -qx "signoff level $$revision: every check passed" $(LOGS)/signoff_level_$$revision.log || failed=1; \
	done; \
	test $$failed -eq 0 && echo "make signoff: every check passed" || (echo "make signoff: FAILED"; exit 1)

# one revision's views, sign-off run and own checks, as make signoff runs them
LEVEL ?= dtlb
level_checks = SCAN_NETLIST=$(BUILD)/final/dtlb.v CLOCK_STAGE=final
signoff-level:
	@failed=0; tree=$(call revision_tree,$(LEVEL)); \
	echo "== $(LEVEL): hand-off views"; \
	$(MAKE) --no-print-directory -C $$tree check-views || failed=1; \
	echo "== $(LEVEL): signoff run signoff/$(LEVEL).toml"; \
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(LOGS)/signoff_$(LEVEL).log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|OPEN|ERROR|SIGNOFF)|^ +(fail|error|open)" $(LOGS)/signoff_$(LEVEL).log; \
	test $$status -eq 0 && tail -n 1 $(LOGS)/signoff_$(LEVEL).log | grep -q '^SIGNOFF PASS' || failed=1; \
	for check in check-scan check-four-state check-vt report-clocks; do \
	    echo "== $(LEVEL): $$check"; \
	    $(MAKE) --no-print-directory -C $$tree $$check $(level_checks) || failed=1; \
	done; \
	echo "== $(LEVEL): check-floorplan"; \
	$(MAKE) --no-print-directory -C $$tree check-floorplan || failed=1; \
	test $$failed -eq 0 && echo "signoff level $(LEVEL): every check passed" || (echo "signoff level $(LEVEL): FAILED"; exit 1)

# final revision: the sources with the prefetch patch applied, in a tree with a build folder of its own, so that
# make -C build/dtlb_final/tree synth floorplan place ... builds it as the base is built
FINAL_TREE := build/dtlb_final/tree
FINAL_SOURCES := rtl tb constraints flow tools designs signoff tests Makefile

.PHONY: final-tree
# patched_tree TREE SOURCES PATCH: a copy of SOURCES in TREE with PATCH applied, whose build link points to a build
# folder beside TREE
define patched_tree
rm -rf $(1)
mkdir -p $(1) $(dir $(1))build
cp -a $(2) $(1)/
patch -d $(1) -p1 --quiet --no-backup-if-mismatch < $(3)
ln -s ../build $(1)/build
touch $(1)/.patched
endef

final-tree: $(FINAL_TREE)/.patched
$(FINAL_TREE)/.patched: eco/dtlb_final.patch $(shell find $(FINAL_SOURCES) -type f 2>/dev/null)
	$(call patched_tree,$(FINAL_TREE),$(FINAL_SOURCES),eco/dtlb_final.patch)

# the patch is generated: make final-edit lays out the base sources (a) and the final revision's (b, the base with
# the patch) in build/dtlb_final/edit; after edits in b, make final-patch writes the patch again as their difference,
# with timestamps left out so that only changed lines differ. Run final-edit again after a change to the base, or
# the patch undoes it
FINAL_EDIT := build/dtlb_final/edit

.PHONY: final-edit final-patch
final-edit:
	rm -rf $(FINAL_EDIT)
	mkdir -p $(FINAL_EDIT)/a $(FINAL_EDIT)/b
	cp -a $(FINAL_SOURCES) $(FINAL_EDIT)/a/
	cp -a $(FINAL_SOURCES) $(FINAL_EDIT)/b/
	patch -d $(FINAL_EDIT)/b -p1 --quiet --no-backup-if-mismatch < eco/dtlb_final.patch

final-patch:
	test -d $(FINAL_EDIT)/b
	rm -rf $(FINAL_EDIT)/a
	mkdir -p $(FINAL_EDIT)/a
	cp -a $(FINAL_SOURCES) $(FINAL_EDIT)/a/
	cd $(FINAL_EDIT) && diff -ruN a b > differences.txt; test $$? -eq 1
	(echo "final revision dtlb_final as a patch on the base sources, generated by make final-patch (diff -ruN, timestamps"; \
	    echo "left out); edit it in the tree of make final-edit"; \
	    sed -E 's/^((---|\+\+\+) [^\t]+)\t.*$$/\1/' $(FINAL_EDIT)/differences.txt) > eco/dtlb_final.patch

# views for the chip's integrator, built from the routed layout of $(BUILD) into $(BUILD)/handoff, so that the final
# revision's tree builds its own: GDS, LEF abstract, netlist, the SDC of each mode, and Liberty and SPEF at each corner.
# The kit has one set of extraction rules, so each corner's SPEF is one extraction, made here from the final database
# since the routing stage writes none where its extraction stops
HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := ss tt ff
HANDOFF_FILES := $(addprefix $(HANDOFF)/dtlb,.gds .lef .v _func.sdc _shift.sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/dtlb_$(corner).lib $(HANDOFF)/dtlb_$(corner).spef)

.PHONY: handoff check-views check-views-bad
handoff: $(HANDOFF_FILES)

$(HANDOFF)/dtlb.gds: $(call stamps,$(BUILD)/final/dtlb.gds)
	@mkdir -p $(dir $@)
	cp $(BUILD)/final/dtlb.gds $@
$(HANDOFF)/dtlb.v: $(call stamps,$(BUILD)/final/dtlb.v)
	@mkdir -p $(dir $@)
	cp $(BUILD)/final/dtlb.v $@
$(HANDOFF)/dtlb_%.sdc: constraints/dtlb_%.sdc
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/views/dtlb.spef: $(call stamps,$(BUILD)/final/dtlb.odb flow/extract.tcl)
	@mkdir -p $(LOGS) $(dir $@)
	VIEW_BUILD=$(BUILD) $(TIME) $(PNR) flow/extract.tcl > $(LOGS)/extract.log 2>&1 || (tail -20 $(LOGS)/extract.log; exit 1)
$(HANDOFF)/dtlb_%.spef: $(HANDOFF)/views/dtlb.spef
	cp $< $@

$(HANDOFF)/dtlb.lef: $(call stamps,$(BUILD)/final/dtlb.odb flow/abstract.tcl)
	@mkdir -p $(LOGS) $(dir $@)
	VIEW_BUILD=$(BUILD) $(TIME) $(PNR) flow/abstract.tcl > $(LOGS)/abstract.log 2>&1 || (tail -20 $(LOGS)/abstract.log; exit 1)

# the timing models count no driver at the ports, since a driving cell would enter every arc, the clock's too
$(HANDOFF)/views/dtlb_func.sdc: constraints/dtlb_func.sdc
	@mkdir -p $(dir $@)
	sed '/^ *set_driving_cell /d' $< > $@
	! grep -q set_driving_cell $@

# one session a corner; make keeps these files, which later targets read
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/views/dtlb_$(corner)_written.lib $(HANDOFF)/views/block_timing_$(corner).txt)
$(HANDOFF)/views/dtlb_%_written.lib: $(call stamps,$(BUILD)/final/dtlb.odb flow/view_setup.tcl flow/views.tcl) \
	    $(HANDOFF)/dtlb_%.spef $(HANDOFF)/views/dtlb_func.sdc
	@mkdir -p $(LOGS)
	VIEW_BUILD=$(BUILD) VIEW_CORNER=$* $(TIME) $(PNR) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 || (tail -20 $(LOGS)/views_$*.log; exit 1)
	@grep -E "^worst slack" $(LOGS)/views_$*.log

# the block's own timing at each corner, with which the models' port budgets are corrected and checked
$(HANDOFF)/views/block_timing_%.txt: $(call stamps,$(BUILD)/final/dtlb.odb flow/view_setup.tcl flow/view_timing.tcl) \
	    $(HANDOFF)/dtlb_%.spef $(HANDOFF)/views/dtlb_func.sdc
	@mkdir -p $(LOGS)
	VIEW_BUILD=$(BUILD) VIEW_CORNER=$* $(TIME) $(PNR) flow/view_timing.tcl > $(LOGS)/view_timing_$*.log 2>&1 || (tail -20 $(LOGS)/view_timing_$*.log; exit 1)

# the model writer left out a path through a full adder's carry-to-sum arcs, so each model's budgets are raised where
# the block's own timing needs more
$(HANDOFF)/dtlb_%.lib: $(HANDOFF)/views/dtlb_%_written.lib $(HANDOFF)/views/block_timing_%.txt \
	    $(call stamps,flow/correct_model.py flow/check_views.py)
	$(PYTHON_EXE) flow/correct_model.py $(HANDOFF)/views/dtlb_$*_written.lib $(HANDOFF)/views/block_timing_$*.txt $@ \
	    > $(LOGS)/correct_model_$*.log 2>&1 || (cat $(LOGS)/correct_model_$*.log; rm -f $@; exit 1)
	@tail -n 1 $(LOGS)/correct_model_$*.log

# pins of the LEF, each Liberty and the netlist against the top module's ports, the LEF's pin shapes against the
# DEF's, and each model's port budgets against the block's own timing at its corner
check-views: handoff
	$(PYTHON_EXE) flow/check_views.py $(BUILD) > $(LOGS)/check_views.log 2>&1; status=$$?; \
	    cat $(LOGS)/check_views.log; test $$status -eq 0

# the check must fail on a LEF with one pin moved, on an SS model with it renamed, and on the SS model as written, each
# on its own item
check-views-bad: handoff
	sed -f tests/cases/view_lef_pin_moved.sed $(HANDOFF)/dtlb.lef > $(HANDOFF)/views/pin_moved.lef
	! cmp -s $(HANDOFF)/dtlb.lef $(HANDOFF)/views/pin_moved.lef
	$(PYTHON_EXE) flow/check_views.py $(BUILD) --lef $(HANDOFF)/views/pin_moved.lef > $(LOGS)/check_views_moved.log 2>&1; \
	    test $$? -eq 1
	grep -E "MISS$$|^view check" $(LOGS)/check_views_moved.log
	grep -q "^LEF pin shapes equal the DEF's .* rsp0_valid.*MISS$$" $(LOGS)/check_views_moved.log
	sed -f tests/cases/view_liberty_pin_renamed.sed $(HANDOFF)/dtlb_ss.lib > $(HANDOFF)/views/pin_renamed.lib
	! cmp -s $(HANDOFF)/dtlb_ss.lib $(HANDOFF)/views/pin_renamed.lib
	$(PYTHON_EXE) flow/check_views.py $(BUILD) --liberty $(HANDOFF)/views/pin_renamed.lib \
	    > $(LOGS)/check_views_renamed.log 2>&1; test $$? -eq 1
	grep -E "MISS$$|^view check" $(LOGS)/check_views_renamed.log
	grep -q "^Liberty SS pins .*missing rsp0_valid.*MISS$$" $(LOGS)/check_views_renamed.log
	$(PYTHON_EXE) flow/check_views.py $(BUILD) --liberty $(HANDOFF)/views/dtlb_ss_written.lib --every-port \
	    > $(LOGS)/check_views_written.log 2>&1; test $$? -eq 1
	grep -E "MISS$$|^view check" $(LOGS)/check_views_written.log
	grep -q "^SS input ats_cpl_valid .*setup budget.*MISS$$" $(LOGS)/check_views_written.log
