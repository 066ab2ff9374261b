# ACTIVITY OF THE WORKLOAD RUN
# The probes are bound into the release's own bench in its own copy: one per clock gate, SRAM
# wrapper and SRAM macro model, and one bank probe written from the bank list. The report also
# counts the flops behind a clock gate in the copy's synthesized netlist, which must exist.
ACTIVITY_SRC ?= $(abspath $(BUILD))/lp_base/src
ACTIVITY_NETLIST ?= $(abspath $(BUILD))/lp_base/synth/pfu.v
ACTIVITY_BANKS ?= tests/activity/banks_1_3.txt
ACTIVITY_NAME ?= $(notdir $(patsubst %/,%,$(dir $(ACTIVITY_SRC))))
ACTIVITY_DIR = $(abspath $(BUILD))/activity/$(ACTIVITY_NAME)
ACTIVITY_TOOL := python3 $(CURDIR)/tests/activity/activity_report.py
ACTIVITY_PROBE_MK := $(CURDIR)/tests/activity/probe.mk
ACTIVITY_INPUTS := tests/activity/activity_report.py tests/activity/probe.mk tests/activity/pfu_activity_probe.sv \
  $(ACTIVITY_BANKS) $(wildcard $(ACTIVITY_SRC)/rtl/*.sv $(ACTIVITY_SRC)/tb/*.sv $(ACTIVITY_SRC)/sim/*.sv)

# Workload run
# A bench that cannot be built leaves a log of one line, and the report then names the banks
# whose signals the simulator did not find.
$(ACTIVITY_DIR)/workload.log: $(ACTIVITY_INPUTS)
	@test -f $(ACTIVITY_SRC)/tb/tb.mk || { echo "no release copy with a bench in $(ACTIVITY_SRC)"; exit 1; }
	rm -rf $(ACTIVITY_DIR)/bench $@
	mkdir -p $(ACTIVITY_DIR)
	$(ACTIVITY_TOOL) probe --banks $(ACTIVITY_BANKS) --out $(ACTIVITY_DIR)/pfu_bank_activity.sv
	@$(MAKE) --no-print-directory -C $(ACTIVITY_SRC) -f Makefile -f $(ACTIVITY_PROBE_MK) BUILD=$(ACTIVITY_DIR) \
	  NUM_MAD=10 ACTIVITY_BANK_PROBE=$(ACTIVITY_DIR)/pfu_bank_activity.sv BENCH_RUNS= bench \
	  > $(ACTIVITY_DIR)/build.log 2>&1 || echo "the bench with the probes was not built, see $(ACTIVITY_DIR)/build.log"
	@if [ -x $(ACTIVITY_DIR)/bench/obj/pfu_tb ]; then \
	  $(ACTIVITY_DIR)/bench/obj/pfu_tb +test=workload +setup_cycles=1 +period_ns=1.0 > $@.run 2>&1; \
	  echo "EXIT $$?" >> $@.run; \
	else \
	  echo "BENCH NOT BUILT" > $@.run; \
	fi
	@mv $@.run $@

# Netlist count
# The netlist is read, never made here, so it is no prerequisite.
.PHONY: activity-netlist activity-report activity-report-bad

activity-netlist:
	@test -f $(ACTIVITY_NETLIST) || { echo "no synthesized netlist $(ACTIVITY_NETLIST)"; exit 1; }
	mkdir -p $(ACTIVITY_DIR)
	$(ACTIVITY_TOOL) netlist --netlist $(ACTIVITY_NETLIST) --banks $(ACTIVITY_BANKS) --out $(ACTIVITY_DIR)/netlist.txt

activity-report: activity-netlist $(ACTIVITY_DIR)/workload.log
	@$(ACTIVITY_TOOL) report --log $(ACTIVITY_DIR)/workload.log --count $(ACTIVITY_DIR)/netlist.txt --banks $(ACTIVITY_BANKS) \
	  --probe $(ACTIVITY_DIR)/pfu_bank_activity.sv --build-log $(ACTIVITY_DIR)/bench/build.log \
	  --source $(ACTIVITY_SRC) > $(ACTIVITY_DIR)/report.txt; \
	  status=$$?; cat $(ACTIVITY_DIR)/report.txt; exit $$status

# BAD INPUTS
# The report must refuse the good run's log with one SRAM line dropped and one gate line garbled,
# the log with one read data line dropped, one garbled and one whose unknown count is not whole
# words, the log without read data lines, and a bank list with a bank over a signal that the
# design does not have. The simulator stops that bench at elaboration, so its run is short.
ACTIVITY_BAD_DIR = $(ACTIVITY_DIR)/bad

activity-report-bad: activity-netlist $(ACTIVITY_DIR)/workload.log
	rm -rf $(ACTIVITY_BAD_DIR)
	mkdir -p $(ACTIVITY_BAD_DIR)
	sed -f tests/activity/spoil_log.sed $(ACTIVITY_DIR)/workload.log > $(ACTIVITY_BAD_DIR)/workload.log
	@test "$$(diff $(ACTIVITY_DIR)/workload.log $(ACTIVITY_BAD_DIR)/workload.log | grep -c '^[<>]')" -eq 3 || \
	  { echo "the edit does not drop one line and change one"; exit 1; }
	@if $(ACTIVITY_TOOL) report --log $(ACTIVITY_BAD_DIR)/workload.log --count $(ACTIVITY_DIR)/netlist.txt \
	  --banks $(ACTIVITY_BANKS) --source $(ACTIVITY_SRC) > $(ACTIVITY_BAD_DIR)/log.txt; then \
	  cat $(ACTIVITY_BAD_DIR)/log.txt; echo "the report passed a spoiled log"; exit 1; fi
	@cat $(ACTIVITY_BAD_DIR)/log.txt
	@grep -q "unparsed line 'ACTIVITY GATE pfu_tb.dut.u_rebase.u_stage1_gate.activity_probe" $(ACTIVITY_BAD_DIR)/log.txt
	@grep -q 'SRAM u_fill_buffer.u_fill1: in the netlist, no line in the log' $(ACTIVITY_BAD_DIR)/log.txt
	@grep -q 'SRAM probes were bound' $(ACTIVITY_BAD_DIR)/log.txt
	@grep -q 'clock gate probes were bound' $(ACTIVITY_BAD_DIR)/log.txt

	sed -f tests/activity/spoil_read.sed $(ACTIVITY_DIR)/workload.log > $(ACTIVITY_BAD_DIR)/read.log
	@test "$$(diff $(ACTIVITY_DIR)/workload.log $(ACTIVITY_BAD_DIR)/read.log | grep -c '^[<>]')" -eq 5 || \
	  { echo "the edit does not drop one read line and change two"; exit 1; }
	@if $(ACTIVITY_TOOL) report --log $(ACTIVITY_BAD_DIR)/read.log --count $(ACTIVITY_DIR)/netlist.txt \
	  --banks $(ACTIVITY_BANKS) --source $(ACTIVITY_SRC) > $(ACTIVITY_BAD_DIR)/read.txt; then \
	  cat $(ACTIVITY_BAD_DIR)/read.txt; echo "the report passed a spoiled read data log"; exit 1; fi
	@cat $(ACTIVITY_BAD_DIR)/read.txt
	@grep -q "unparsed line 'ACTIVITY READ pfu_tb.dut.u_fill_buffer.u_fill0.u_macro.activity_probe" $(ACTIVITY_BAD_DIR)/read.txt
	@grep -q 'SRAM u_fill_buffer.u_fill1: in the netlist, no read data line in the log' $(ACTIVITY_BAD_DIR)/read.txt
	@grep -q 'SRAM read probes were bound' $(ACTIVITY_BAD_DIR)/read.txt
	@grep -q 'read data u_tag_lookup.u_tag0.u_macro: .* not whole words of 21 bits' $(ACTIVITY_BAD_DIR)/read.txt

	grep -v '^ACTIVITY READ ' $(ACTIVITY_DIR)/workload.log > $(ACTIVITY_BAD_DIR)/unread.log
	@if $(ACTIVITY_TOOL) report --log $(ACTIVITY_BAD_DIR)/unread.log --count $(ACTIVITY_DIR)/netlist.txt \
	  --banks $(ACTIVITY_BANKS) --source $(ACTIVITY_SRC) > $(ACTIVITY_BAD_DIR)/unread.txt; then \
	  cat $(ACTIVITY_BAD_DIR)/unread.txt; echo "the report passed a log without read data"; exit 1; fi
	@cat $(ACTIVITY_BAD_DIR)/unread.txt
	@grep -q 'no SRAM read line' $(ACTIVITY_BAD_DIR)/unread.txt

	cat $(ACTIVITY_BANKS) tests/activity/bank_missing.txt > $(ACTIVITY_BAD_DIR)/banks.txt
	@if $(MAKE) --no-print-directory activity-report ACTIVITY_BANKS=$(ACTIVITY_BAD_DIR)/banks.txt \
	  ACTIVITY_NAME=$(ACTIVITY_NAME)/bad/banks > $(ACTIVITY_BAD_DIR)/banks.log 2>&1; then \
	  cat $(ACTIVITY_BAD_DIR)/banks.log; echo "the report passed a bank over a missing signal"; exit 1; fi
	@grep '^ACTIVITY ERROR' $(ACTIVITY_BAD_DIR)/banks.log
	@grep -q '^ACTIVITY ERROR: bank u_retire.missing: signal not found' $(ACTIVITY_BAD_DIR)/banks.log
	@echo "the activity report refused every bad input"
