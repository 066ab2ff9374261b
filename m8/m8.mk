# RELEASE 1.7: THE DATA STORE ON TWO 256x256 MACROS, pfu_m8
# The 1.5 copy (the 1.3 RTL with lp/pfu_lp.patch at 1.0 ns) with the memory change of release 1.6
# on top: the synthesis script's macro list in tools/pfu_m8.patch and everything else in
# m8/pfu_m8.patch. m8/pfu_m8_resets.patch then holds the counter snapshot's acknowledge in a core
# reset and times hresetn as an AHB input, and m8/pfu_m8_docs.patch states the interface's figures
# and rules of this release that the earlier documents left vague. The copy runs the flow's own
# targets with its build folder of its own.
M8_DIR := $(BUILD)/m8
M8_SRC := $(M8_DIR)/src
M8_BUILD = $(abspath $(M8_DIR))
M8_MAKE = $(MAKE) -C $(M8_SRC) BUILD=$(M8_BUILD) THREADS=$(THREADS)
M8_PATCHES := $(LP_PATCHES) lp/pfu_lp.patch tools/pfu_m8.patch m8/pfu_m8.patch m8/pfu_m8_resets.patch m8/pfu_m8_docs.patch

.PHONY: m8-src m8-copy

# Patched copy
# As for the other copies, a new copy replaces the old one only where its content differs.
m8-src:
	@mkdir -p $(M8_DIR)
	flock $(M8_DIR)/copy.lock $(MAKE) --no-print-directory -j1 m8-copy

m8-copy:
	rm -rf $(M8_SRC).new
	mkdir -p $(M8_SRC).new
	tar -cf - --exclude=./build --exclude=./.git . | tar -xf - -C $(M8_SRC).new
	for p in $(M8_PATCHES); do (cd $(M8_SRC).new && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$$p) || exit 1; done
	if diff -rq $(M8_SRC).new $(M8_SRC) > /dev/null 2>&1; then rm -rf $(M8_SRC).new; \
	  else rm -rf $(M8_SRC); mv $(M8_SRC).new $(M8_SRC); fi
	python3 eco/design_json.py $(M8_SRC)/design.json $(M8_SRC) > $(M8_DIR)/design.json

# FLOW OF THE LAYOUT
.PHONY: m8-synth m8-place m8 m8-frame

m8-synth: m8-src
	$(M8_MAKE) synth

m8-place: m8-src
	$(M8_MAKE) place

m8: m8-src m8-frame
	$(M8_MAKE) final

# The outline and pins of release 1.0's routed design with no cells, for the sign-off command's
# frozen check, which cannot read the 1.0 DEF with the macros of this level
m8-frame: $(PD_DIR)/8_final.odb
	@mkdir -p $(M8_DIR)
	python3 m8/frame_def.py $(PD_DIR)/8_final.def > $(M8_DIR)/frame_1_0.def

# SRAM CLOCK GATES
# The three gated wrappers of the copy against an ungated reference, as for release 1.5, with
# the 256x256 wrapper in place of the 256x128 one and a scan shift phase: in shift every gate
# stays open and no write lands. The test must fail on wrappers whose gate stays open, that are
# clocked only for writes, that write in shift and whose gate closes in shift. The bench's gate
# audit covers the eight macros of the block.
M8_GATE_DIR := $(BUILD)/m8_sram_gate
M8_GATE_MODELS = $(addprefix $(M8_SRC)/sim/,pfu_ram_model.sv fakeram7_64x21.sv fakeram7_256x256.sv fakeram7_64x256.sv ICGx2_ASAP7_75t_L.sv)
M8_GATE_WRAPPERS := pfu_sram_64x21.sv pfu_sram_256x256.sv pfu_sram_64x256.sv

.PHONY: m8-sram-gate m8-sram-gate-bad

# m8_gate_run: folder with the wrappers, log
define m8_gate_run
printf '%s\n' $(M8_SRC)/rtl/pfu_clock_gate.sv $(addprefix $(1)/,$(M8_GATE_WRAPPERS)) $(M8_GATE_MODELS) \
  $(M8_SRC)/tests/lp/pfu_sram_gate_tb.sv > $(2).f && $(call sim_rtl,$(2).f,pfu_sram_gate_tb,$(2),) && grep -q '^SRAM GATE PASS' $(2)
endef

m8-sram-gate: m8-src
	@mkdir -p $(M8_GATE_DIR)
	$(call m8_gate_run,$(M8_SRC)/rtl,$(M8_GATE_DIR)/gate.log) || { tail -n 20 $(M8_GATE_DIR)/gate.log; exit 1; }
	grep -E '^(tag|data|fill):|PASS' $(M8_GATE_DIR)/gate.log

m8-sram-gate-bad: m8-src
	@for case in tests/lp/gate_open tests/lp/gate_writes_only m8/shift_write m8/shift_closed; do \
	  name=$$(basename $$case); rm -rf $(M8_GATE_DIR)/$$name && mkdir -p $(M8_GATE_DIR)/$$name; \
	  for file in $(M8_GATE_WRAPPERS); do sed -f $$case.sed $(M8_SRC)/rtl/$$file > $(M8_GATE_DIR)/$$name/$$file; \
	    test "$$(diff $(M8_SRC)/rtl/$$file $(M8_GATE_DIR)/$$name/$$file | grep -c '^<')" -eq 1 || \
	      { echo "$$name: the edit does not apply to exactly one line of $$file"; exit 1; }; done; \
	  if $(call m8_gate_run,$(M8_GATE_DIR)/$$name,$(M8_GATE_DIR)/$$name/gate.log); then \
	    echo "$$name: the SRAM gate test passed"; exit 1; fi; \
	  grep -E '^ERROR' $(M8_GATE_DIR)/$$name/gate.log | head -n 3; \
	done
	grep -q '^ERROR macro edges differ from enabled cycles' $(M8_GATE_DIR)/gate_open/gate.log
	grep -q '^ERROR tag read returned' $(M8_GATE_DIR)/gate_writes_only/gate.log
	grep -q '^ERROR [a-z]* read returned' $(M8_GATE_DIR)/shift_write/gate.log
	grep -q '^ERROR macro edges differ from enabled cycles' $(M8_GATE_DIR)/shift_closed/gate.log

# MUTANTS OF THE CHANGED LINES
# Each drawn mutant of m8/pfu_m8_mutants.txt must be caught by a run of the bench at 1.0 ns with
# the gate audit, or survive as listed there with its reason. The base is the 1.5 RTL, so only
# lines of the memory patch can be drawn, and the 1.5 mutants must be refused.
M8_MUTANT_BASE = $(LP_BUILD)/src/rtl

.PHONY: m8-mutants
m8-mutants: m8-src lp-src
	cd $(M8_SRC) && python3 eco/mutants.py $(M8_BUILD)/mutants --list m8/pfu_m8_mutants.txt \
	  --base $(M8_MUTANT_BASE) --period 1.0 --files tests/lp/pfu_gate_audit.sv -j $(MUTANT_JOBS) > $(M8_BUILD)/mutants.log 2>&1 || \
	  { cat $(M8_BUILD)/mutants.log; exit 1; }
	cat $(M8_BUILD)/mutants.log
	@grep -q '^clk period 1.000 ns$$' $(M8_BUILD)/mutants/reference/test-hits.log || \
	  { echo "the mutant run did not set the bench to 1.0 ns"; exit 1; }
	@if cd $(M8_SRC) && python3 eco/mutants.py $(M8_BUILD)/mutants_bad --list lp/pfu_lp_mutants.txt \
	  --base $(M8_MUTANT_BASE) --period 1.0 > $(M8_BUILD)/mutants_bad.log 2>&1; then \
	  echo "the mutant run drew lines that releases 1.6 and 1.7 do not change"; exit 1; fi
	@test ! -d $(M8_BUILD)/mutants_bad/mutant01 || { echo "the mutant run built from a bad list"; exit 1; }
	@echo "the 1.5 mutants were refused against the 1.5 base"

# TABLES
# The spare table of the copy must be what its generator writes from the floorplan of this level and
# bit-slice report.
.PHONY: m8-spares-table
m8-spares-table: m8-src
	$(M8_MAKE) $(M8_BUILD)/pd/4_bitslice.odb
	python3 $(M8_SRC)/flow/spare_table.py $(M8_DIR)/pd/1_floorplan.def $(M8_DIR)/pd/reports/bitslice.txt \
	  > $(M8_DIR)/spares.csv 2> $(M8_DIR)/spares.log || { cat $(M8_DIR)/spares.log; exit 1; }
	tail -n +2 $(M8_DIR)/spares.csv > $(M8_DIR)/spares_rows.csv
	tail -n +2 $(M8_SRC)/flow/spares.csv > $(M8_DIR)/spares_table_rows.csv
	@cmp -s $(M8_DIR)/spares_rows.csv $(M8_DIR)/spares_table_rows.csv || \
	  { diff $(M8_DIR)/spares_rows.csv $(M8_DIR)/spares_table_rows.csv | head; echo "the copy's spare table is not what its generator writes"; exit 1; }
	@echo "the spare table is what its generator writes"

# OWN CHECKS ON THE ROUTED DATABASE
# As for release 1.5: the timing ECO's report, floorplan, corridor, pins and bit-slice columns,
# the four-state reset check, the scan shift through all twelve chains, walker ready, the spares
# and every hand-off view at 1.0 ns, each with its bad input, and the abstract against release
# 1.1's. Then the SRAM gate test, the tree and gate reports and the hold buffers by cause.
M8_FINAL = -o $(M8_BUILD)/pd/8_final.odb
M8_HANDOFF = HANDOFF_PERIODS="clk 1000 hclk 2500" HANDOFF_REFERENCE_LEF=$(ECO_BUILD)/handoff/pfu.lef
M8_REPORTS = CLOCK_REPORT_DB=$(M8_DIR)/pd/8_final.odb CLOCK_REPORT_SPEF=$(M8_DIR)/pd/8_final.spef \
  CLOCK_REPORT_DIR=$(M8_DIR)/clock PD_SDC=$(M8_SRC)/constraints/pfu_func.sdc

.PHONY: m8-checks m8-bench m8-saturation m8-ci m8-gate-audit m8-reports
m8-checks: m8
	test -f $(ECO_DIR)/handoff/pfu.lef || $(MAKE) eco-handoff
	$(MAKE) m8-spares-table
	$(M8_MAKE) timing-eco $(M8_FINAL)
	$(M8_MAKE) check-floorplan CHECK_DB=$(M8_BUILD)/pd/8_final.odb $(M8_FINAL)
	$(M8_MAKE) check-floorplan-bad $(M8_FINAL)
	$(M8_MAKE) check-bitslice-bad $(M8_FINAL)
	$(M8_MAKE) xcheck
	$(M8_MAKE) xcheck-bad
	$(M8_MAKE) scan-sim SCAN_NETLIST=$(M8_BUILD)/pd/8_final.v SCAN_DIR=$(M8_BUILD)/scan_sim_final $(M8_FINAL)
	$(M8_MAKE) scan-sim-bad $(M8_FINAL)
	$(M8_MAKE) walker-ready
	$(M8_MAKE) walker-ready-bad
	$(M8_MAKE) check-spares $(M8_FINAL)
	$(M8_MAKE) check-spares-bad $(M8_FINAL)
	$(M8_MAKE) handoff $(M8_HANDOFF) $(M8_FINAL)
	$(M8_MAKE) handoff-bad $(M8_HANDOFF) $(M8_FINAL)
	$(MAKE) m8-sram-gate
	$(MAKE) m8-sram-gate-bad
	$(MAKE) m8-reports

m8-reports: m8
	$(MAKE) clock-report gate-report $(M8_REPORTS)
	$(MAKE) gate-report-bad

# The bench in the copy at 1.0 ns, including NUM_MAD = 5
m8-bench: m8-src
	$(M8_MAKE) bench BENCH_PERIOD_NS=1.0
	$(M8_MAKE) bench-nummad5 BENCH_PERIOD_NS=1.0

# The counter limits at 1.0 ns, and the same run on an error count that wraps
m8-saturation: m8-src
	$(M8_MAKE) bench-saturation BENCH_PERIOD_NS=1.0
	$(M8_MAKE) bench-saturation-bad BENCH_PERIOD_NS=1.0

# COUNTER READS IN A CORE RESET
# The core reset run of the bench on the copy with the counter crossing of release 1.6, whose
# acknowledge follows the request through the reset, must fail on a counter read that falls to 0
# while rst_n is held low.
M8_COUNTER_BAD_DIR := $(M8_BUILD)/bench_counter_reads_bad

.PHONY: m8-counter-reads-bad
m8-counter-reads-bad: m8-src lp-src
	rm -rf $(M8_COUNTER_BAD_DIR)
	mkdir -p $(M8_COUNTER_BAD_DIR)
	cp -r $(M8_SRC) $(M8_COUNTER_BAD_DIR)/src
	cp $(LP_BUILD)/src/rtl/pfu_cdc.sv $(M8_COUNTER_BAD_DIR)/src/rtl/pfu_cdc.sv
	@! cmp -s $(M8_COUNTER_BAD_DIR)/src/rtl/pfu_cdc.sv $(M8_SRC)/rtl/pfu_cdc.sv || { echo "the 1.6 counter crossing equals the copy's"; exit 1; }
	@if $(MAKE) -C $(M8_COUNTER_BAD_DIR)/src BUILD=$(M8_COUNTER_BAD_DIR) BENCH_RUNS=test=core_reset BENCH_PERIOD_NS=1.0 bench \
	  > $(M8_COUNTER_BAD_DIR)/bench.log 2>&1; then echo "the core reset run passed the 1.6 counter crossing"; exit 1; fi
	grep '^ERROR' $(M8_COUNTER_BAD_DIR)/bench/test-core_reset.log | head -n 4
	@grep -q 'core_reset_counter_reads hold 40: register 0c reads 00000000 in the reset' $(M8_COUNTER_BAD_DIR)/bench/test-core_reset.log
	@echo "the core reset run rejected the 1.6 counter crossing"

# The bench with the gate audit of all eight SRAM gates and the register gates bound into it
m8-gate-audit: m8-src
	$(MAKE) -C $(M8_SRC) -f Makefile -f $(abspath $(M8_SRC))/tests/lp/audit.mk BUILD=$(M8_BUILD)/gate_audit \
	  THREADS=$(THREADS) BENCH_PERIOD_NS=1.0 bench
	@for log in $(M8_BUILD)/gate_audit/bench/test-*.log; do grep -q '^- gate audit: macro edges against enabled cycles' $$log || \
	  { echo "no gate audit in $$log"; exit 1; }; done
	grep -h '^- gate audit' $(M8_BUILD)/gate_audit/bench/test-*.log | sort | uniq -c | sort -rn | head -n 4

# The sign-off command's RTL checks of the patched copy, its placement with the constraint check
# of the placement stage, and the early sign-off of the placed copy, for CI
m8-ci: m8-src
	$(SIGNOFF) run signoff/pfu_m8.toml --only lock,design,bench --out $(BUILD)/signoff_m8_ci -j $(THREADS)
	$(MAKE) m8-place
	$(SIGNOFF) run signoff/pfu_m8.toml --early $(M8_DIR)/pd/5_place.def --out $(BUILD)/signoff_m8_early -j $(THREADS)

# PICTURES
# The routed block, and a close view of the pin edge of u_data1 with its channel and the facing
# pins of u_fill1.
M8_PICTURE_TOOL ?= openroad -gui

$(M8_DIR)/pd/pin_edge.png: $(M8_DIR)/pd/8_final.odb m8/pin_edge_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(M8_DIR)/pd/8_final.def EDGE_IMAGE=$@ \
	  $(M8_PICTURE_TOOL) m8/pin_edge_picture.tcl > $(M8_DIR)/pd/pin_edge_picture.log 2>&1 || \
	  { tail -n 5 $(M8_DIR)/pd/pin_edge_picture.log; exit 1; }
	@test -s $@ || { echo "no picture was written"; exit 1; }

.PHONY: m8-picture m8-edge-congestion
m8-picture: $(M8_DIR)/pd/pin_edge.png

# The routing congestion in front of both pin edges of the placed design, with the global route's
# final overflow, which the target prints and without which it fails
m8-edge-congestion: m8-place
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(M8_DIR)/pd/5_place.def \
	  IMAGE_PREFIX=$(M8_DIR)/pd/edge_congestion IMAGE_WIDTH=480 $(M8_PICTURE_TOOL) m8/edge_congestion.tcl \
	  > $(M8_DIR)/pd/edge_congestion.log 2>&1 || { tail -n 5 $(M8_DIR)/pd/edge_congestion.log; exit 1; }
	@! grep -q 'GUI-0066' $(M8_DIR)/pd/edge_congestion.log || { echo "the heat map was empty"; exit 1; }
	grep -A 12 'GRT-0096' $(M8_DIR)/pd/edge_congestion.log | grep -E '^Total ' || \
	  { echo "no final congestion report in $(M8_DIR)/pd/edge_congestion.log"; exit 1; }

# POWER BY GROUP AGAINST 1.5
# The sign-off power tables of 1.5 and of this level by unit and kind, with the data macros apart.
M8_SIGNOFF_DIR ?= $(BUILD)/signoff/pfu_m8

.PHONY: m8-power-table
m8-power-table:
	python3 lp/power_table.py $(LP_SIGNOFF_DIR)/power/instances.tsv $(LP_DIR)/pd/8_final.v > $(M8_DIR)/power_table_1_5.txt
	python3 lp/power_table.py $(M8_SIGNOFF_DIR)/power/instances.tsv $(M8_DIR)/pd/8_final.v > $(M8_DIR)/power_table.txt
	paste -d '|' $(M8_DIR)/power_table_1_5.txt $(M8_DIR)/power_table.txt

# READ DATA WIRES
# Distance, routed length and late delay at the slow corner from every read data pin of the data
# SRAMs to its register, with the five worst of each. The report must stop on release 1.5's
# database, whose two first data SRAMs have only 256 read data pins.
M8_PIN_WIRES = PLATFORM_DIR=$(PLATFORM_DIR) CORNER=SS $(PNR) m8/pin_wires.tcl

.PHONY: m8-pin-wires m8-pin-wires-bad
m8-pin-wires: m8
	DESIGN_DB=$(M8_DIR)/pd/8_final.odb SPEF_FILE=$(M8_DIR)/pd/8_final.spef SDC_FILE=$(M8_SRC)/constraints/pfu_func.sdc \
	  REPORT=$(M8_DIR)/pin_wires_SS.txt $(M8_PIN_WIRES) > $(M8_DIR)/pin_wires.log 2>&1 || { tail -n 5 $(M8_DIR)/pin_wires.log; exit 1; }
	cat $(M8_DIR)/pin_wires_SS.txt

m8-pin-wires-bad: lp
	@if DESIGN_DB=$(LP_DIR)/pd/8_final.odb SPEF_FILE=$(LP_DIR)/pd/8_final.spef SDC_FILE=$(LP_SRC)/constraints/pfu_func.sdc \
	  REPORT=$(M8_DIR)/pin_wires_bad.txt $(M8_PIN_WIRES) > $(M8_DIR)/pin_wires_bad.log 2>&1; then \
	  echo "the read data wire report passed release 1.5's database"; exit 1; fi
	grep -q 'found 256 read data pins, expected 512' $(M8_DIR)/pin_wires_bad.log
	@echo "the read data wire report refused release 1.5's database"
