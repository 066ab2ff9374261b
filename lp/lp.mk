# RELEASE 1.5: POWER RECOVERY, pfu_lp
# A copy with eco/eco1.patch, speed/pfu_1g1.patch and eco/eco2.patch applied holds the 1.3 RTL,
# testbench and flow. lp/lp_base.patch takes its constraints and design description back to
# 1.000 ns and its spare table back to the whole 1.2 table, which gives the baseline: the 1.3
# function at 1.0 GHz in 1.1's outline with no power change. lp/pfu_lp.patch then holds the power
# changes. Each copy runs the flow's own targets with its build folder of its own.
LP_BASE_DIR := $(BUILD)/lp_base
LP_BASE_SRC := $(LP_BASE_DIR)/src
LP_BASE_BUILD = $(abspath $(LP_BASE_DIR))
LP_BASE_MAKE = $(MAKE) -C $(LP_BASE_SRC) BUILD=$(LP_BASE_BUILD) THREADS=$(THREADS)
LP_DIR := $(BUILD)/lp
LP_SRC := $(LP_DIR)/src
LP_BUILD = $(abspath $(LP_DIR))
LP_MAKE = $(MAKE) -C $(LP_SRC) BUILD=$(LP_BUILD) THREADS=$(THREADS)
LP_PATCHES := eco/eco1.patch speed/pfu_1g1.patch eco/eco2.patch lp/lp_base.patch

.PHONY: lp-base-src lp-base-copy lp-src lp-copy

# Patched copies
# As for the other copies, a new copy replaces the old one only where its content differs.
lp-base-src:
	@mkdir -p $(LP_BASE_DIR)
	flock $(LP_BASE_DIR)/copy.lock $(MAKE) --no-print-directory -j1 lp-base-copy

lp-base-copy:
	rm -rf $(LP_BASE_SRC).new
	mkdir -p $(LP_BASE_SRC).new
	tar -cf - --exclude=./build --exclude=./.git . | tar -xf - -C $(LP_BASE_SRC).new
	for p in $(LP_PATCHES); do (cd $(LP_BASE_SRC).new && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$$p) || exit 1; done
	if diff -rq $(LP_BASE_SRC).new $(LP_BASE_SRC) > /dev/null 2>&1; then rm -rf $(LP_BASE_SRC).new; \
	  else rm -rf $(LP_BASE_SRC); mv $(LP_BASE_SRC).new $(LP_BASE_SRC); fi
	python3 eco/design_json.py $(LP_BASE_SRC)/design.json $(LP_BASE_SRC) > $(LP_BASE_DIR)/design.json

lp-src:
	@mkdir -p $(LP_DIR)
	flock $(LP_DIR)/copy.lock $(MAKE) --no-print-directory -j1 lp-copy

lp-copy:
	rm -rf $(LP_SRC).new
	mkdir -p $(LP_SRC).new
	tar -cf - --exclude=./build --exclude=./.git . | tar -xf - -C $(LP_SRC).new
	for p in $(LP_PATCHES) lp/pfu_lp.patch; do (cd $(LP_SRC).new && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$$p) || exit 1; done
	if diff -rq $(LP_SRC).new $(LP_SRC) > /dev/null 2>&1; then rm -rf $(LP_SRC).new; \
	  else rm -rf $(LP_SRC); mv $(LP_SRC).new $(LP_SRC); fi
	python3 eco/design_json.py $(LP_SRC)/design.json $(LP_SRC) > $(LP_DIR)/design.json

# BASELINE
# The baseline copy laid out to GDS, and the sign-off command's power on it with its own folder.
# lp/power_table.py breaks its standard cells down by unit and kind from power/instances.tsv.
.PHONY: lp-baseline lp-baseline-layout

lp-baseline-layout: lp-base-src
	$(LP_BASE_MAKE) final

lp-baseline: lp-baseline-layout
	$(SIGNOFF) run signoff/pfu_lp_base.toml --only power --out $(BUILD)/signoff_lp_base -j $(THREADS)
	python3 lp/power_table.py $(BUILD)/signoff_lp_base/power/instances.tsv $(LP_BASE_DIR)/pd/8_final.v > $(LP_BASE_DIR)/power_table.txt
	cat $(LP_BASE_DIR)/power_table.txt

# The table must stop on a missing column, a value that is no number and a truncated row. It
# reads the table before the netlist, so no layout is needed.
.PHONY: power-table-bad
power-table-bad:
	@mkdir -p $(BUILD)/power_table
	for case in column nan truncated; do \
	  if python3 lp/power_table.py tests/cases/power_table_bad_$$case.tsv /dev/null > /dev/null 2> $(BUILD)/power_table/bad_$$case.log; then \
	    echo "power_table.py passed tests/cases/power_table_bad_$$case.tsv"; exit 1; fi; done
	grep -x 'power_table: tests/cases/power_table_bad_column.tsv:1: the header has no column switching_w, expected instance cell internal_w switching_w leakage_w total_w' $(BUILD)/power_table/bad_column.log
	grep -x "power_table: tests/cases/power_table_bad_nan.tsv:3: total_w 'nan' is not a number" $(BUILD)/power_table/bad_nan.log
	grep -x 'power_table: tests/cases/power_table_bad_truncated.tsv:4: 3 fields, expected 6' $(BUILD)/power_table/bad_truncated.log

# FLOW OF THE 1.5 LAYOUT
.PHONY: lp-place lp lp-synth

lp-synth: lp-src
	$(LP_MAKE) synth

lp-place: lp-src
	$(LP_MAKE) place

lp: lp-src
	$(LP_MAKE) final

# SRAM CLOCK GATES
# The three gated wrappers of the 1.5 copy against an ungated reference: every read returns the
# data last written, and the macro sees an edge in exactly the cycles with its chip enable. The
# test must fail on wrappers whose gate stays open and on wrappers clocked only for writes.
LP_GATE_DIR := $(BUILD)/lp_sram_gate
LP_GATE_MODELS = $(addprefix $(LP_SRC)/sim/,pfu_ram_model.sv fakeram7_64x21.sv fakeram_256x128.sv fakeram7_64x256.sv ICGx2_ASAP7_75t_L.sv)
LP_GATE_WRAPPERS := pfu_sram_64x21.sv pfu_sram_256x128.sv pfu_sram_64x256.sv

.PHONY: lp-sram-gate lp-sram-gate-bad

# lp_gate_run: folder with the wrappers, log
define lp_gate_run
printf '%s\n' $(LP_SRC)/rtl/pfu_clock_gate.sv $(addprefix $(1)/,$(LP_GATE_WRAPPERS)) $(LP_GATE_MODELS) \
  tests/lp/pfu_sram_gate_tb.sv > $(2).f && $(call sim_rtl,$(2).f,pfu_sram_gate_tb,$(2),) && grep -q '^SRAM GATE PASS' $(2)
endef

lp-sram-gate: lp-src
	@mkdir -p $(LP_GATE_DIR)
	$(call lp_gate_run,$(LP_SRC)/rtl,$(LP_GATE_DIR)/gate.log) || { tail -n 20 $(LP_GATE_DIR)/gate.log; exit 1; }
	grep -E '^(tag|data|fill):|PASS' $(LP_GATE_DIR)/gate.log

lp-sram-gate-bad: lp-src
	@for case in gate_open gate_writes_only; do \
	  rm -rf $(LP_GATE_DIR)/$$case && mkdir -p $(LP_GATE_DIR)/$$case; \
	  for file in $(LP_GATE_WRAPPERS); do sed -f tests/lp/$$case.sed $(LP_SRC)/rtl/$$file > $(LP_GATE_DIR)/$$case/$$file; \
	    test "$$(diff $(LP_SRC)/rtl/$$file $(LP_GATE_DIR)/$$case/$$file | grep -c '^<')" -eq 1 || \
	      { echo "$$case: the edit does not apply to exactly one line of $$file"; exit 1; }; done; \
	  if $(call lp_gate_run,$(LP_GATE_DIR)/$$case,$(LP_GATE_DIR)/$$case/gate.log); then \
	    echo "$$case: the SRAM gate test passed"; exit 1; fi; \
	  grep -E '^ERROR' $(LP_GATE_DIR)/$$case/gate.log | head -n 3; \
	done
	grep -q '^ERROR macro edges differ from enabled cycles' $(LP_GATE_DIR)/gate_open/gate.log
	grep -q '^ERROR tag read returned' $(LP_GATE_DIR)/gate_writes_only/gate.log

# MUTANTS OF THE CHANGED LINES
# Each drawn mutant of lp/pfu_lp_mutants.txt must be caught by a run of the 1.3 bench at 1.0 ns,
# or survive as listed there with its reason. The base is the 1.3 RTL of the baseline copy, so
# only lines of the power patch can be drawn, and the ECO 2 mutants must be refused.
LP_MUTANT_BASE = $(LP_BASE_BUILD)/src/rtl

.PHONY: lp-mutants
lp-mutants: lp-src lp-base-src
	cd $(LP_SRC) && python3 eco/mutants.py $(LP_BUILD)/mutants --list lp/pfu_lp_mutants.txt \
	  --base $(LP_MUTANT_BASE) --period 1.0 --files tests/lp/pfu_gate_audit.sv -j $(MUTANT_JOBS) > $(LP_BUILD)/mutants.log 2>&1 || \
	  { cat $(LP_BUILD)/mutants.log; exit 1; }
	cat $(LP_BUILD)/mutants.log
	@grep -q '^clk period 1.000 ns$$' $(LP_BUILD)/mutants/reference/test-hits.log || \
	  { echo "the mutant run did not set the bench to 1.0 ns"; exit 1; }
	@if cd $(LP_SRC) && python3 eco/mutants.py $(LP_BUILD)/mutants_bad --list eco/eco2_mutants.txt \
	  --base $(LP_MUTANT_BASE) --period 1.0 > $(LP_BUILD)/mutants_bad.log 2>&1; then \
	  echo "the mutant run drew lines that release 1.5 does not change"; exit 1; fi
	@test "$$(grep -c 'is not a changed line$$' $(LP_BUILD)/mutants_bad.log)" -eq "$$(grep -c '^rtl/' eco/eco2_mutants.txt)" || \
	  { cat $(LP_BUILD)/mutants_bad.log; exit 1; }
	@test ! -d $(LP_BUILD)/mutants_bad/mutant01 || { echo "the mutant run built from a bad list"; exit 1; }
	@echo "the ECO 2 mutants were refused against the 1.3 base"

# CLOCK TREE REPORT
# Tree cells, levels, and the insertion delay and its spread at the registers and at the macros,
# from the routed database and its parasitics, one corner a run.
.PHONY: clock-report
CLOCK_REPORT_DB ?= $(PD_DIR)/8_final.odb
CLOCK_REPORT_SPEF ?= $(PD_DIR)/8_final.spef
CLOCK_REPORT_DIR ?= $(PD_DIR)/reports

clock-report: $(CLOCK_REPORT_DB)
	@mkdir -p $(CLOCK_REPORT_DIR)
	for corner in SS TT FF; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner DESIGN_DB=$(CLOCK_REPORT_DB) SPEF_FILE=$(CLOCK_REPORT_SPEF) SDC_FILE=$(PD_SDC) \
	    REPORT=$(CLOCK_REPORT_DIR)/clock_$$corner.txt $(PNR) flow/clock_report.tcl > $(CLOCK_REPORT_DIR)/clock_$$corner.log 2>&1 || \
	    { tail -n 5 $(CLOCK_REPORT_DIR)/clock_$$corner.log; exit 1; }; \
	done
	cat $(CLOCK_REPORT_DIR)/clock_SS.txt $(CLOCK_REPORT_DIR)/clock_TT.txt $(CLOCK_REPORT_DIR)/clock_FF.txt

# TABLES
# The spare table of the copy must be what its generator writes from the 1.5 floorplan and
# bit-slice report, which is the whole table of release 1.2.
.PHONY: lp-spares-table
lp-spares-table: lp-src
	$(LP_MAKE) $(LP_BUILD)/pd/4_bitslice.odb
	python3 $(LP_SRC)/flow/spare_table.py $(LP_DIR)/pd/1_floorplan.def $(LP_DIR)/pd/reports/bitslice.txt \
	  > $(LP_DIR)/spares.csv 2> $(LP_DIR)/spares.log || { cat $(LP_DIR)/spares.log; exit 1; }
	tail -n +2 $(LP_DIR)/spares.csv > $(LP_DIR)/spares_rows.csv
	tail -n +2 $(LP_SRC)/flow/spares.csv > $(LP_DIR)/spares_table_rows.csv
	@cmp -s $(LP_DIR)/spares_rows.csv $(LP_DIR)/spares_table_rows.csv || \
	  { diff $(LP_DIR)/spares_rows.csv $(LP_DIR)/spares_table_rows.csv | head; echo "the copy's spare table is not what its generator writes"; exit 1; }
	@echo "the spare table is what its generator writes"

# OWN CHECKS ON THE 1.5 DATABASE
# As for release 1.2: the timing ECO's report, floorplan, corridor, pins and bit-slice columns,
# the four-state reset check, the scan shift through all twelve chains, walker ready, the spares
# and every hand-off view at 1.0 ns, each with its bad input. The abstract is compared with
# release 1.1's, which the block drops into the place of. Then the SRAM gate test and the tree.
LP_FINAL = -o $(LP_BUILD)/pd/8_final.odb
LP_HANDOFF = HANDOFF_PERIODS="clk 1000 hclk 2500" HANDOFF_REFERENCE_LEF=$(ECO_BUILD)/handoff/pfu.lef

.PHONY: lp-checks lp-bench lp-saturation lp-ci lp-activity
lp-checks: lp
	test -f $(ECO_DIR)/handoff/pfu.lef || $(MAKE) eco-handoff
	$(MAKE) lp-spares-table
	$(LP_MAKE) timing-eco $(LP_FINAL)
	$(LP_MAKE) check-floorplan CHECK_DB=$(LP_BUILD)/pd/8_final.odb $(LP_FINAL)
	$(LP_MAKE) check-floorplan-bad $(LP_FINAL)
	$(LP_MAKE) check-bitslice-bad $(LP_FINAL)
	$(LP_MAKE) xcheck
	$(LP_MAKE) xcheck-bad
	$(LP_MAKE) scan-sim SCAN_NETLIST=$(LP_BUILD)/pd/8_final.v SCAN_DIR=$(LP_BUILD)/scan_sim_final $(LP_FINAL)
	$(LP_MAKE) scan-sim-bad $(LP_FINAL)
	$(LP_MAKE) walker-ready
	$(LP_MAKE) walker-ready-bad
	$(LP_MAKE) check-spares $(LP_FINAL)
	$(LP_MAKE) check-spares-bad $(LP_FINAL)
	$(LP_MAKE) handoff $(LP_HANDOFF) $(LP_FINAL)
	$(LP_MAKE) handoff-bad $(LP_HANDOFF) $(LP_FINAL)
	$(MAKE) lp-sram-gate
	$(MAKE) lp-sram-gate-bad
	$(MAKE) clock-report gate-report CLOCK_REPORT_DB=$(LP_DIR)/pd/8_final.odb CLOCK_REPORT_SPEF=$(LP_DIR)/pd/8_final.spef \
	  CLOCK_REPORT_DIR=$(LP_DIR)/clock PD_SDC=$(LP_SRC)/constraints/pfu_func.sdc
	$(MAKE) gate-report-bad

# The 1.3 testbench in the copy at 1.0 ns, including NUM_MAD = 5
lp-bench: lp-src
	$(LP_MAKE) bench BENCH_PERIOD_NS=1.0
	$(LP_MAKE) bench-nummad5 BENCH_PERIOD_NS=1.0

# The counter limits at 1.0 ns, and the same run on an error count that wraps
lp-saturation: lp-src
	$(LP_MAKE) bench-saturation BENCH_PERIOD_NS=1.0
	$(LP_MAKE) bench-saturation-bad BENCH_PERIOD_NS=1.0

# The activity of the workload run on the 1.5 RTL and netlist
lp-activity: lp-src
	$(LP_MAKE) synth
	$(MAKE) activity-report ACTIVITY_SRC=$(LP_BUILD)/src ACTIVITY_NETLIST=$(LP_BUILD)/synth/pfu.v \
	  ACTIVITY_BANKS=tests/activity/banks_1_5.txt

# The sign-off command's RTL checks of the patched copy, its placement with the constraint check
# of the placement stage, and the early sign-off of the placed copy, for CI
lp-ci: lp-src
	$(SIGNOFF) run signoff/pfu_lp.toml --only lock,design,bench --out $(BUILD)/signoff_lp_ci -j $(THREADS)
	$(MAKE) lp-place
	$(SIGNOFF) run signoff/pfu_lp.toml --early $(LP_DIR)/pd/5_place.def --out $(BUILD)/signoff_lp_early -j $(THREADS)

# GATE AUDIT
# The 1.3 bench on the 1.5 copy with an audit bound into it, which stops a run when a register
# gate opens without its load or a macro sees an edge without its chip enable. The mutant run
# carries it too, so that a gate that opens more often than needed is caught.
.PHONY: lp-gate-audit
lp-gate-audit: lp-src
	$(MAKE) -C $(LP_SRC) -f Makefile -f $(CURDIR)/tests/lp/audit.mk BUILD=$(LP_BUILD)/gate_audit \
	  THREADS=$(THREADS) BENCH_PERIOD_NS=1.0 bench
	@for log in $(LP_BUILD)/gate_audit/bench/test-*.log; do grep -q '^- gate audit: macro edges against enabled cycles' $$log || \
	  { echo "no gate audit in $$log"; exit 1; }; done
	grep -h '^- gate audit' $(LP_BUILD)/gate_audit/bench/test-*.log | sort | uniq -c | sort -rn | head -n 4

# POWER OF EACH MEASURE
# The cells of each measure in the baseline's and in 1.5's sign-off power tables, with the banks
# of the activity report. The script stops on a table it cannot read and on a bank whose flops
# differ from its list, which the bad case shows.
LP_SIGNOFF_DIR ?= $(BUILD)/signoff/pfu_lp
MEASURE_POWER = python3 lp/measure_power.py $(BUILD)/signoff_lp_base/power/instances.tsv tests/activity/banks_1_3.txt

.PHONY: lp-power-measures lp-power-measures-bad
lp-power-measures:
	$(MEASURE_POWER) $(LP_SIGNOFF_DIR)/power/instances.tsv tests/activity/banks_1_5.txt > $(LP_DIR)/measures.txt
	cat $(LP_DIR)/measures.txt

lp-power-measures-bad:
	@mkdir -p $(LP_DIR)
	sed 's/^flops 1216$$/flops 1215/' tests/activity/banks_1_5.txt > $(LP_DIR)/banks_bad.txt
	@if $(MEASURE_POWER) $(LP_SIGNOFF_DIR)/power/instances.tsv $(LP_DIR)/banks_bad.txt > /dev/null 2> $(LP_DIR)/measures_bad.log; then \
	  echo "measure_power.py passed a bank list with a wrong flop count"; exit 1; fi
	grep -x 'measure_power: $(LP_SIGNOFF_DIR)/power/instances.tsv: bank u_retire.queue has 1216 flops in the table, its list says 1215' $(LP_DIR)/measures_bad.log

# PICTURE
# The routed block with its clock gates marked: SRAM gates, the register gates of release 1.5 and
# the gates of release 1.0, in the first three highlight colours.
LP_PICTURE_TOOL ?= openroad -gui

$(LP_DIR)/pd/gates.png: $(LP_DIR)/pd/8_final.odb lp/gates_picture.tcl flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(LP_DIR)/pd/8_final.def IMAGE= GATES_IMAGE=$@ \
	  IMAGE_WIDTH=960 IMAGE_CELLS=1 $(LP_PICTURE_TOOL) lp/gates_picture.tcl > $(LP_DIR)/pd/gates_picture.log 2>&1 || \
	  { tail -n 5 $(LP_DIR)/pd/gates_picture.log; exit 1; }
	@test -s $@ || { echo "no picture was written"; exit 1; }

.PHONY: lp-picture
lp-picture: $(LP_DIR)/pd/gates.png

# CLOCK GATE REPORT
# The enable setup and hold of every clock gate by group, and the hold of the banks fed from
# ports, at SS and FF, one corner a run.
.PHONY: gate-report
gate-report: $(CLOCK_REPORT_DB)
	@mkdir -p $(CLOCK_REPORT_DIR)
	for corner in SS FF; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner DESIGN_DB=$(CLOCK_REPORT_DB) SPEF_FILE=$(CLOCK_REPORT_SPEF) SDC_FILE=$(PD_SDC) \
	    REPORT=$(CLOCK_REPORT_DIR)/gates_$$corner.txt $(PNR) flow/gate_report.tcl > $(CLOCK_REPORT_DIR)/gates_$$corner.log 2>&1 || \
	    { tail -n 5 $(CLOCK_REPORT_DIR)/gates_$$corner.log; exit 1; }; \
	done
	cat $(CLOCK_REPORT_DIR)/gates_SS.txt $(CLOCK_REPORT_DIR)/gates_FF.txt

# The report must stop on a design without the banks it reports, such as release 1.0
.PHONY: gate-report-bad
gate-report-bad: $(PD_DIR)/8_final.odb
	@mkdir -p $(LP_DIR)/clock
	@if PLATFORM_DIR=$(PLATFORM_DIR) CORNER=SS DESIGN_DB=$(PD_DIR)/8_final.odb SPEF_FILE=$(PD_DIR)/8_final.spef \
	  SDC_FILE=constraints/pfu_func.sdc REPORT=$(LP_DIR)/clock/gates_bad.txt \
	  $(PNR) flow/gate_report.tcl > $(LP_DIR)/clock/gates_bad.log 2>&1; then \
	  echo "the gate report passed a design without the gated banks"; exit 1; fi
	grep -q 'no register of the R input buffer' $(LP_DIR)/clock/gates_bad.log
	@echo "the gate report refused release 1.0's database"
