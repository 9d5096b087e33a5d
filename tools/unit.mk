# make -f tools/unit.mk ring-node, from the repository root

KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_BUILD = build/periphery/unit
RING_NODE_FILES = rtl/dtlb_ring_node.sv rtl/dtlb_config_sync.sv rtl/dtlb_counters.sv rtl/dtlb_clock_gate.sv \
	rtl/dtlb_synchronizer.sv rtl/dtlb_reset_synchronizer.sv tests/unit/ring_node_tb.sv
RING_NODE_SIM = poppy sim --threads 1 --timescale 1ns/1ps --top ring_node_tb -v $(KIT_CELLS) $(RING_NODE_FILES)
SEEDS = 1 2 3 4

.PHONY: ring-node ring-node-wrong periphery-lint

ring-node:
	mkdir -p $(UNIT_BUILD)
	for seed in $(SEEDS); do \
	  $(RING_NODE_SIM) --seed $$seed > $(UNIT_BUILD)/ring_node_seed$$seed.log 2>&1 || exit 1; \
	  tail -n 1 $(UNIT_BUILD)/ring_node_seed$$seed.log | grep -qx 'BENCH PASS' || exit 1; \
	  grep -h 'FIGURE\|checks' $(UNIT_BUILD)/ring_node_seed$$seed.log; \
	done

# the testbench must fail on a wrong expected identity
ring-node-wrong:
	mkdir -p $(UNIT_BUILD)
	! $(RING_NODE_SIM) --seed 1 +wrong_identity > $(UNIT_BUILD)/ring_node_wrong.log 2>&1
	grep 'BENCH FAIL: read 0000' $(UNIT_BUILD)/ring_node_wrong.log

PERIPHERY_MODULES = dtlb_bus_pipeline dtlb_synchronizer dtlb_reset_synchronizer dtlb_clock_gate dtlb_array_way \
	dtlb_payload_half dtlb_ring_node dtlb_config_sync dtlb_counters
PERIPHERY_FILES = $(addprefix rtl/,$(addsuffix .sv,$(PERIPHERY_MODULES)))
MACRO_MODELS = rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_128x64.sv
LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LINT_BUILD = build/periphery/lint

# kit cells: the simulator model for Verilator, a port declaration for synthesis lint, Liberty for elaboration
periphery-lint:
	mkdir -p $(LINT_BUILD)
	printf '`verilator_config\nlint_off -file "%s"\n' "$(KIT_CELLS)" > $(LINT_BUILD)/kit.vlt
	printf 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\nendmodule\n' > $(LINT_BUILD)/kit_cells.v
	for top in $(PERIPHERY_MODULES) fakeram_256x128 fakeregfile_128x64; do \
	  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps $(LINT_BUILD)/kit.vlt $(PERIPHERY_FILES) \
	    $(MACRO_MODELS) -v $(KIT_CELLS) --top-module $$top || exit 1; \
	done
	for top in $(PERIPHERY_MODULES); do \
	  gatesyn lint --top $$top --rules chip --portable --empty-blackboxes --threads 4 --ours $(LINT_BUILD)/kit_cells.v \
	    $(addprefix --ours ,$(MACRO_MODELS)) $(PERIPHERY_FILES) > $(LINT_BUILD)/$$top.lint.log 2>&1 || exit 1; \
	  gatesyn elab --top $$top --threads 4 --lib $(LIBERTY)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	    --lib $(LIBERTY)/fakeram_256x128.lib --lib $(LIBERTY)/fakeregfile_128x64.lib \
	    -o $(LINT_BUILD)/$$top.elab.sv $(PERIPHERY_FILES) > $(LINT_BUILD)/$$top.elab.log 2>&1 || exit 1; \
	done
	@echo "periphery lint and elaboration passed"
