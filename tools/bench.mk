# top-level testbench in Verilator, from the repository root:
#   make -f tools/bench.mk bench-run TEST=ordering SEED=1     one run
#   make -f tools/bench.mk bench-all                          every run of the sign-off list
#   make -f tools/bench.mk bench-other BENCH_OTHER_RUNS=...   runs outside it, side by side, as CI runs them
# the sign-off command builds and runs the same bench itself; these targets are for work on one run

BENCH_DESIGN_JSON ?= designs/dtlb.json
BENCH_BUILD ?= build/bench/make
BENCH_KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BENCH_DESIGN_JSON))
BENCH_MACROS = rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_128x64.sv
BENCH_FILES = tb/dtlb_reference.sv tb/dtlb_tb.sv
BENCH_RUNS = workload:1 random:1 random:2 ordering:1 permissions:1 latency:1 deadlock:1 invalidate:1 \
	main_reset:1 ring_reset:1 ring:1 merge:1
TEST ?= workload
SEED ?= 1
PERIOD_NS ?= 1
BENCH_OPTIMIZE ?= OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0

.PHONY: bench-build bench-run bench-all

$(BENCH_BUILD)/obj/bench: $(BENCH_FILES) $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_DESIGN_JSON)
	mkdir -p $(BENCH_BUILD)
	printf '`verilator_config\nlint_off -file "%s"\n' "$(BENCH_KIT_CELLS)" > $(BENCH_BUILD)/kit.vlt
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-SPECIFYIGN \
	    --x-initial unique --x-assign unique --top-module dtlb_tb -o bench -j 4 --Mdir $(BENCH_BUILD)/obj \
	    -MAKEFLAGS "$(BENCH_OPTIMIZE)" $(BENCH_BUILD)/kit.vlt -v $(BENCH_KIT_CELLS) \
	    $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	    || (grep %Error $(BENCH_BUILD)/build.log | head -20; exit 1)

bench-build: $(BENCH_BUILD)/obj/bench

bench-run: $(BENCH_BUILD)/obj/bench
	$(BENCH_BUILD)/obj/bench +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) > $(BENCH_BUILD)/$(TEST)_$(SEED).log 2>&1; \
	    grep -h '^error\|^FIGURE\|^BENCH' $(BENCH_BUILD)/$(TEST)_$(SEED).log | head -40; \
	    tail -n 20 $(BENCH_BUILD)/$(TEST)_$(SEED).log | grep -qx 'BENCH PASS'

# the runs $(1), $(2) at a time, then each one's last BENCH line; a run without one fails
define bench_runs
printf '%s\n' $(1) | xargs -P $(2) -I RUN sh -c 'test=$${0%%:*}; seed=$${0##*:}; \
    $(BENCH_BUILD)/obj/bench +test=$$test +seed=$$seed +period_ns=$(PERIOD_NS) > $(BENCH_BUILD)/$${test}_$$seed.log 2>&1; \
    true' RUN
status=0; for run in $(1); do \
  test=$${run%%:*}; seed=$${run##*:}; \
  verdict=$$(grep -h '^BENCH' $(BENCH_BUILD)/$${test}_$$seed.log | tail -n 1); \
  echo "test=$$test,seed=$$seed: $${verdict:-no verdict}"; \
  [ "$$verdict" = "BENCH PASS" ] || status=1; \
done; exit $$status
endef

bench-all: $(BENCH_BUILD)/obj/bench
	$(call bench_runs,$(BENCH_RUNS),1)

# runs outside the sign-off list, BENCH_JOBS at a time
BENCH_OTHER_RUNS ?= way_choice:1 protocol:1
BENCH_JOBS ?= 4
.PHONY: bench-other
bench-other: $(BENCH_BUILD)/obj/bench
	$(call bench_runs,$(BENCH_OTHER_RUNS),$(BENCH_JOBS))
