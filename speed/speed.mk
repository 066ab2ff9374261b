# RELEASE 1.2: THE 1.1 GHZ SPEED GRADE
# A copy with eco/eco1.patch and then speed/pfu_1g1.patch applied holds the 1.2 RTL, constraints,
# flow and documents. It runs the flow's own targets with its build folder in $(SPEED_DIR), so
# the 1.0 tree and its database stay as they are.
SPEED_DIR := $(BUILD)/1g1
SPEED_SRC := $(SPEED_DIR)/src
SPEED_BUILD = $(abspath $(SPEED_DIR))
SPEED_MAKE = $(MAKE) -C $(SPEED_SRC) BUILD=$(SPEED_BUILD) THREADS=$(THREADS)

.PHONY: speed-src speed-baseline

# Patched copy
# The copy is laid anew on every call; the stages below it rerun only when content changes.
speed-src:
	rm -rf $(SPEED_SRC)
	mkdir -p $(SPEED_SRC)
	tar -cf - --exclude=./build --exclude=./.git . | tar -xf - -C $(SPEED_SRC)
	cd $(SPEED_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/eco1.patch
	cd $(SPEED_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/speed/pfu_1g1.patch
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
