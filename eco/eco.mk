# ECO 1: ERROR COUNT CLEAR
# The 1.0 tree stays as it is. A copy with eco/eco1.patch applied holds the 1.1 RTL, testbench
# and documents, and runs the flow's own targets with its build folder in $(ECO_DIR). The ECO
# stage itself works on the routed 1.0 database.
ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PD := $(ECO_DIR)/pd
ECO_BUILD = $(abspath $(ECO_DIR))
ECO_MAKE = $(MAKE) -C $(ECO_SRC) BUILD=$(ECO_BUILD) THREADS=$(THREADS)
ECO_KEEP = -o $(ECO_BUILD)/pd/7_route.odb -o $(ECO_BUILD)/pd/8_final.odb
LEF_DIR := $(PLATFORM_DIR)/lef
ECO_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x21 fakeram_256x128 fakeram7_64x256,$(LEF_DIR)/$(macro).lef)

.PHONY: eco-src eco-copy eco-synth eco eco-checks eco-xcheck-bad eco-bench eco-ci eco-mutants eco-except eco-force

# Patched copy
# The copy is laid anew beside the old one and replaces it only where its content differs, so
# that a stage running in the old copy keeps its files. Two makes that lay it at once take turns.
# The stages below it rerun only when content changes.
eco-src:
	@mkdir -p $(ECO_DIR)
	flock $(ECO_DIR)/copy.lock $(MAKE) --no-print-directory -j1 eco-copy

eco-copy:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	tar -cf - --exclude=./build --exclude=./.git . | tar -xf - -C $(ECO_SRC).new
	cd $(ECO_SRC).new && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/eco1.patch
	if diff -rq $(ECO_SRC).new $(ECO_SRC) > /dev/null 2>&1; then rm -rf $(ECO_SRC).new; \
	  else rm -rf $(ECO_SRC); mv $(ECO_SRC).new $(ECO_SRC); fi
	python3 eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) > $(ECO_DIR)/design.json

eco-synth: eco-src
	$(ECO_MAKE) synth

# CONE LIST
$(ECO_DIR)/cone.txt: eco-synth eco/cone.py eco/eco1_registers.txt $(SYNTH_NETLIST)
	python3 eco/cone.py --netlist $(ECO_DIR)/synth/pfu.v --old-netlist $(SYNTH_NETLIST) --lef $(ECO_LEFS) \
	  --registers eco/eco1_registers.txt --output $@.new > $(ECO_DIR)/cone.log || { cat $(ECO_DIR)/cone.log; exit 1; }
	cat $(ECO_DIR)/cone.log
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ECO STAGE
# It reruns when the content of the script, the cone list or the 1.0 database changes.
$(ECO_PD)/eco.sum: $(ECO_DIR)/cone.txt eco/eco1.tcl flow/corners.tcl $(ECO_SRC)/constraints/pfu_func.sdc $(PD_DIR)/8_final.odb eco-force
	@mkdir -p $(ECO_PD)/reports
	@sha256sum $(filter-out eco-force,$^) | sed 's# .*/# #' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-force:

$(ECO_PD)/7_route.odb: $(ECO_PD)/eco.sum
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) BASE_DB=$(PD_DIR)/8_final.odb SDC_FILE=$(ECO_SRC)/constraints/pfu_func.sdc \
	  CONE_FILE=$(ECO_DIR)/cone.txt RESULTS_DIR=$(ECO_PD) REPORTS_DIR=$(ECO_PD)/reports \
	  $(PNR) eco/eco1.tcl > $(ECO_PD)/eco.log 2>&1 || { grep -v -e STA-1122 -e '^read ' $(ECO_PD)/eco.log | tail -n 20; exit 1; }
	cp $(PD_DIR)/bitslice.tsv $(ECO_PD)/bitslice.tsv

# The flow's final stage then extracts, reports and streams the ECO database as it does 1.0's.
eco: $(ECO_PD)/7_route.odb
	$(ECO_MAKE) final -o $(ECO_BUILD)/pd/7_route.odb
	sed -n '1,6p' $(ECO_PD)/reports/eco.txt

# The hand-off views of release 1.1, which release 1.5's abstract is compared with
.PHONY: eco-handoff
eco-handoff: eco
	$(ECO_MAKE) handoff $(ECO_KEEP)

# OWN CHECKS ON THE ECO DATABASE
# Floorplan, corridor, pins and bit-slice columns, the four-state reset check of the 1.1 RTL
# and netlist, the scan shift through all twelve chains and every hand-off view.
eco-checks: eco
	$(ECO_MAKE) check-floorplan CHECK_DB=$(ECO_BUILD)/pd/8_final.odb $(ECO_KEEP)
	$(ECO_MAKE) xcheck
	$(MAKE) eco-xcheck-bad
	$(ECO_MAKE) scan-sim SCAN_NETLIST=$(ECO_BUILD)/pd/8_final.v SCAN_DIR=$(ECO_BUILD)/scan_sim_final $(ECO_KEEP)
	$(ECO_MAKE) handoff $(ECO_KEEP)
	$(ECO_MAKE) handoff-bad $(ECO_KEEP)

# The 1.1 testbench in the copy, including NUM_MAD = 5
eco-bench: eco-src
	$(ECO_MAKE) bench
	$(ECO_MAKE) bench-nummad5

# Mutants of the changed lines
# Each drawn mutant of eco/eco1_mutants.txt must be caught by a run of the 1.1 bench, or survive
# as listed there with its reason. A list with unparsed lines must be refused before any build.
# Each mutant is a bench build of its own, so the run takes its own job count.
MUTANT_JOBS ?= $(THREADS)

eco-mutants: eco-src
	cd $(ECO_SRC) && python3 eco/mutants.py $(ECO_BUILD)/mutants --base $(CURDIR)/rtl -j $(MUTANT_JOBS) \
	  > $(ECO_BUILD)/mutants.log 2>&1 || { cat $(ECO_BUILD)/mutants.log; exit 1; }
	cat $(ECO_BUILD)/mutants.log
	@if cd $(ECO_SRC) && python3 eco/mutants.py $(ECO_BUILD)/mutants_bad --base $(CURDIR)/rtl \
	  --list tests/cases/eco1_mutants_unparsed.txt > $(ECO_BUILD)/mutants_bad.log 2>&1; then \
	  echo "the mutant run took a list with unparsed lines"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(ECO_BUILD)/mutants_bad.log)" -eq 4 || { cat $(ECO_BUILD)/mutants_bad.log; exit 1; }
	@test ! -d $(ECO_BUILD)/mutants_bad/mutant01 || { echo "the mutant run built from a bad list"; exit 1; }
	cat $(ECO_BUILD)/mutants_bad.log

# The sign-off command's RTL checks of the patched copy, for CI
eco-ci: eco-src
	$(SIGNOFF) run signoff/pfu_eco1.toml --only lock,design,bench --out $(BUILD)/signoff_eco1_ci -j $(THREADS)

# The [frozen] exceptions in signoff/pfu_eco1.toml must be the cells that the ECO removed and
# added, as its report lists them.
eco-except: eco
	python3 eco/except_list.py $(ECO_PD)/reports/eco_cells.txt signoff/pfu_eco1.toml

# The reset check reads the clear's registers through ERROR_COUNT and STATUS. A copy of the
# 1.1 RTL without the fabric reset of clear_hold must fail it: the unknown hold keeps the error
# snapshot out of the fabric copy, or makes the copy unknown in the netlist.
ECO_BAD_SRC := $(ECO_DIR)/xcheck_bad/src
ECO_BAD_BUILD = $(abspath $(ECO_DIR)/xcheck_bad)

eco-xcheck-bad: eco-src
	rm -rf $(ECO_BAD_SRC)
	mkdir -p $(ECO_BAD_SRC)
	tar -cf - -C $(ECO_SRC) . | tar -xf - -C $(ECO_BAD_SRC)
	sed -i -f tests/cases/xcheck_clear_hold_reset.sed $(ECO_BAD_SRC)/rtl/pfu_cdc.sv
	@test "$$(diff $(ECO_SRC)/rtl/pfu_cdc.sv $(ECO_BAD_SRC)/rtl/pfu_cdc.sv | grep -c '^<')" -eq 1 || \
	  { echo "the edit does not apply to exactly one line"; exit 1; }
	$(MAKE) -C $(ECO_BAD_SRC) BUILD=$(ECO_BAD_BUILD) THREADS=$(THREADS) synth
	rm -rf $(ECO_BAD_BUILD)/xcheck
	@if $(MAKE) -C $(ECO_BAD_SRC) BUILD=$(ECO_BAD_BUILD) xcheck > $(ECO_BAD_BUILD)/xcheck.log 2>&1; then \
	  echo "the reset check passed an RTL without the reset of clear_hold"; exit 1; fi
	grep -h 'after two error beats reads' $(ECO_BAD_BUILD)/xcheck/*.log
