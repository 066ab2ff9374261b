# RELEASE 1.4: THE COMPACT DERIVATIVE
# A copy with eco/eco1.patch, speed/pfu_1g1.patch and eco/eco2.patch applied holds the 1.3 RTL,
# testbench and flow. compact/pfu_compact.patch takes its constraints and design description back
# to 1.000 ns and adapts its flow to the compact outline, and the generated tables under
# compact/flow replace the copy's pin and spare tables. It runs the flow's own targets with its build folder in $(COMPACT_DIR).
COMPACT_DIR := $(BUILD)/compact
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_BUILD = $(abspath $(COMPACT_DIR))
COMPACT_MAKE = $(MAKE) -C $(COMPACT_SRC) BUILD=$(COMPACT_BUILD) THREADS=$(THREADS)

.PHONY: compact-src compact-copy compact-synth

# Patched copy
# As for the other copies, the new copy replaces the old one only where its content differs.
compact-src:
	@mkdir -p $(COMPACT_DIR)
	flock $(COMPACT_DIR)/copy.lock $(MAKE) --no-print-directory -j1 compact-copy

compact-copy:
	rm -rf $(COMPACT_SRC).new
	mkdir -p $(COMPACT_SRC).new
	tar -cf - --exclude=./build --exclude=./.git . | tar -xf - -C $(COMPACT_SRC).new
	cd $(COMPACT_SRC).new && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/eco1.patch
	cd $(COMPACT_SRC).new && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/speed/pfu_1g1.patch
	cd $(COMPACT_SRC).new && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/eco2.patch
	cd $(COMPACT_SRC).new && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/compact/pfu_compact.patch
	cp -r compact/flow/. $(COMPACT_SRC).new/flow/
	if diff -rq $(COMPACT_SRC).new $(COMPACT_SRC) > /dev/null 2>&1; then rm -rf $(COMPACT_SRC).new; \
	  else rm -rf $(COMPACT_SRC); mv $(COMPACT_SRC).new $(COMPACT_SRC); fi
	python3 eco/design_json.py $(COMPACT_SRC)/design.json $(COMPACT_SRC) > $(COMPACT_DIR)/design.json

compact-synth: compact-src
	$(COMPACT_MAKE) synth

# TABLES
# The committed pin table must be what its generator writes from 1.0's table and the two
# outlines, and the spare table what the copy's generator writes from the compact floorplan.
COMPACT_PIN_TABLE = python3 compact/pin_table.py --east-top 129.756 --open-rows-from 87.48 \
  flow/pins.csv flow/frozen.tcl compact/flow/frozen.tcl

.PHONY: compact-pin-table compact-spares-table

compact-pin-table:
	@mkdir -p $(COMPACT_DIR)
	$(COMPACT_PIN_TABLE) > $(COMPACT_DIR)/pins.csv
	@cmp -s $(COMPACT_DIR)/pins.csv compact/flow/pins.csv || \
	  { diff $(COMPACT_DIR)/pins.csv compact/flow/pins.csv | head; echo "compact/flow/pins.csv is not what its generator writes"; exit 1; }
	sed -n '2,4p' compact/flow/pins.csv

compact-spares-table: compact-src
	$(COMPACT_MAKE) $(COMPACT_BUILD)/pd/4_bitslice.odb
	python3 $(COMPACT_SRC)/flow/spare_table.py $(COMPACT_DIR)/pd/1_floorplan.def $(COMPACT_DIR)/pd/reports/bitslice.txt \
	  > $(COMPACT_DIR)/spares.csv 2> $(COMPACT_DIR)/spares.log || { cat $(COMPACT_DIR)/spares.log; exit 1; }
	@cmp -s $(COMPACT_DIR)/spares.csv compact/flow/spares.csv || \
	  { diff $(COMPACT_DIR)/spares.csv compact/flow/spares.csv | head; echo "compact/flow/spares.csv is not what its generator writes"; exit 1; }
	@echo "the spare table is what its generator writes"

# FLOW OF THE COMPACT LAYOUT
.PHONY: compact-place compact compact-checks compact-bench compact-saturation compact-ci

compact-place: compact-src
	$(COMPACT_MAKE) place

compact: compact-src
	$(COMPACT_MAKE) final

# OWN CHECKS ON THE COMPACT DATABASE
# The timing ECO's report, floorplan and pins against the compact table, utilization and row
# density, bit-slice columns, the four-state reset check, the scan shift through all twelve
# chains, the walker's ready, the spares and every hand-off view at 1.0 ns, each with its bad
# input. The abstract is new and is checked against the compact pin table.
COMPACT_FINAL = -o $(COMPACT_BUILD)/pd/8_final.odb
COMPACT_HANDOFF = HANDOFF_PERIODS="clk 1000 hclk 2500"

compact-checks: compact
	$(MAKE) compact-pin-table
	$(MAKE) compact-spares-table
	$(COMPACT_MAKE) timing-eco $(COMPACT_FINAL)
	$(COMPACT_MAKE) check-floorplan CHECK_DB=$(COMPACT_BUILD)/pd/8_final.odb $(COMPACT_FINAL)
	$(COMPACT_MAKE) check-floorplan-bad $(COMPACT_FINAL)
	$(COMPACT_MAKE) check-bitslice-bad $(COMPACT_FINAL)
	$(COMPACT_MAKE) xcheck
	$(COMPACT_MAKE) xcheck-bad
	$(COMPACT_MAKE) scan-sim SCAN_NETLIST=$(COMPACT_BUILD)/pd/8_final.v SCAN_DIR=$(COMPACT_BUILD)/scan_sim_final $(COMPACT_FINAL)
	$(COMPACT_MAKE) scan-sim-bad $(COMPACT_FINAL)
	$(COMPACT_MAKE) walker-ready
	$(COMPACT_MAKE) walker-ready-bad
	$(COMPACT_MAKE) check-spares $(COMPACT_FINAL)
	$(COMPACT_MAKE) check-spares-bad $(COMPACT_FINAL)
	$(COMPACT_MAKE) handoff $(COMPACT_HANDOFF) $(COMPACT_FINAL)
	$(COMPACT_MAKE) handoff-bad $(COMPACT_HANDOFF) $(COMPACT_FINAL)

# The 1.3 testbench in the copy at 1.0 ns, including NUM_MAD = 5; the runs print the worst hit
# latency
compact-bench: compact-src
	$(COMPACT_MAKE) bench BENCH_PERIOD_NS=1.0
	$(COMPACT_MAKE) bench-nummad5 BENCH_PERIOD_NS=1.0

# The counter limits at 1.0 ns, and the same run on an error count that wraps
compact-saturation: compact-src
	$(COMPACT_MAKE) bench-saturation BENCH_PERIOD_NS=1.0
	$(COMPACT_MAKE) bench-saturation-bad BENCH_PERIOD_NS=1.0

# The sign-off command's RTL checks of the patched copy, for CI
compact-ci: compact-src
	$(SIGNOFF) run signoff/pfu_compact.toml --only lock,design,bench --out $(BUILD)/signoff_compact_ci -j $(THREADS)

# PICTURES
# The routed block, and its routing congestion as the global router sees the routed design
COMPACT_CONGESTION_TOOL ?= openroad -gui

$(COMPACT_DIR)/pd/congestion.png: $(COMPACT_DIR)/pd/8_final.odb flow/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(COMPACT_DIR)/pd/8_final.def IMAGE=$@ IMAGE_WIDTH=480 \
	  $(COMPACT_CONGESTION_TOOL) flow/congestion_picture.tcl > $(COMPACT_DIR)/pd/congestion.log 2>&1 || \
	  { tail -n 5 $(COMPACT_DIR)/pd/congestion.log; exit 1; }
	@test -s $@ || { echo "no picture was written"; exit 1; }
	@! grep -q 'GUI-0066' $(COMPACT_DIR)/pd/congestion.log || { echo "the heat map was empty"; exit 1; }

.PHONY: compact-pictures
compact-pictures: compact $(COMPACT_DIR)/pd/congestion.png
