include tools/tools.mk

DESIGN_JSON ?= designs/dtlb.json
BUILD := build/dtlb
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
PYTHON_EXE ?= python3
TIME := /usr/bin/time -f "%e s wall, %M kB peak"

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
FLOW_COMMON := flow/libraries.tcl flow/timing_setup.tcl constraints/dtlb_func.sdc
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/power.tcl flow/guides.tcl

.PHONY: synth floorplan place check-floorplan check-floorplan-bad pictures FORCE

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
$(BUILD)/place/dtlb.odb: $(call stamps,$(BUILD)/floorplan/dtlb.odb $(FLOW_COMMON) flow/place.tcl)
	@mkdir -p $(LOGS)
	$(TIME) $(PNR) flow/place.tcl > $(LOGS)/place.log 2>&1 || (tail -20 $(LOGS)/place.log; exit 1)
	@grep -E "^(worst slack|tns)" $(LOGS)/place.log

# utilisation as the specification defines it on the floorplan, everything else on the placed design
check-floorplan: $(BUILD)/floorplan/dtlb.odb $(BUILD)/place/dtlb.odb
	CHECK_DATABASE=$(BUILD)/floorplan/dtlb.odb CHECK_UTILISATION_MAX=52 $(PNR) flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E "pass$$|MISS$$|^core|^floorplan check|^  " $(LOGS)/check_floorplan.log; test $$status -eq 0
	CHECK_DATABASE=$(BUILD)/place/dtlb.odb CHECK_UTILISATION_MAX=60 $(PNR) flow/check_floorplan.tcl > $(LOGS)/check_placement.log 2>&1; \
	    status=$$?; grep -E "pass$$|MISS$$|^core|^floorplan check|^  " $(LOGS)/check_placement.log; test $$status -eq 0

# the check must fail on a floorplan with a macro turned R180
check-floorplan-bad: $(BUILD)/floorplan/dtlb.odb
	CHECK_DATABASE=$(BUILD)/floorplan/dtlb.odb CHECK_UTILISATION_MAX=52 CHECK_EDIT=tests/cases/floorplan_macro_r180.tcl \
	    $(PNR) flow/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; \
	    status=$$?; grep -E "MISS$$|^floorplan check" $(LOGS)/check_floorplan_bad.log; test $$status -eq 1

# layout pictures for the documents, written only on request
pictures: $(BUILD)/place/dtlb.odb
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$USER PICTURE_STAGE=place PICTURE_FOLDER=doc/images \
	    openroad -threads $(THREADS) -no_init -exit flow/picture.tcl > $(LOGS)/pictures.log 2>&1
	$(PYTHON_EXE) flow/density_map.py $(BUILD)/place/density.csv doc/images/dtlb_place_density.png
