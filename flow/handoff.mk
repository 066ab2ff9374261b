# HAND-OFF VIEWS
# Everything the GPU top takes is built from the routed block into $(HANDOFF_DIR) and checked
# there. Scratch files and logs go one folder below.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_SOURCE_SDC := constraints/pfu_func.sdc
STA ?= sta -no_splash -exit
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,pfu.gds pfu.lef pfu_func.sdc pfu_shift.sdc pfu.v pfu.spef pfu_ss.lib \
  pfu_ff.lib pfu_pins.csv)

.PHONY: handoff handoff-bad

$(HANDOFF_DIR)/pfu.gds: $(PD_DIR)/8_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pfu.v: $(PD_DIR)/8_final.v
	@mkdir -p $(@D)
	cp $< $@

# Abstract and constraints
$(HANDOFF_DIR)/pfu.lef: $(PD_DIR)/8_final.odb flow/handoff.tcl flow/frozen.tcl flow/corners.tcl $(HANDOFF_SOURCE_SDC)
	@mkdir -p $(HANDOFF_WORK)
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) DESIGN_DB=$< SDC_FILE=$(HANDOFF_SOURCE_SDC) \
	  LEF_FILE=$@ HANDOFF_SDC=$(HANDOFF_DIR)/pfu_func.sdc \
	  $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/handoff.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/handoff.log; exit 1; }

$(HANDOFF_DIR)/pfu_func.sdc: $(HANDOFF_DIR)/pfu.lef ;

# The scan shift session writes its constraints and nothing else.
$(HANDOFF_DIR)/pfu_shift.sdc: $(PD_DIR)/8_final.odb flow/handoff.tcl flow/corners.tcl constraints/pfu_shift.sdc
	@mkdir -p $(HANDOFF_WORK)
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) DESIGN_DB=$< SDC_FILE=constraints/pfu_shift.sdc HANDOFF_SDC=$@ \
	  $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/handoff_shift.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/handoff_shift.log; exit 1; }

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
# Clock periods in ps of the release, which the timing views and constraints must carry
handoff handoff-bad: export HANDOFF_PERIODS ?= clk 1000 hclk 2500

HANDOFF_CHECK_LIBERTY = SS_LIB=$(1) FF_LIB=$(2) PIN_FILE=$(HANDOFF_DIR)/pfu_pins.csv WORK_DIR=$(3) \
  $(STA) flow/check_liberty.tcl > $(3)/liberty.log 2>&1

# One command per view; $(1) is the view under test
KIT_LAYER_MAP ?= $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
HANDOFF_CHECK_GDS = DESIGN_NAME=pfu GDS_FILE=$(1) LEF_FILE=$(HANDOFF_DIR)/pfu.lef LAYER_MAP_FILE=$(KIT_LAYER_MAP) \
  TECHNOLOGY_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt BLACK_BOXES='fakeram' $(STREAM_TOOL) flow/check_gds.py
HANDOFF_CHECK_NETLIST = python3 flow/check_netlist.py rtl/pfu.sv $(1) $(STREAM_LEFS)
HANDOFF_CHECK_SPEF = python3 flow/check_spef.py $(1) $(HANDOFF_DIR)/pfu.v pfu
HANDOFF_CHECK_SDC = MODE=$(2) CORNER=$(3) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(HANDOFF_DIR)/pfu.v SDC_FILE=$(1) \
  $(STA) flow/check_sdc.tcl
HANDOFF_CHECK_PINS = python3 flow/check_pin_order.py $(HANDOFF_DIR)/pfu.lef $(1)
HANDOFF_CHECK_ARCS = STEP=model SS_LIB=$(HANDOFF_DIR)/pfu_ss.lib FF_LIB=$(1) WORK_DIR=$(HANDOFF_WORK) \
  TABLE_FILES="$(HANDOFF_ARC_TABLES)" REPORT_FILE=$(2) $(STA) flow/check_model_arcs.tcl

# $(1) check, $(2) its log: prints the summary, or the failures and carries on
HANDOFF_RUN = { $(1) > $(2) 2>&1 && grep -E '^[a-z][a-z ]*[a-z0-9]:|check passed$$' $(2); } || \
  { failed="$$failed $(notdir $(basename $(2)))"; grep -E '^(FAIL|ERROR|Error)' $(2) || tail -n 5 $(2); };

# $(1) check, $(2) its log, $(3) messages that the bad view must raise, dots for spaces
HANDOFF_EXPECT_FAIL = if $(1) > $(2) 2>&1; then echo "passed a bad view: $(2)"; exit 1; fi; \
  for message in $(3); do grep -E "$$message" $(2) || { echo "not reported: $$message"; exit 1; }; done

# MODEL ARCS AGAINST THE BLOCK
# The block is timed from the hand-off netlist with the SPEF that each view was written
# with, under the functional constraints less the port budgets and drivers.
HANDOFF_ARC_TABLES := $(HANDOFF_WORK)/arcs_block_ss.tsv $(HANDOFF_WORK)/arcs_block_ff.tsv
HANDOFF_ARC_SPEF_ss := $(HANDOFF_DIR)/pfu.spef
HANDOFF_ARC_SPEF_ff := $(HANDOFF_WORK)/pfu_ff.spef

$(HANDOFF_WORK)/arcs.sdc: $(HANDOFF_DIR)/pfu_func.sdc
	sed -E '/^(set_driving_cell|set_input_delay|set_output_delay) /d' $< > $@

$(HANDOFF_WORK)/arcs_block_%.tsv: $(HANDOFF_DIR)/pfu.v $(HANDOFF_DIR)/pfu_%.lib $(HANDOFF_DIR)/pfu.spef \
  $(HANDOFF_WORK)/arcs.sdc flow/check_model_arcs.tcl
	STEP=block CORNER=$* PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(HANDOFF_DIR)/pfu.v SPEF_FILE=$(HANDOFF_ARC_SPEF_$*) \
	  SDC_FILE=$(HANDOFF_WORK)/arcs.sdc TABLE_FILE=$@ $(STA) flow/check_model_arcs.tcl > $(HANDOFF_WORK)/arcs_block_$*.log 2>&1 || \
	  { grep -E 'FAIL|Error' $(HANDOFF_WORK)/arcs_block_$*.log || tail -n 5 $(HANDOFF_WORK)/arcs_block_$*.log; exit 1; }

# A release that must drop into the place of another names that release's abstract here, and
# its own must then have the same outline and pins.
HANDOFF_REFERENCE_LEF ?=

handoff: $(HANDOFF_VIEWS) $(HANDOFF_ARC_TABLES)
	python3 flow/check_abstract.py rtl/pfu.sv $(HANDOFF_DIR)/pfu.lef $(HANDOFF_DIR)/pfu.v $(HANDOFF_DIR)/pfu_pins.csv \
	  flow/frozen.tcl $(if $(HANDOFF_REFERENCE_LEF),--reference $(HANDOFF_REFERENCE_LEF))
	$(call HANDOFF_CHECK_LIBERTY,$(HANDOFF_DIR)/pfu_ss.lib,$(HANDOFF_DIR)/pfu_ff.lib,$(HANDOFF_WORK)) || \
	  { grep -m 20 -E 'FAIL|Error' $(HANDOFF_WORK)/liberty.log; exit 1; }
	cat $(HANDOFF_WORK)/liberty.log
	@failed=""; \
	$(call HANDOFF_RUN,$(call HANDOFF_CHECK_GDS,$(HANDOFF_DIR)/pfu.gds),$(HANDOFF_WORK)/gds.log) \
	$(call HANDOFF_RUN,$(call HANDOFF_CHECK_NETLIST,$(HANDOFF_DIR)/pfu.v),$(HANDOFF_WORK)/netlist.log) \
	$(call HANDOFF_RUN,$(call HANDOFF_CHECK_SPEF,$(HANDOFF_DIR)/pfu.spef),$(HANDOFF_WORK)/spef.log) \
	$(foreach mode,func shift,$(foreach corner,ss ff,$(call HANDOFF_RUN,$(call HANDOFF_CHECK_SDC,$(HANDOFF_DIR)/pfu_$(mode).sdc,$(mode),$(corner)),$(HANDOFF_WORK)/sdc_$(mode)_$(corner).log))) \
	$(call HANDOFF_RUN,$(call HANDOFF_CHECK_PINS,$(HANDOFF_DIR)/pfu_pins.csv),$(HANDOFF_WORK)/pin_order.log) \
	$(call HANDOFF_RUN,$(call HANDOFF_CHECK_ARCS,$(HANDOFF_DIR)/pfu_ff.lib,$(HANDOFF_DIR)/pfu_model_arcs.txt),$(HANDOFF_WORK)/model_arcs.log) \
	cat $(HANDOFF_DIR)/pfu_model_arcs.txt; \
	ls -l $(HANDOFF_VIEWS) $(HANDOFF_DIR)/pfu_model_arcs.txt; \
	test -z "$$failed" || { echo "hand-off checks failed:$$failed"; exit 1; }

# Every check must fail on the bad views made by the edits under tests/cases. The comparison with
# a reference abstract is tried only where one is named. The timing checks must refuse to run
# without clock periods, or with a clock or a period missing, and the Liberty check must find
# every clock of the views slower than 1 ps.
HANDOFF_BAD_DIR := $(HANDOFF_DIR)/bad

handoff-bad: $(HANDOFF_VIEWS) $(HANDOFF_ARC_TABLES)
	@mkdir -p $(HANDOFF_BAD_DIR)
	sed -f tests/cases/liberty_slow_as_fast.sed $(HANDOFF_DIR)/pfu_ss.lib > $(HANDOFF_BAD_DIR)/pfu_ff.lib
	@if $(call HANDOFF_CHECK_LIBERTY,$(HANDOFF_DIR)/pfu_ss.lib,$(HANDOFF_BAD_DIR)/pfu_ff.lib,$(HANDOFF_BAD_DIR)); then \
	  echo "the Liberty check passed a fast view with the slow delays"; exit 1; fi
	grep -m 3 'not below' $(HANDOFF_BAD_DIR)/liberty.log
	@! grep -E 'FAIL .*(does not read|nominal|at [0-9.]+ V)' $(HANDOFF_BAD_DIR)/liberty.log
	sed -f tests/cases/abstract_bad.sed $(HANDOFF_DIR)/pfu.lef > $(HANDOFF_BAD_DIR)/pfu.lef
	@if python3 flow/check_abstract.py rtl/pfu.sv $(HANDOFF_BAD_DIR)/pfu.lef $(HANDOFF_DIR)/pfu.v \
	  $(HANDOFF_DIR)/pfu_pins.csv flow/frozen.tcl > $(HANDOFF_BAD_DIR)/abstract.log 2>&1; then \
	  echo "the abstract check passed a bad abstract"; exit 1; fi
	grep -E 'FAIL abstract: .*(missing|keep-out|corridor)' $(HANDOFF_BAD_DIR)/abstract.log
	@test "$$(grep -cE 'FAIL abstract: .*(missing|keep-out|corridor)' $(HANDOFF_BAD_DIR)/abstract.log)" -eq 3 || \
	  { echo "expected the missing pin, the closed keep-out and the closed corridor"; exit 1; }
	$(if $(HANDOFF_REFERENCE_LEF),sed -f tests/cases/abstract_moved.sed $(HANDOFF_DIR)/pfu.lef > $(HANDOFF_BAD_DIR)/pfu_moved.lef)
	@$(if $(HANDOFF_REFERENCE_LEF),$(call HANDOFF_EXPECT_FAIL,python3 flow/check_abstract.py rtl/pfu.sv \
	  $(HANDOFF_BAD_DIR)/pfu_moved.lef $(HANDOFF_DIR)/pfu.v $(HANDOFF_DIR)/pfu_pins.csv flow/frozen.tcl \
	  --reference $(HANDOFF_REFERENCE_LEF),$(HANDOFF_BAD_DIR)/abstract_reference.log,\
	  'FAIL.reference:.size' 'FAIL.reference:.pin.rs_valid.M4.rectangle.*is.not.in' 'FAIL.reference:.pin.rs_valid.*is.missing'))
	GDS_FILE=$(HANDOFF_DIR)/pfu.gds BAD_GDS_FILE=$(HANDOFF_BAD_DIR)/pfu.gds $(STREAM_TOOL) tests/cases/gds_bad.py
	@$(call HANDOFF_EXPECT_FAIL,$(call HANDOFF_CHECK_GDS,$(HANDOFF_BAD_DIR)/pfu.gds),$(HANDOFF_BAD_DIR)/gds.log,\
	  'bounding.box' 'pfu_missing_cell.has.no.layout' 'layer.255/0')
	sed -f tests/cases/netlist_bad.sed $(HANDOFF_DIR)/pfu.v > $(HANDOFF_BAD_DIR)/pfu.v
	@$(call HANDOFF_EXPECT_FAIL,$(call HANDOFF_CHECK_NETLIST,$(HANDOFF_BAD_DIR)/pfu.v),$(HANDOFF_BAD_DIR)/netlist.log,\
	  'ports.missing' 'BUFx2_ASAP7_75t_Q' 'unconnected.inputs')
	sed -f tests/cases/spef_bad.sed $(HANDOFF_DIR)/pfu.spef > $(HANDOFF_BAD_DIR)/pfu.spef
	@$(call HANDOFF_EXPECT_FAIL,$(call HANDOFF_CHECK_SPEF,$(HANDOFF_BAD_DIR)/pfu.spef),$(HANDOFF_BAD_DIR)/spef.log,\
	  'FAIL.spef:.design' 'median.net.capacitance' 'connected.nets.of.the.netlist.missing' 'without.capacitance')
	sed -f tests/cases/sdc_bad.sed $(HANDOFF_DIR)/pfu_func.sdc > $(HANDOFF_BAD_DIR)/pfu_func.sdc
	@$(call HANDOFF_EXPECT_FAIL,$(call HANDOFF_CHECK_SDC,$(HANDOFF_BAD_DIR)/pfu_func.sdc,func,ss),$(HANDOFF_BAD_DIR)/sdc_func.log,\
	  'cfg_acknowledge_q.*not.found' 'FAIL.sdc.*clocks' 'scan_mode.is.held' 'unconstrained.endpoints')
	sed -f tests/cases/sdc_bad.sed $(HANDOFF_DIR)/pfu_shift.sdc > $(HANDOFF_BAD_DIR)/pfu_shift.sdc
	@$(call HANDOFF_EXPECT_FAIL,$(call HANDOFF_CHECK_SDC,$(HANDOFF_BAD_DIR)/pfu_shift.sdc,shift,ss),$(HANDOFF_BAD_DIR)/sdc_shift.log,\
	  'cfg_acknowledge_q.*not.found' 'FAIL.sdc.*clocks' 'scan_mode.is.held' 'unconstrained.endpoints')
	sed -f tests/cases/pin_order_bad.sed $(HANDOFF_DIR)/pfu_pins.csv > $(HANDOFF_BAD_DIR)/pfu_pins.csv
	@$(call HANDOFF_EXPECT_FAIL,$(call HANDOFF_CHECK_PINS,$(HANDOFF_BAD_DIR)/pfu_pins.csv),$(HANDOFF_BAD_DIR)/pin_order.log,\
	  'pins.missing' 'east.edge.departs')
	@$(call HANDOFF_EXPECT_FAIL,$(call HANDOFF_CHECK_ARCS,$(HANDOFF_BAD_DIR)/pfu_ff.lib,$(HANDOFF_BAD_DIR)/pfu_model_arcs.txt),\
	  $(HANDOFF_BAD_DIR)/model_arcs.log,'rs_data.0..output.latest.at.ff')
	@! grep -E 'FAIL model arcs: .* at ss ' $(HANDOFF_BAD_DIR)/model_arcs.log
	@mkdir -p $(HANDOFF_BAD_DIR)/periods
	@for periods in unset '' 'clk 1000' 'clk 1000 hclk'; do \
	  if [ "$$periods" = unset ]; then unset HANDOFF_PERIODS; else export HANDOFF_PERIODS="$$periods"; fi; \
	  echo "HANDOFF_PERIODS '$$periods'"; \
	  if $(call HANDOFF_CHECK_LIBERTY,$(HANDOFF_DIR)/pfu_ss.lib,$(HANDOFF_DIR)/pfu_ff.lib,$(HANDOFF_BAD_DIR)/periods); then \
	    echo "the Liberty check passed with HANDOFF_PERIODS '$$periods'"; exit 1; fi; \
	  grep -E '^FAIL.*HANDOFF_PERIODS' $(HANDOFF_BAD_DIR)/periods/liberty.log || { tail -n 5 $(HANDOFF_BAD_DIR)/periods/liberty.log; exit 1; }; \
	  $(call HANDOFF_EXPECT_FAIL,$(call HANDOFF_CHECK_ARCS,$(HANDOFF_DIR)/pfu_ff.lib,$(HANDOFF_BAD_DIR)/periods/pfu_model_arcs.txt),\
	    $(HANDOFF_BAD_DIR)/periods/model_arcs.log,'^FAIL.*HANDOFF_PERIODS'); \
	  $(call HANDOFF_EXPECT_FAIL,$(call HANDOFF_CHECK_SDC,$(HANDOFF_DIR)/pfu_func.sdc,func,ss),$(HANDOFF_BAD_DIR)/periods/sdc.log,\
	    '^FAIL.*HANDOFF_PERIODS'); \
	done
	@export HANDOFF_PERIODS="$$(echo '$(HANDOFF_PERIODS)' | sed -E 's/[0-9]+/1/g')"; \
	if $(call HANDOFF_CHECK_LIBERTY,$(HANDOFF_DIR)/pfu_ss.lib,$(HANDOFF_DIR)/pfu_ff.lib,$(HANDOFF_BAD_DIR)/periods); then \
	  echo "the Liberty check passed with HANDOFF_PERIODS '$$HANDOFF_PERIODS'"; exit 1; fi; \
	for clock in clk hclk; do \
	  grep -E "^FAIL u_block/$$clock needs .* at ss, above the 1 ps" $(HANDOFF_BAD_DIR)/periods/liberty.log || \
	    { echo "not reported: the minimum period of $$clock"; exit 1; }; \
	done
