# checks that the sign-off command does not make, each with a bad input whose target passes only when the check
# fails on it; the Makefile includes this
CHECKS := build/checks
CHECK_THREADS := 4
KIT_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MACRO_MODELS := rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_128x64.sv

.PHONY: check-scan check-scan-bad check-four-state check-four-state-bad check-vt check-vt-bad

# scan shift through every chain of the stitched netlist; the clock tree stage orders the chains again, so its list
# belongs to the routed netlist, and the stitch's list after global placement to that stage's netlist
SCAN_CHAINS ?= $(BUILD)/cts/scan_chains.txt
SCAN_NETLIST ?= $(BUILD)/final/dtlb.v
SCAN := $(CHECKS)/scan

$(SCAN)/cell_models.v: tests/scan/cell_models.py
	@mkdir -p $(dir $@)
	python3 tests/scan/cell_models.py $(KIT_MODELS) $@

# scan_shift FOLDER CHAINS NETLIST
scan_shift = rm -f $(1)/simulation.log && mkdir -p $(1) && python3 tests/scan/scan_chains.py $(2) $(3) $(1) && \
	$(TIME) timeout 1200 $(SIM) --threads $(CHECK_THREADS) --timescale 1ns/1ps -nospecify --top scan_shift_tb \
	-I $(1) -I tests/common $(addprefix -v ,$(SCAN)/cell_models.v $(MACRO_MODELS)) $(3) tests/scan/scan_shift_tb.sv \
	> $(1)/simulation.log 2>&1

check-scan: $(SCAN)/cell_models.v
	$(call scan_shift,$(SCAN)/stitched,$(SCAN_CHAINS),$(SCAN_NETLIST)); status=$$?; \
	    grep -hE "^chain|SCAN|wall" $(SCAN)/stitched/simulation.log; \
	    test $$status -eq 0 && grep -qx "SCAN PASS" $(SCAN)/stitched/simulation.log

# a chain list with two flip-flops of chain 3 swapped, a netlist with one scan input tied low, and one with a spare
# flip-flop's scan input off its tie
check-scan-bad: $(SCAN)/cell_models.v
	@mkdir -p $(SCAN)/swapped $(SCAN)/tied $(SCAN)/spare
	awk -f tests/cases/scan_chain_swapped.awk $(SCAN_CHAINS) > $(SCAN)/swapped/scan_chains.txt
	$(call scan_shift,$(SCAN)/swapped,$(SCAN)/swapped/scan_chains.txt,$(SCAN_NETLIST)); test $$? -eq 1
	grep -hE "^chain 3|SCAN" $(SCAN)/swapped/simulation.log
	grep -Eq "^chain 3: .* [1-9][0-9]* flip-flop misses" $(SCAN)/swapped/simulation.log
	awk -f tests/cases/scan_input_tied.awk $(SCAN_NETLIST) > $(SCAN)/tied/dtlb.v
	$(call scan_shift,$(SCAN)/tied,$(SCAN_CHAINS),$(SCAN)/tied/dtlb.v); test $$? -eq 1
	grep -hE "[1-9][0-9]* output misses|SCAN" $(SCAN)/tied/simulation.log
	grep -q "SCAN FAIL: [1-9]" $(SCAN)/tied/simulation.log
	awk -f tests/cases/scan_spare_untied.awk $(SCAN_NETLIST) > $(SCAN)/spare/dtlb.v
	python3 tests/scan/scan_chains.py $(SCAN_CHAINS) $(SCAN)/spare/dtlb.v $(SCAN)/spare > $(SCAN)/spare/chains.log 2>&1; test $$? -eq 1
	cat $(SCAN)/spare/chains.log
	grep -q "spare flip-flop spare_.* has SI off a tie-low output" $(SCAN)/spare/chains.log

# four-state simulation of the RTL from X through reset, with the inputs idle
FOUR_STATE := $(CHECKS)/four_state

# four_state FOLDER RTL
four_state = rm -f $(1)/simulation.log && mkdir -p $(1) && \
	$(TIME) timeout 600 $(SIM) --threads $(CHECK_THREADS) --timescale 1ns/1ps -nospecify --top four_state_tb \
	-I tests/common $(addprefix -v ,$(KIT_MODELS) $(MACRO_MODELS)) $(2) tests/four_state/four_state_tb.sv \
	> $(1)/simulation.log 2>&1

check-four-state:
	$(call four_state,$(FOUR_STATE)/rtl,$(RTL_FILES)); status=$$?; \
	    grep -hE "^(checked|traffic|stalled)|judged|unknown in|FOUR STATE|wall" $(FOUR_STATE)/rtl/simulation.log; \
	    test $$status -eq 0 && grep -qx "FOUR STATE PASS" $(FOUR_STATE)/rtl/simulation.log

# a copy of the RTL whose invalidation ready register has no reset
check-four-state-bad:
	rm -rf $(FOUR_STATE)/patched && mkdir -p $(FOUR_STATE)/patched && cp -r rtl $(FOUR_STATE)/patched/
	patch -s -p1 -d $(FOUR_STATE)/patched < tests/cases/invalidate_ready_without_reset.patch
	$(call four_state,$(FOUR_STATE)/patched,$(addprefix $(FOUR_STATE)/patched/,$(RTL_FILES))); test $$? -eq 1
	grep -hE "unknown in|FOUR STATE" $(FOUR_STATE)/patched/simulation.log
	grep -q "^inv_req_ready unknown in cycle" $(FOUR_STATE)/patched/simulation.log

# SLVT share of the standard cells against the specification's 35%
VT_NETLIST ?= $(BUILD)/final/dtlb.v
VT_LIMIT := 35
VT_MACROS := fakeram_256x128 fakeregfile_128x64

check-vt:
	python3 tests/vt/vt_share.py $(VT_NETLIST) $(VT_LIMIT) $(VT_MACROS)

# a netlist with every second logic cell renamed to SLVT
check-vt-bad:
	@mkdir -p $(CHECKS)/vt
	awk -f tests/cases/netlist_half_slvt.awk $(VT_NETLIST) > $(CHECKS)/vt/half_slvt.v
	python3 tests/vt/vt_share.py $(CHECKS)/vt/half_slvt.v $(VT_LIMIT) $(VT_MACROS) > $(CHECKS)/vt/half_slvt.log; \
	    test $$? -eq 1
	cat $(CHECKS)/vt/half_slvt.log
	grep -q "^SLVT share .*: MISS$$" $(CHECKS)/vt/half_slvt.log
