# TESTBENCH
# The bench is built once and run once per entry of BENCH_RUNS, where a comma separates plusargs.
# A run passes when its last line, without the simulator's own closing lines, is BENCH PASS.

BENCH_TOP := pfu_tb
BENCH_FILES := model/pfu_model.sv tb/pfu_tb_pkg.sv tb/pfu_tile_driver.sv tb/pfu_axi_memory.sv \
  tb/pfu_setup_sink.sv tb/pfu_ahb_master.sv tb/pfu_tb.sv
BENCH_RUNS := test=hits test=misses test=backpressure test=epoch test=core_reset test=fabric_reset \
  test=workload test=short_tiles test=review test=ahb test=random,seed=1 test=random,seed=2
BENCH_PERIOD_NS := 1.0
BENCH_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module $(BENCH_TOP)

# bench_build: folder, sources
define bench_build
	rm -rf $(1)/obj
	mkdir -p $(1)
	$(BENCH_VERILATOR) --Mdir $(1)/obj -o $(BENCH_TOP) $(2) > $(1)/build.log 2>&1 || \
	  { tail -n 40 $(1)/build.log; exit 1; }
endef

# bench_runs: folder, extra plusargs, expected result (PASS or FAIL), runs
define bench_runs
	@failed=0; total=0; \
	for run in $(4); do \
	  log=$(1)/$$(echo $$run | tr '=,' '-_').log; \
	  start=$$(date +%s%N); \
	  $(1)/obj/$(BENCH_TOP) $$(echo "+$$run" | sed 's/,/ +/g') $(2) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s%N); \
	  total=$$((total + (end - start) / 1000000)); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    result=PASS; \
	  else \
	    result=FAIL; \
	  fi; \
	  printf '%-24s %s %6d ms  %s\n' "$$run" $$result $$(( (end - start) / 1000000 )) "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  if [ $$result != $(3) ]; then failed=1; fi; \
	  if [ $(3) = FAIL ] && ! grep -q 'setup mismatch' $$log; then failed=1; fi; \
	done; \
	echo "all runs: $$total ms"; \
	exit $$failed
endef

# The bench sets no parameter. For another NUM_MAD the RTL is copied with the top's default
# changed, and +setup_cycles tells the bench to expect one setup every second cycle below 10.
ifeq ($(NUM_MAD),10)
BENCH_DIR := $(BUILD)/bench
BENCH_RTL := $(RTL_FILES)
else
BENCH_DIR := $(BUILD)/bench_nummad$(NUM_MAD)
BENCH_RTL := $(addprefix $(BENCH_DIR)/rtl/,$(notdir $(RTL_FILES)))
endif
BENCH_SETUP_CYCLES := $(if $(filter 10,$(NUM_MAD)),1,2)
FAULT_DIR := $(BUILD)/bench_fault

.PHONY: bench bench-nummad5 bench-fault

bench:
ifneq ($(NUM_MAD),10)
	rm -rf $(BENCH_DIR)/rtl
	mkdir -p $(BENCH_DIR)/rtl
	cp $(RTL_FILES) $(BENCH_DIR)/rtl/
	sed -i -E 's/(parameter[[:space:]]+int[[:space:]]+NUM_MAD[[:space:]]*=[[:space:]]*)10\b/\1$(NUM_MAD)/' $(BENCH_DIR)/rtl/pfu.sv
	grep -Eq 'NUM_MAD[[:space:]]*=[[:space:]]*$(NUM_MAD)\b' $(BENCH_DIR)/rtl/pfu.sv
endif
	$(call bench_build,$(BENCH_DIR),$(BENCH_RTL) $(SIM_MODELS) $(BENCH_FILES))
	$(call bench_runs,$(BENCH_DIR),+setup_cycles=$(BENCH_SETUP_CYCLES),PASS,$(BENCH_RUNS))

bench-nummad5:
	$(MAKE) --no-print-directory bench NUM_MAD=5

# The scoreboard must reject the design against a model with the edge shift of the plan's first
# draft (2^4 in place of 2^12). Every run listed here must fail with a setup mismatch.
bench-fault:
	rm -rf $(FAULT_DIR)/model
	mkdir -p $(FAULT_DIR)/model
	patch -s -o - model/pfu_model.sv tests/cases/model_edge_shift.patch > $(FAULT_DIR)/model/pfu_model.sv
	$(call bench_build,$(FAULT_DIR),$(RTL_FILES) $(SIM_MODELS) $(FAULT_DIR)/model/pfu_model.sv $(filter-out model/%,$(BENCH_FILES)))
	$(call bench_runs,$(FAULT_DIR),,FAIL,test=hits test=review)
	@echo "the scoreboard rejected the wrong model in every run"
