# RELEASE 1.2: THE 1.1 GHZ SPEED GRADE
# A copy with eco/eco1.patch and then speed/pfu_1g1.patch applied holds the 1.2 RTL, constraints,
# flow and documents. It runs the flow's own targets with its build folder in $(SPEED_DIR), so
# the 1.0 tree and its database stay as they are.
SPEED_DIR := $(BUILD)/1g1
SPEED_SRC := $(SPEED_DIR)/src
SPEED_BUILD = $(abspath $(SPEED_DIR))
SPEED_MAKE = $(MAKE) -C $(SPEED_SRC) BUILD=$(SPEED_BUILD) THREADS=$(THREADS)

.PHONY: speed-src speed-copy speed-baseline

# Patched copy
# The copy is laid anew beside the old one on every call and replaces it only where its content
# differs, so that a stage running in the old copy keeps its files. Two makes that lay it at once
# take turns. The stages below rerun only when content changes.
speed-src:
	@mkdir -p $(SPEED_DIR)
	flock $(SPEED_DIR)/copy.lock $(MAKE) --no-print-directory -j1 speed-copy

speed-copy:
	rm -rf $(SPEED_SRC).new
	mkdir -p $(SPEED_SRC).new
	tar -cf - --exclude=./build --exclude=./.git . | tar -xf - -C $(SPEED_SRC).new
	cd $(SPEED_SRC).new && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/eco1.patch
	cd $(SPEED_SRC).new && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/speed/pfu_1g1.patch
	if diff -rq $(SPEED_SRC).new $(SPEED_SRC) > /dev/null 2>&1; then rm -rf $(SPEED_SRC).new; \
	  else rm -rf $(SPEED_SRC); mv $(SPEED_SRC).new $(SPEED_SRC); fi
	python3 eco/design_json.py $(SPEED_SRC)/design.json $(SPEED_SRC) > $(SPEED_DIR)/design.json

# BASELINE
# The 1.1 RTL as released, synthesized and placed at 909 ps in the frozen floorplan, and the
# routed 1.0 database timed at 909 ps. Failing and near endpoints are classed for the plan in
# doc/speed_1g1.rst.
BASELINE_DIR := $(BUILD)/1g1_baseline
BASELINE_SRC := $(BASELINE_DIR)/src
BASELINE_BUILD = $(abspath $(BASELINE_DIR))
PERIOD_909 := -e 's/^create_clock -name clk -period 1000 /create_clock -name clk -period 909 /' \
  -e 's/^set_max_delay 1000 /set_max_delay 909 /'

speed-baseline: $(PD_DIR)/8_final.odb
	rm -rf $(BASELINE_SRC)
	mkdir -p $(BASELINE_SRC)
	tar -cf - --exclude=./build --exclude=./.git . | tar -xf - -C $(BASELINE_SRC)
	cd $(BASELINE_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/eco1.patch
	sed -i $(PERIOD_909) $(BASELINE_SRC)/constraints/pfu_func.sdc
	@test "$$(grep -c -e '-period 909 ' -e '^set_max_delay 909 ' $(BASELINE_SRC)/constraints/pfu_func.sdc)" -eq 10 || \
	  { echo "the 909 ps edit does not match the constraints"; exit 1; }
	$(MAKE) -C $(BASELINE_SRC) BUILD=$(BASELINE_BUILD) THREADS=$(THREADS) place
	DESIGN_DB=$(BASELINE_BUILD)/pd/5_place.odb SDC_FILE=$(BASELINE_SRC)/constraints/pfu_func.sdc \
	  REPORT=$(BASELINE_DIR)/place_classes.txt PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  $(PNR) flow/endpoint_classes.tcl > $(BASELINE_DIR)/place_classes.log 2>&1 || { tail -n 20 $(BASELINE_DIR)/place_classes.log; exit 1; }
	sed $(PERIOD_909) constraints/pfu_func.sdc > $(BASELINE_DIR)/pfu_func_1_0.sdc
	DESIGN_DB=$(PD_DIR)/8_final.odb SPEF_FILE=$(PD_DIR)/8_final.spef SDC_FILE=$(BASELINE_DIR)/pfu_func_1_0.sdc \
	  REPORT=$(BASELINE_DIR)/route_classes.txt PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  $(PNR) flow/endpoint_classes.tcl > $(BASELINE_DIR)/route_classes.log 2>&1 || { tail -n 20 $(BASELINE_DIR)/route_classes.log; exit 1; }
	sed -n '/^class /,$$p' $(BASELINE_DIR)/place_classes.log $(BASELINE_DIR)/route_classes.log

# FLOW OF THE 1.2 LAYOUT
.PHONY: speed-place speed speed-checks speed-bench speed-mutants speed-ci speed-force

speed-place: speed-src
	$(SPEED_MAKE) place

speed: speed-src
	$(SPEED_MAKE) final

# OWN CHECKS ON THE 1.2 DATABASE
# The timing ECO's report, floorplan, corridor, pins and bit-slice columns, the four-state reset
# check of the 1.2 RTL and netlist, the scan shift through all twelve chains, the spare cells and
# every hand-off view.
SPEED_FINAL = -o $(SPEED_BUILD)/pd/8_final.odb

# The views are judged at the grade's periods, and its abstract against release 1.0's, which the
# grade must drop into the place of.
SPEED_HANDOFF = HANDOFF_PERIODS="clk 909 hclk 2500" HANDOFF_REFERENCE_LEF=$(abspath $(HANDOFF_DIR))/pfu.lef

speed-checks: speed $(HANDOFF_DIR)/pfu.lef
	$(SPEED_MAKE) timing-eco $(SPEED_FINAL)
	$(SPEED_MAKE) check-floorplan CHECK_DB=$(SPEED_BUILD)/pd/8_final.odb $(SPEED_FINAL)
	$(SPEED_MAKE) check-floorplan-bad $(SPEED_FINAL)
	$(SPEED_MAKE) check-bitslice-bad $(SPEED_FINAL)
	$(SPEED_MAKE) xcheck
	$(SPEED_MAKE) xcheck-bad
	$(SPEED_MAKE) scan-sim SCAN_NETLIST=$(SPEED_BUILD)/pd/8_final.v SCAN_DIR=$(SPEED_BUILD)/scan_sim_final $(SPEED_FINAL)
	$(SPEED_MAKE) scan-sim-bad $(SPEED_FINAL)
	$(SPEED_MAKE) walker-ready
	$(SPEED_MAKE) walker-ready-bad
	$(SPEED_MAKE) check-spares $(SPEED_FINAL)
	$(SPEED_MAKE) check-spares-bad $(SPEED_FINAL)
	$(SPEED_MAKE) handoff $(SPEED_HANDOFF) $(SPEED_FINAL)
	$(SPEED_MAKE) handoff-bad $(SPEED_HANDOFF) $(SPEED_FINAL)

# The 1.1 testbench in the copy at the grade's period, including NUM_MAD = 5
speed-bench: speed-src
	$(SPEED_MAKE) bench BENCH_PERIOD_NS=0.909
	$(SPEED_MAKE) bench-nummad5 BENCH_PERIOD_NS=0.909

# Mutants of the changed lines
# Each drawn mutant of speed/pfu_1g1_mutants.txt must be caught by a run of the 1.1 bench at the
# grade's period, or survive as listed there with its reason. The base is the 1.1 RTL of the ECO
# copy, so only lines of the 1.2 patch can be drawn, and the mutants of the clear must be refused.
SPEED_MUTANT_BASE = $(ECO_BUILD)/src/rtl

speed-mutants: speed-src eco-src
	cd $(SPEED_SRC) && python3 eco/mutants.py $(SPEED_BUILD)/mutants --list speed/pfu_1g1_mutants.txt \
	  --base $(SPEED_MUTANT_BASE) --period 0.909 -j $(MUTANT_JOBS) > $(SPEED_BUILD)/mutants.log 2>&1 || \
	  { cat $(SPEED_BUILD)/mutants.log; exit 1; }
	cat $(SPEED_BUILD)/mutants.log
	@grep -q '^clk period 0.909 ns$$' $(SPEED_BUILD)/mutants/reference/test-hits.log || \
	  { echo "the mutant run did not set the bench to 909 ps"; exit 1; }
	@if cd $(SPEED_SRC) && python3 eco/mutants.py $(SPEED_BUILD)/mutants_bad --list eco/eco1_mutants.txt \
	  --base $(SPEED_MUTANT_BASE) --period 0.909 > $(SPEED_BUILD)/mutants_bad.log 2>&1; then \
	  echo "the mutant run drew lines that release 1.2 does not change"; exit 1; fi
	@test "$$(grep -c 'is not a changed line$$' $(SPEED_BUILD)/mutants_bad.log)" -eq "$$(grep -c '^rtl/' eco/eco1_mutants.txt)" || \
	  { cat $(SPEED_BUILD)/mutants_bad.log; exit 1; }
	@test ! -d $(SPEED_BUILD)/mutants_bad/mutant01 || { echo "the mutant run built from a bad list"; exit 1; }
	@echo "the 1.1 mutants of the clear were refused against the 1.1 base"

# The sign-off command's RTL checks of the patched copy, for CI
speed-ci: speed-src
	$(SIGNOFF) run signoff/pfu_1g1.toml --only lock,design,bench --out $(BUILD)/signoff_1g1_ci -j $(THREADS)
