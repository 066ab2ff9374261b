# HOLD BUFFER REPORT
# Every hold buffer of a routed database followed to its launch and capture, counted by clock
# gate group, pin and the stage that placed it, which the clock tree stage's database tells.
# The router reads one database at a time and runs single-threaded here.
HOLD_REPORT_DB ?= $(PD_DIR)/8_final.odb
HOLD_REPORT_CTS_DB ?= $(PD_DIR)/6_cts.odb
HOLD_REPORT_SPEF ?= $(PD_DIR)/8_final.spef
HOLD_REPORT_SDC ?= $(PD_SDC)
HOLD_REPORT_DIR ?= $(BUILD)/hold
HOLD_THREADS ?= 1

# hold_report: design database, clock tree database, SPEF, SDC, output folder
define hold_report
mkdir -p $(5)
PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HOLD_THREADS) DESIGN_DB=$(1) CTS_DB=$(2) SPEF_FILE=$(3) SDC_FILE=$(4) \
  REPORT=$(5)/hold.txt BUFFER_TABLE=$(5)/hold_buffers.tsv $(PNR) flow/hold_report.tcl > $(5)/hold.log 2>&1 || \
  { tail -n 5 $(5)/hold.log; exit 1; }
endef

.PHONY: hold-report hold-report-bad hold-power hold-power-bad hold-report-lp
hold-report: $(HOLD_REPORT_DB) $(HOLD_REPORT_CTS_DB)
	$(call hold_report,$(HOLD_REPORT_DB),$(HOLD_REPORT_CTS_DB),$(HOLD_REPORT_SPEF),$(HOLD_REPORT_SDC),$(HOLD_REPORT_DIR))
	cat $(HOLD_REPORT_DIR)/hold.txt

# The report must stop on a database without hold buffers, release 1.0's placement before its
# tree, and on one whose lowest-numbered hold buffer drives nothing, cut from its routed database.
HOLD_BAD_DIR := $(BUILD)/hold/bad

hold-report-bad: $(PD_DIR)/5_place.odb $(PD_DIR)/8_final.odb $(PD_DIR)/6_cts.odb
	@mkdir -p $(HOLD_BAD_DIR)
	@if PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HOLD_THREADS) DESIGN_DB=$(PD_DIR)/5_place.odb CTS_DB=$(PD_DIR)/5_place.odb \
	  SPEF_FILE=$(PD_DIR)/8_final.spef SDC_FILE=constraints/pfu_func.sdc REPORT=$(HOLD_BAD_DIR)/placed.txt \
	  BUFFER_TABLE=$(HOLD_BAD_DIR)/placed.tsv $(PNR) flow/hold_report.tcl > $(HOLD_BAD_DIR)/placed.log 2>&1; then \
	  echo "the hold report passed a database without hold buffers"; exit 1; fi
	grep 'no hold buffer (hold<N>) in $(PD_DIR)/5_place.odb' $(HOLD_BAD_DIR)/placed.log
	DESIGN_DB=$(PD_DIR)/8_final.odb BAD_DB=$(HOLD_BAD_DIR)/hold_dangling.odb $(PNR) tests/cases/hold_dangling.tcl \
	  > $(HOLD_BAD_DIR)/dangling_case.log 2>&1 || { tail -n 5 $(HOLD_BAD_DIR)/dangling_case.log; exit 1; }
	@if PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HOLD_THREADS) DESIGN_DB=$(HOLD_BAD_DIR)/hold_dangling.odb CTS_DB=$(PD_DIR)/6_cts.odb \
	  SPEF_FILE=$(PD_DIR)/8_final.spef SDC_FILE=constraints/pfu_func.sdc REPORT=$(HOLD_BAD_DIR)/dangling.txt \
	  BUFFER_TABLE=$(HOLD_BAD_DIR)/dangling.tsv $(PNR) flow/hold_report.tcl > $(HOLD_BAD_DIR)/dangling.log 2>&1; then \
	  echo "the hold report passed a hold buffer that drives nothing"; exit 1; fi
	buffer=$$(sed -n 's/^cut off the output of //p' $(HOLD_BAD_DIR)/dangling_case.log) && \
	  grep "$$buffer drives nothing" $(HOLD_BAD_DIR)/dangling.log
	@echo "the hold report refused both bad databases"

# POWER OF THE HOLD BUFFERS
# The buffers of the report in the sign-off power table of the same database
HOLD_POWER_TABLE ?= $(BUILD)/signoff/pfu/power/instances.tsv

hold-power: $(HOLD_REPORT_DIR)/hold_buffers.tsv
	python3 tests/hold/hold_power.py $< $(HOLD_POWER_TABLE) > $(HOLD_REPORT_DIR)/power.txt || \
	  { cat $(HOLD_REPORT_DIR)/power.txt; exit 1; }
	cat $(HOLD_REPORT_DIR)/power.txt

# The sum must stop on a power table that lacks one of the listed buffers: release 1.5's own
# table less its first hold buffer, against the list of hold-report-lp.
HOLD_LP_TABLE = $(LP_SIGNOFF_DIR)/power/instances.tsv

hold-power-bad: $(BUILD)/hold/lp/hold_buffers.tsv $(HOLD_LP_TABLE)
	@mkdir -p $(HOLD_BAD_DIR)
	awk '!dropped && /^hold[0-9]+\t/ { dropped = 1; next } { print }' $(HOLD_LP_TABLE) > $(HOLD_BAD_DIR)/instances.tsv
	@if python3 tests/hold/hold_power.py $< $(HOLD_BAD_DIR)/instances.tsv > /dev/null 2> $(HOLD_BAD_DIR)/power.log; then \
	  echo "the hold power sum passed a table without one of its buffers"; exit 1; fi
	grep -E '^hold_power: hold[0-9]+ of .* is not in $(HOLD_BAD_DIR)/instances.tsv$$' $(HOLD_BAD_DIR)/power.log

# RELEASE 1.5 AND ITS BASELINE
# Both routed copies with the power of their buffers from their own sign-off power tables
hold-report-lp:
	$(call hold_report,$(LP_DIR)/pd/8_final.odb,$(LP_DIR)/pd/6_cts.odb,$(LP_DIR)/pd/8_final.spef,$(LP_SRC)/constraints/pfu_func.sdc,$(BUILD)/hold/lp)
	$(call hold_report,$(LP_BASE_DIR)/pd/8_final.odb,$(LP_BASE_DIR)/pd/6_cts.odb,$(LP_BASE_DIR)/pd/8_final.spef,$(LP_BASE_SRC)/constraints/pfu_func.sdc,$(BUILD)/hold/lp_base)
	$(MAKE) --no-print-directory hold-power HOLD_REPORT_DIR=$(BUILD)/hold/lp HOLD_POWER_TABLE=$(HOLD_LP_TABLE)
	$(MAKE) --no-print-directory hold-power HOLD_REPORT_DIR=$(BUILD)/hold/lp_base HOLD_POWER_TABLE=$(BUILD)/signoff_lp_base/power/instances.tsv
	cat $(BUILD)/hold/lp/hold.txt $(BUILD)/hold/lp_base/hold.txt
