# RELEASE 1.3: METAL-ONLY ECO 2 ON THE ROUTED 1.2 DATABASE
# A copy with eco/eco1.patch, speed/pfu_1g1.patch and eco/eco2.patch applied holds the 1.3 RTL,
# testbench and documents, and runs the flow's own targets with its build folder in
# $(ECO2_DIR). The ECO stage itself starts from the routed 1.2 database.
ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PD := $(ECO2_DIR)/pd
ECO2_BUILD = $(abspath $(ECO2_DIR))
ECO2_MAKE = $(MAKE) -C $(ECO2_SRC) BUILD=$(ECO2_BUILD) THREADS=$(THREADS)

.PHONY: eco2-src eco2-copy

# Patched copy
# As for the 1.2 copy, the new copy replaces the old one only where its content differs.
eco2-src:
	@mkdir -p $(ECO2_DIR)
	flock $(ECO2_DIR)/copy.lock $(MAKE) --no-print-directory -j1 eco2-copy

eco2-copy:
	rm -rf $(ECO2_SRC).new
	mkdir -p $(ECO2_SRC).new
	tar -cf - --exclude=./build --exclude=./.git . | tar -xf - -C $(ECO2_SRC).new
	cd $(ECO2_SRC).new && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/eco1.patch
	cd $(ECO2_SRC).new && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/speed/pfu_1g1.patch
	cd $(ECO2_SRC).new && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/eco2.patch
	if diff -rq $(ECO2_SRC).new $(ECO2_SRC) > /dev/null 2>&1; then rm -rf $(ECO2_SRC).new; \
	  else rm -rf $(ECO2_SRC); mv $(ECO2_SRC).new $(ECO2_SRC); fi
	python3 eco/design_json.py $(ECO2_SRC)/design.json $(ECO2_SRC) > $(ECO2_DIR)/design.json

# OWN CHECKS OF THE 1.3 RTL
.PHONY: eco2-saturation eco2-mutants eco2-bench eco2-ci

# The counter limits at the grade's period, and the same run on an error count that wraps
eco2-saturation: eco2-src
	$(ECO2_MAKE) bench-saturation BENCH_PERIOD_NS=0.909
	$(ECO2_MAKE) bench-saturation-bad BENCH_PERIOD_NS=0.909

# Mutants of the changed lines
# Each drawn mutant of eco/eco2_mutants.txt must be caught by a run of the 1.3 bench at the grade's
# period, the saturation run included, or survive as listed there with its reason. The base is the
# 1.2 RTL of the grade's copy, so only lines of ECO 2 can be drawn, and the 1.2 mutants must be refused.
ECO2_MUTANT_BASE = $(SPEED_BUILD)/src/rtl

eco2-mutants: eco2-src speed-src
	cd $(ECO2_SRC) && python3 eco/mutants.py $(ECO2_BUILD)/mutants --list eco/eco2_mutants.txt \
	  --base $(ECO2_MUTANT_BASE) --period 0.909 --files tb/pfu_count_preload.sv \
	  --runs "$(BENCH_RUNS) test=saturation" -j $(MUTANT_JOBS) > $(ECO2_BUILD)/mutants.log 2>&1 || \
	  { cat $(ECO2_BUILD)/mutants.log; exit 1; }
	cat $(ECO2_BUILD)/mutants.log
	@grep -q '^clk period 0.909 ns$$' $(ECO2_BUILD)/mutants/reference/test-saturation.log || \
	  { echo "the mutant run did not set the bench to 909 ps"; exit 1; }
	@if cd $(ECO2_SRC) && python3 eco/mutants.py $(ECO2_BUILD)/mutants_bad --list speed/pfu_1g1_mutants.txt \
	  --base $(ECO2_MUTANT_BASE) --period 0.909 > $(ECO2_BUILD)/mutants_bad.log 2>&1; then \
	  echo "the mutant run drew lines that release 1.3 does not change"; exit 1; fi
	@test "$$(grep -c 'is not a changed line$$' $(ECO2_BUILD)/mutants_bad.log)" -eq "$$(grep -c '^rtl/' speed/pfu_1g1_mutants.txt)" || \
	  { cat $(ECO2_BUILD)/mutants_bad.log; exit 1; }
	@test ! -d $(ECO2_BUILD)/mutants_bad/mutant01 || { echo "the mutant run built from a bad list"; exit 1; }
	@echo "the 1.2 mutants were refused against the 1.2 base"

# The 1.3 testbench in the copy at the grade's period, including NUM_MAD = 5; the runs print the
# worst hit latency
eco2-bench: eco2-src
	$(ECO2_MAKE) bench BENCH_PERIOD_NS=0.909
	$(ECO2_MAKE) bench-nummad5 BENCH_PERIOD_NS=0.909

# The sign-off command's RTL checks of the patched copy, for CI
eco2-ci: eco2-src
	$(SIGNOFF) run signoff/pfu_1g1_eco2.toml --only lock,design,bench --out $(BUILD)/signoff_eco2_ci -j $(THREADS)

eco2-synth: eco2-src
	$(ECO2_MAKE) synth

# SPARE TABLE
# The committed table of the spares that ECO 2 takes must be what its generator picks from the
# routed 1.2 DEF.
ECO2_REGISTERS := u_cdc\.error_count\[[0-9]+\]\S*

eco2-spares-table: speed
	python3 eco/eco2_spares.py --logic eco/eco2_logic.txt --spares flow/spares.csv --def $(SPEED_DIR)/pd/8_final.def \
	  --registers '$(ECO2_REGISTERS)' > $(ECO2_DIR)/eco2_spares.csv 2> $(ECO2_DIR)/eco2_spares.log || \
	  { cat $(ECO2_DIR)/eco2_spares.log; exit 1; }
	cat $(ECO2_DIR)/eco2_spares.log
	@cmp -s $(ECO2_DIR)/eco2_spares.csv eco/eco2_spares.csv || \
	  { diff $(ECO2_DIR)/eco2_spares.csv eco/eco2_spares.csv; echo "eco/eco2_spares.csv is not what its generator writes"; exit 1; }

# ECO STAGE
# It starts from the routed 1.2 database and reruns when the content of the script, its tables
# or that database changes.
$(ECO2_PD)/eco.sum: eco/eco2.tcl eco/eco2_spares.csv eco/eco2_logic.txt $(SPEED_DIR)/pd/8_final.odb eco2-force
	@mkdir -p $(ECO2_PD)/reports
	@sha256sum $(filter-out eco2-force,$^) $(ECO2_SRC)/flow/corners.tcl $(ECO2_SRC)/constraints/pfu_func.sdc | sed 's# .*/# #' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: eco2-force eco2 eco2-spares-table eco2-synth
eco2-force:

$(ECO2_PD)/7_eco.odb: $(ECO2_PD)/eco.sum
	FLOW_DIR=$(ECO2_SRC)/flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) BASE_DB=$(SPEED_DIR)/pd/8_final.odb \
	  SDC_FILE=$(ECO2_SRC)/constraints/pfu_func.sdc SPARE_TABLE=eco/eco2_spares.csv LOGIC_FILE=eco/eco2_logic.txt \
	  RESULTS_DIR=$(ECO2_PD) REPORTS_DIR=$(ECO2_PD)/reports \
	  $(PNR) eco/eco2.tcl > $(ECO2_PD)/eco.log 2>&1 || { grep -v -e STA-1122 -e '^read ' $(ECO2_PD)/eco.log | tail -n 20; exit 1; }
	cp $(SPEED_DIR)/pd/bitslice.tsv $(ECO2_PD)/bitslice.tsv
	cp $(SPEED_DIR)/pd/reports/scan_chains.txt $(ECO2_PD)/reports/scan_chains.txt

# The copy's final stage then checks, extracts, reports and streams the ECO database as it does
# 1.2's.
eco2: speed eco2-src $(ECO2_PD)/7_eco.odb
	$(ECO2_MAKE) final -o $(ECO2_BUILD)/pd/7_eco.odb
	cat $(ECO2_PD)/reports/eco2.txt

# RESET CHECK OF THE ECO NETLIST
# The copy's reset check runs on the routed ECO netlist, with a probe that holds the ten eco2
# nets known and counts the two error beats of the register read on eco2_event.
ECO2_KEEP = -o $(ECO2_BUILD)/pd/7_eco.odb -o $(ECO2_BUILD)/pd/8_final.odb
ECO2_XCHECK = XCHECK_PROBES=tests/xcheck/pfu_xcheck_eco2.sv $(ECO2_KEEP)

ECO2_XCHECK_DIR = $(ECO2_BUILD)/xcheck_final

.PHONY: eco2-xcheck eco2-xcheck-bad

# A copy laid before the reset check took a netlist and probes would run the synthesized netlist
# without the probe, so both netlist runs must show the probe's result.
eco2-xcheck: eco2
	rm -rf $(ECO2_XCHECK_DIR)
	$(ECO2_MAKE) xcheck XCHECK_NETLIST=$(ECO2_BUILD)/pd/8_final.v XCHECK_DIR=$(ECO2_XCHECK_DIR) $(ECO2_XCHECK)
	@test "$$(cat $(ECO2_XCHECK_DIR)/netlist_idle*.log | grep -c '^PROBE PASS')" -eq 2 || \
	  { echo "the netlist runs did not report the probe of the eco2 nets"; exit 1; }

# A copy of that netlist whose hold gate has its spare input A2 floating must fail. Only the probe
# can catch it: the count's low bits mask the unknown hold, so the register reads still pass.
ECO2_XCHECK_BAD = $(ECO2_BUILD)/xcheck_bad

eco2-xcheck-bad: eco2
	rm -rf $(ECO2_XCHECK_BAD)
	mkdir -p $(ECO2_XCHECK_BAD)
	sed -f tests/cases/xcheck_eco2_hold_floating.sed $(ECO2_PD)/8_final.v > $(ECO2_XCHECK_BAD)/8_final.v
	@test "$$(diff $(ECO2_PD)/8_final.v $(ECO2_XCHECK_BAD)/8_final.v | grep -c '^>')" -eq 1 || \
	  { echo "the edit does not apply to exactly one line"; exit 1; }
	@if $(ECO2_MAKE) xcheck XCHECK_NETLIST=$(ECO2_XCHECK_BAD)/8_final.v XCHECK_DIR=$(ECO2_XCHECK_BAD) \
	  XCHECK_RUNS=netlist:0 $(ECO2_XCHECK) > $(ECO2_XCHECK_BAD)/xcheck.log 2>&1; then \
	  echo "the reset check passed a netlist with a floating spare input"; exit 1; fi
	grep -E '^(samples|XCHECK|PROBE)|unknown' $(ECO2_XCHECK_BAD)/netlist_idle0.log | tail -n 5
	grep -q '^eco2_hold_n unknown' $(ECO2_XCHECK_BAD)/netlist_idle0.log

# START DATABASE
# ECO 2 changes the masks of release 1.2, so the rebuilt 1.2 DEF must be byte-identical to the
# one of the 1.2 release run, and so must 1.0's; the ECO 2 and compact DEFs must equal those of
# the 1.4 release run, and the 1.5 and 1.7 DEFs those of their layout runs.
# runs/release_defs.sha256 holds their hashes (paths from the build folder).
# A copy with one byte changed must fail the comparison.
.PHONY: release-defs
release-defs: speed eco2 compact lp m8 $(PD_DIR)/8_final.odb
	cd $(BUILD) && sha256sum -c $(CURDIR)/runs/release_defs.sha256
	@mkdir -p $(ECO2_DIR)/defs_bad/1g1/pd $(ECO2_DIR)/defs_bad/pd
	cp $(PD_DIR)/8_final.def $(ECO2_DIR)/defs_bad/pd/8_final.def
	sed '1s/$$/ /' $(SPEED_DIR)/pd/8_final.def > $(ECO2_DIR)/defs_bad/1g1/pd/8_final.def
	@if cd $(ECO2_DIR)/defs_bad && sha256sum --quiet -c $(CURDIR)/runs/release_defs.sha256 > /dev/null 2>&1; then \
	  echo "the hash comparison passed a changed DEF"; exit 1; fi
	@rm -rf $(ECO2_DIR)/defs_bad
	@echo "a DEF with one byte added fails the comparison"

# MASKS AND NETLIST OF ECO 2
# Only M1 to M7 and V1 to V6 of the top may change; M8, M9, V7 and V8 hold the grid. The loads
# that the ECO moves come from net2349, the registered error beat.
ECO2_MASK_LAYERS := M1-M7,V1-V6
ECO2_MOVED_NETS := net2349
ECO2_MASK_LIST = python3 eco/mask_list.py --top pfu --layer-map $(KIT_LAYER_MAP) \
  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --allow $(ECO2_MASK_LAYERS)
ECO2_NETLIST_DIFF = python3 eco/netlist_diff.py $(SPEED_DIR)/pd/8_final.v

.PHONY: eco2-masks eco2-masks-bad eco2-netlist eco2-netlist-bad

eco2-masks: $(SPEED_DIR)/pd/8_final.gds $(ECO2_PD)/8_final.gds
	$(ECO2_MASK_LIST) $^ > $(ECO2_PD)/mask_list.log 2>&1 || { tail -n 30 $(ECO2_PD)/mask_list.log; exit 1; }
	grep -E '^(changed masks|mask list)' $(ECO2_PD)/mask_list.log

# Five edits of the 1.2 GDS must fail and two must pass (see tests/cases/mask_list_bad.py).
eco2-masks-bad: $(SPEED_DIR)/pd/8_final.gds
	python3 tests/cases/mask_list_bad.py $< $(ECO2_DIR)/mask_bad > $(ECO2_DIR)/mask_bad.log
	@for case in moved gate_shape cell_metal new_layer grid_metal; do \
	  if $(ECO2_MASK_LIST) $< $(ECO2_DIR)/mask_bad/$$case.gds > $(ECO2_DIR)/mask_bad/$$case.log 2>&1; then \
	    echo "mask list passed $$case"; exit 1; fi; \
	  echo "$$case: $$(grep -m 1 '^FAIL' $(ECO2_DIR)/mask_bad/$$case.log)"; done
	@for case in signal_wire grid_twice; do \
	  $(ECO2_MASK_LIST) $< $(ECO2_DIR)/mask_bad/$$case.gds > $(ECO2_DIR)/mask_bad/$$case.log 2>&1 || \
	    { tail -n 5 $(ECO2_DIR)/mask_bad/$$case.log; echo "mask list failed $$case"; exit 1; }; \
	  echo "$$case: $$(grep '^changed masks' $(ECO2_DIR)/mask_bad/$$case.log)"; done
	rm -f $(ECO2_DIR)/mask_bad/*.gds

eco2-netlist: $(SPEED_DIR)/pd/8_final.v $(ECO2_PD)/8_final.v eco/eco2_spares.csv
	$(ECO2_NETLIST_DIFF) $(ECO2_PD)/8_final.v --spares eco/eco2_spares.csv --nets '$(ECO2_MOVED_NETS)' \
	  > $(ECO2_PD)/netlist_diff.log 2>&1 || { tail -n 30 $(ECO2_PD)/netlist_diff.log; exit 1; }
	tail -n 4 $(ECO2_PD)/netlist_diff.log

# A made-up ECO of two spares must pass; a resized cell, an unlisted pin, a new net that no used
# spare reaches and a behavioural line added to it must fail.
ECO2_SAMPLE_NETS := _33254_ _33253_
eco2-netlist-bad: $(SPEED_DIR)/pd/8_final.v
	mkdir -p $(ECO2_DIR)/netlist_bad
	sed -f tests/cases/netlist_diff_eco.sed $< > $(ECO2_DIR)/netlist_bad/eco.v
	$(ECO2_NETLIST_DIFF) $(ECO2_DIR)/netlist_bad/eco.v --spares tests/cases/netlist_diff_eco_spares.csv \
	  --nets '$(ECO2_SAMPLE_NETS)' > $(ECO2_DIR)/netlist_bad/eco.log 2>&1 || { tail -n 20 $(ECO2_DIR)/netlist_bad/eco.log; exit 1; }
	@for case in resized:'$(ECO2_SAMPLE_NETS)' unlisted_pin:'$(ECO2_SAMPLE_NETS)' stray_net:'$(ECO2_SAMPLE_NETS) _33199_' \
	    unparsed:'$(ECO2_SAMPLE_NETS)'; do name=$${case%%:*}; \
	  sed -f tests/cases/netlist_diff_$$name.sed $(ECO2_DIR)/netlist_bad/eco.v > $(ECO2_DIR)/netlist_bad/$$name.v; \
	  if $(ECO2_NETLIST_DIFF) $(ECO2_DIR)/netlist_bad/$$name.v --spares tests/cases/netlist_diff_eco_spares.csv \
	      --nets "$${case#*:}" > $(ECO2_DIR)/netlist_bad/$$name.log 2>&1; then echo "netlist diff passed $$name"; exit 1; fi; \
	  echo "$$name: $$(grep -m 1 '^FAIL' $(ECO2_DIR)/netlist_bad/$$name.log)"; done
	rm -f $(ECO2_DIR)/netlist_bad/*.v

# OWN CHECKS ON THE ECO DATABASE
# The start database, the spare table, floorplan, pins and bit-slice columns, the four-state
# reset check on the ECO netlist, the scan shift through all twelve chains, the walker's ready,
# the spares, every hand-off view at the grade's periods, and three comparisons with release
# 1.2: wiring, netlist and masks.
ECO2_ROUTE_DIFF = python3 eco/route_diff.py $(SPEED_DIR)/pd/8_final.def

.PHONY: eco2-checks eco2-route eco2-route-bad

eco2-route: eco2
	$(ECO2_ROUTE_DIFF) $(ECO2_PD)/8_final.def --report $(ECO2_PD)/reports/eco2.txt > $(ECO2_PD)/route_diff.log || \
	  { cat $(ECO2_PD)/route_diff.log; exit 1; }
	grep -E '^(nets changed|layers|ROUTE)' $(ECO2_PD)/route_diff.log

# A clock leaf net whose wiring the ECO did not touch, lengthened by one patch, must fail.
eco2-route-bad: eco2
	@mkdir -p $(ECO2_DIR)/route_bad
	sed -f tests/cases/route_diff_clock.sed $(ECO2_PD)/8_final.def > $(ECO2_DIR)/route_bad/8_final.def
	@test "$$(diff $(ECO2_PD)/8_final.def $(ECO2_DIR)/route_bad/8_final.def | grep -c '^>')" -eq 1 || \
	  { echo "the edit does not apply to exactly one line"; exit 1; }
	@if $(ECO2_ROUTE_DIFF) $(ECO2_DIR)/route_bad/8_final.def --report $(ECO2_PD)/reports/eco2.txt \
	  > $(ECO2_DIR)/route_bad/route_diff.log; then echo "the wiring comparison passed a changed clock net"; exit 1; fi
	grep 'NOT TOUCHED' $(ECO2_DIR)/route_bad/route_diff.log
	rm -f $(ECO2_DIR)/route_bad/8_final.def

eco2-checks: release-defs eco2 $(ECO2_PD)/eco2.png
	$(MAKE) eco2-spares-table
	$(ECO2_MAKE) check-floorplan CHECK_DB=$(ECO2_BUILD)/pd/8_final.odb $(ECO2_KEEP)
	$(MAKE) eco2-xcheck
	$(MAKE) eco2-xcheck-bad
	$(ECO2_MAKE) scan-sim SCAN_NETLIST=$(ECO2_BUILD)/pd/8_final.v SCAN_DIR=$(ECO2_BUILD)/scan_sim_final $(ECO2_KEEP)
	$(ECO2_MAKE) scan-sim-bad SCAN_NETLIST=$(ECO2_BUILD)/pd/8_final.v SCAN_DIR=$(ECO2_BUILD)/scan_sim_final $(ECO2_KEEP)
	$(ECO2_MAKE) walker-ready
	$(ECO2_MAKE) walker-ready-bad
	$(ECO2_MAKE) check-spares USED_SPARES=$(CURDIR)/eco/eco2_spares.csv $(ECO2_KEEP)
	$(ECO2_MAKE) check-spares-used-bad USED_SPARES=$(CURDIR)/eco/eco2_spares.csv $(ECO2_KEEP)
	$(ECO2_MAKE) handoff $(SPEED_HANDOFF) $(ECO2_KEEP)
	$(ECO2_MAKE) handoff-bad $(SPEED_HANDOFF) $(ECO2_KEEP)
	$(MAKE) eco2-route
	$(MAKE) eco2-route-bad
	$(MAKE) eco2-netlist
	$(MAKE) eco2-netlist-bad
	$(MAKE) eco2-masks
	$(MAKE) eco2-masks-bad

# PICTURE
# The ECO database around group g10, with the used spares and the touched nets highlighted
ECO2_PICTURE_TOOL ?= openroad -gui
ECO2_ZOOM_AREA := 5 78 45 132

$(ECO2_PD)/eco2.png: $(ECO2_PD)/8_final.odb eco/eco2_picture.tcl flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(ECO2_PD)/8_final.def IMAGE= ZOOM_IMAGE=$@ \
	  ZOOM_AREA="$(ECO2_ZOOM_AREA)" IMAGE_WIDTH=640 IMAGE_CELLS=1 SPARE_TABLE=eco/eco2_spares.csv \
	  TOUCHED_NETS="$$(awk '/^nets touched/ {listed = 1; next} /^router/ {listed = 0} listed {print $$1}' $(ECO2_PD)/reports/eco2.txt)" \
	  $(ECO2_PICTURE_TOOL) eco/eco2_picture.tcl > $(ECO2_PD)/eco2_picture.log 2>&1 || { tail -n 5 $(ECO2_PD)/eco2_picture.log; exit 1; }
	@test -s $@ || { echo "no picture was written"; exit 1; }

eco2-picture: eco2 $(ECO2_PD)/eco2.png
