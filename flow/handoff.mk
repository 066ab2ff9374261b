# HAND-OFF VIEWS
# Everything the GPU top takes is built from the routed block into $(HANDOFF_DIR) and checked
# there. Scratch files and logs go one folder below.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_SOURCE_SDC := constraints/pfu_func.sdc
STA ?= sta -no_splash -exit
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,pfu.gds pfu.lef pfu.sdc pfu.v pfu.spef pfu_ss.lib pfu_ff.lib pfu_pins.csv)

.PHONY: handoff handoff-bad

$(HANDOFF_DIR)/pfu.gds: $(PD_DIR)/8_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pfu.v: $(PD_DIR)/8_final.v
	@mkdir -p $(@D)
	cp $< $@

# Abstract and constraints
$(HANDOFF_DIR)/pfu.lef: $(PD_DIR)/8_final.odb flow/handoff.tcl flow/corners.tcl $(HANDOFF_SOURCE_SDC)
	@mkdir -p $(HANDOFF_WORK)
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) DESIGN_DB=$< SDC_FILE=$(HANDOFF_SOURCE_SDC) \
	  LEF_FILE=$@ HANDOFF_SDC=$(HANDOFF_DIR)/pfu.sdc \
	  $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/handoff.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/handoff.log; exit 1; }

$(HANDOFF_DIR)/pfu.sdc: $(HANDOFF_DIR)/pfu.lef ;

$(HANDOFF_DIR)/pfu_pins.csv: $(PD_DIR)/8_final.odb flow/pin_order.tcl
	@mkdir -p $(HANDOFF_WORK)
	DESIGN_DB=$< PIN_FILE=$@ $(PNR) flow/pin_order.tcl > $(HANDOFF_WORK)/pin_order.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_WORK)/pin_order.log; exit 1; }

# TIMING VIEWS
# Each corner is written in a session of its own with only its libraries. The port drivers are
# left to the top: write_timing_model would count the driving cell into every arc.
$(HANDOFF_WORK)/model.sdc: $(HANDOFF_SOURCE_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -n set_driving_cell $@

$(HANDOFF_DIR)/pfu_%.lib: $(PD_DIR)/8_final.odb $(HANDOFF_WORK)/model.sdc flow/timing_model.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) CORNER=$* DESIGN_DB=$< SDC_FILE=$(HANDOFF_WORK)/model.sdc \
	  SPEF_FILE=$(HANDOFF_WORK)/pfu_$*.spef MODEL_FILE=$@ \
	  $(PNR) flow/timing_model.tcl > $(HANDOFF_WORK)/timing_model_$*.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_WORK)/timing_model_$*.log; exit 1; }
	grep -A 1 '^worst slack max' $(HANDOFF_WORK)/timing_model_$*.log

# The platform has one set of RC rules, so the slow session's extraction serves both corners.
$(HANDOFF_DIR)/pfu.spef: $(HANDOFF_DIR)/pfu_ss.lib
	cp $(HANDOFF_WORK)/pfu_ss.spef $@

# CHECKS
HANDOFF_CHECK_LIBERTY = SS_LIB=$(1) FF_LIB=$(2) PIN_FILE=$(HANDOFF_DIR)/pfu_pins.csv WORK_DIR=$(3) \
  $(STA) flow/check_liberty.tcl > $(3)/liberty.log 2>&1

handoff: $(HANDOFF_VIEWS)
	python3 flow/check_abstract.py rtl/pfu.sv $(HANDOFF_DIR)/pfu.lef $(HANDOFF_DIR)/pfu.v $(HANDOFF_DIR)/pfu_pins.csv
	$(call HANDOFF_CHECK_LIBERTY,$(HANDOFF_DIR)/pfu_ss.lib,$(HANDOFF_DIR)/pfu_ff.lib,$(HANDOFF_WORK)) || \
	  { grep -m 20 -E 'FAIL|Error' $(HANDOFF_WORK)/liberty.log; exit 1; }
	cat $(HANDOFF_WORK)/liberty.log
	ls -l $(HANDOFF_VIEWS)

# Both checks must fail on the bad views made by the edits under tests/cases.
HANDOFF_BAD_DIR := $(HANDOFF_DIR)/bad

handoff-bad: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_BAD_DIR)
	sed -f tests/cases/liberty_slow_as_fast.sed $(HANDOFF_DIR)/pfu_ss.lib > $(HANDOFF_BAD_DIR)/pfu_ff.lib
	@if $(call HANDOFF_CHECK_LIBERTY,$(HANDOFF_DIR)/pfu_ss.lib,$(HANDOFF_BAD_DIR)/pfu_ff.lib,$(HANDOFF_BAD_DIR)); then \
	  echo "the Liberty check passed a fast view with the slow delays"; exit 1; fi
	grep -m 3 'not below' $(HANDOFF_BAD_DIR)/liberty.log
	@! grep -E 'FAIL .*(does not read|nominal|at [0-9.]+ V)' $(HANDOFF_BAD_DIR)/liberty.log
	sed -f tests/cases/abstract_bad.sed $(HANDOFF_DIR)/pfu.lef > $(HANDOFF_BAD_DIR)/pfu.lef
	@if python3 flow/check_abstract.py rtl/pfu.sv $(HANDOFF_BAD_DIR)/pfu.lef $(HANDOFF_DIR)/pfu.v \
	  $(HANDOFF_DIR)/pfu_pins.csv > $(HANDOFF_BAD_DIR)/abstract.log 2>&1; then \
	  echo "the abstract check passed a bad abstract"; exit 1; fi
	grep -E 'FAIL abstract: .*(missing|keep-out)' $(HANDOFF_BAD_DIR)/abstract.log
	@test "$$(grep -cE 'FAIL abstract: .*(missing|keep-out)' $(HANDOFF_BAD_DIR)/abstract.log)" -eq 2 || \
	  { echo "expected the missing pin and the closed keep-out"; exit 1; }
