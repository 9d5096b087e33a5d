# eqcheck proof that the netlist after global placement equals the RTL, in functional mode; the Makefile includes this.
# EQUIVALENCE_NETLIST takes another netlist of the same synthesis, such as the routed one, EQUIVALENCE_SYNTHESIS the
# synthesized netlist that it came from, and EQUIVALENCE a folder of its own for the run
EQUIVALENCE ?= build/ci/equivalence
EQUIVALENCE_NETLIST ?= $(BUILD)/global_place/dtlb.v
EQUIVALENCE_SYNTHESIS ?= $(BUILD)/synth/dtlb.v
EQUIVALENCE_INPUTS := $(EQUIVALENCE)/in
LIBERTY_FOLDER := /opt/orfs/flow/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBERTY := $(foreach vt,L R,$(addprefix $(LIBERTY_FOLDER)/asap7sc7p5t_, \
	SEQ_$(vt)VT_SS_nldm_220123.lib INVBUF_$(vt)VT_SS_nldm_220122.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
	AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz)) \
	$(LIBERTY_FOLDER)/fakeram_256x128.lib $(LIBERTY_FOLDER)/fakeregfile_128x64.lib
comma := ,
empty :=
space := $(empty) $(empty)
EQUIVALENCE_LIBERTY_LIST := $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(EQUIVALENCE_LIBERTY)))

.PHONY: equivalence equivalence-bad

# synthesis once more with its inner stages, which guide the proof; its netlist must be the flow's, byte for byte
$(EQUIVALENCE_INPUTS)/stages/ladder.txt: $(call stamps,$(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SCRIPT) constraints/dtlb_func.sdc tools/synth_stages.tcl) $(EQUIVALENCE_SYNTHESIS)
	rm -rf $(EQUIVALENCE_INPUTS)/stages $(EQUIVALENCE)/synth
	@mkdir -p $(EQUIVALENCE_INPUTS)
	$(SYNTH) tools/synth_stages.tcl $(DESIGN_JSON) $(EQUIVALENCE)/synth $(EQUIVALENCE_INPUTS)/stages > $(EQUIVALENCE)/synth.log 2>&1 \
	    || (tail -20 $(EQUIVALENCE)/synth.log; exit 1)
	cmp $(EQUIVALENCE)/synth/dtlb.v $(EQUIVALENCE_SYNTHESIS)

# the reference without the scan outputs, which the RTL ties low and the chains will drive
$(EQUIVALENCE_INPUTS)/reference.v: $(call stamps,$(DESIGN_JSON) $(RTL_FILES))
	@mkdir -p $(EQUIVALENCE_INPUTS)
	$(SYNTH) ref --top dtlb $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) --remove-port scan_out --threads $(THREADS) \
	    --findings $(EQUIVALENCE)/reference.findings -o $@ $(RTL_FILES) > $(EQUIVALENCE)/reference.log 2>&1 \
	    || (tail -20 $(EQUIVALENCE)/reference.log; exit 1)

# the netlist after global placement is written with its database
$(EQUIVALENCE_INPUTS)/netlist.v: $(if $(filter $(BUILD)/global_place/dtlb.v,$(EQUIVALENCE_NETLIST)),$(BUILD)/global_place/dtlb.odb,$(EQUIVALENCE_NETLIST)) \
	    tools/netlist_without_output.py
	@mkdir -p $(EQUIVALENCE_INPUTS)
	python3 tools/netlist_without_output.py $(EQUIVALENCE_NETLIST) scan_out $@

# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in the real folder
# with its inputs one below; only exit 0 is a proof
equivalence: $(EQUIVALENCE_INPUTS)/stages/ladder.txt $(EQUIVALENCE_INPUTS)/reference.v $(EQUIVALENCE_INPUTS)/netlist.v
	@sed "s|@liberty@|$(EQUIVALENCE_LIBERTY_LIST)|; s|@threads@|$(THREADS)|" tools/equivalence.yaml > $(EQUIVALENCE)/job.yaml
	cd $$(realpath $(EQUIVALENCE)) || exit 1; rm -f report.json eqcheck.log; \
	    $(TIME) $(EQUIV) job.yaml > eqcheck.out 2>&1; status=$$?; grep -h "Verdict\|wall" eqcheck.out; test $$status -eq 0

# the proof must fail on a netlist with one gate swapped; that takes three minutes
equivalence-bad: $(EQUIVALENCE_INPUTS)/stages/ladder.txt $(EQUIVALENCE_INPUTS)/reference.v $(EQUIVALENCE_INPUTS)/netlist.v
	sed -f tests/cases/netlist_gate_swapped.sed $(EQUIVALENCE_INPUTS)/netlist.v > $(EQUIVALENCE_INPUTS)/netlist_bad.v
	! cmp -s $(EQUIVALENCE_INPUTS)/netlist.v $(EQUIVALENCE_INPUTS)/netlist_bad.v
	@sed "s|@liberty@|$(EQUIVALENCE_LIBERTY_LIST)|; s|@threads@|$(THREADS)|; s|in/netlist\.v|in/netlist_bad.v|; \
	    s|report\.json|report_bad.json|; s|eqcheck\.log|eqcheck_bad.log|" tools/equivalence.yaml > $(EQUIVALENCE)/job_bad.yaml
	cd $$(realpath $(EQUIVALENCE)) || exit 1; rm -f report_bad.json eqcheck_bad.log; \
	    $(TIME) $(EQUIV) job_bad.yaml > eqcheck_bad.out 2>&1; status=$$?; grep -h "Verdict\|wall" eqcheck_bad.out; test $$status -eq 1
