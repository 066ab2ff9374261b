# SCAN SHIFT AND RESET CHECKS
# Both run in four-state simulation. The netlists use the kit's cell models, written once per
# threshold flavour into the build folder, and the SRAM models of sim/.
CELL_SIM_MODELS := $(BUILD)/gate/asap7_cells.v
RAM_SIM_MODELS := $(filter-out sim/ICG%,$(SIM_MODELS))

$(CELL_SIM_MODELS): tests/gate/cell_models.sh
	bash tests/gate/cell_models.sh $@

# SCAN SHIFT
# Every chain is traced in the placed netlist and then shifted at 100 MHz, with the clocks in
# phase and with hclk 3 ns early and 3 ns late, which the lockup latch of chain 0 must absorb.
SCAN_DIR ?= $(BUILD)/scan_sim
SCAN_NETLIST ?= $(PD_DIR)/5_place.v
SCAN_REPORT := $(PD_DIR)/reports/scan_chains.txt
SCAN_HCLK_OFFSETS := 0 -3 3

.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad

$(SCAN_DIR)/chains.args: $(SCAN_NETLIST) tests/scan/scan_chains.py
	@mkdir -p $(SCAN_DIR)
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST) $(SCAN_REPORT) $@.new > $(SCAN_DIR)/chains.txt || \
	  { cat $(SCAN_DIR)/chains.txt; exit 1; }
	cat $(SCAN_DIR)/chains.txt
	mv $@.new $@

scan-sim: $(SCAN_DIR)/chains.args $(CELL_SIM_MODELS)
	printf '%s\n' $(CELL_SIM_MODELS) $(RAM_SIM_MODELS) $(SCAN_NETLIST) tests/scan/pfu_scan_tb.sv > $(SCAN_DIR)/files.f
	@for offset in $(SCAN_HCLK_OFFSETS); do \
	  log=$(SCAN_DIR)/shift_hclk$$offset.log; \
	  start=$$(date +%s%N); \
	  $(call sim_netlist,$(SCAN_DIR)/files.f,pfu_scan_tb,$$log,+hclk_offset_ns=$$offset $$(cat $<)); \
	  status=$$?; \
	  echo "hclk offset $$offset ns: exit $$status, $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	  grep -E '^(chain|SCAN|ERROR)' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $$log || grep -q '^ERROR' $$log; then exit 1; fi; \
	done

# The chain holding the flop that tests/cases/scan_cut_chain.sed cuts off its scan input must
# fail both the trace and the shift, which expects the chains of the intact netlist.
SCAN_BAD_DIR := $(BUILD)/scan_sim_bad

scan-sim-bad: $(SCAN_DIR)/chains.args $(CELL_SIM_MODELS)
	@mkdir -p $(SCAN_BAD_DIR)
	sed -f tests/cases/scan_cut_chain.sed $(SCAN_NETLIST) > $(SCAN_BAD_DIR)/5_place_cut.v
	@test "$$(diff $(SCAN_NETLIST) $(SCAN_BAD_DIR)/5_place_cut.v | grep -c '^>')" -eq 1 || \
	  { echo "the cut does not apply to exactly one line"; exit 1; }
	@if python3 tests/scan/scan_chains.py $(SCAN_BAD_DIR)/5_place_cut.v $(SCAN_REPORT) $(SCAN_BAD_DIR)/chains.args \
	  > $(SCAN_BAD_DIR)/chains.txt; then echo "the trace passed a cut chain"; exit 1; fi
	grep FAIL $(SCAN_BAD_DIR)/chains.txt
	printf '%s\n' $(CELL_SIM_MODELS) $(RAM_SIM_MODELS) $(SCAN_BAD_DIR)/5_place_cut.v tests/scan/pfu_scan_tb.sv \
	  > $(SCAN_BAD_DIR)/files.f
	@if $(call sim_netlist,$(SCAN_BAD_DIR)/files.f,pfu_scan_tb,$(SCAN_BAD_DIR)/shift.log,$$(cat $<)); then \
	  echo "the shift passed a cut chain"; exit 1; fi
	grep -E '^chain +[0-9]+:.*FAIL$$' $(SCAN_BAD_DIR)/shift.log
	@test "$$(grep -cE '^chain +[0-9]+:.*FAIL$$' $(SCAN_BAD_DIR)/shift.log)" -eq 1 || \
	  { echo "expected exactly one failing chain"; exit 1; }

# RESET
# The RTL and the synthesized netlist start unknown, go through both resets and then each alone.
# Idle data inputs are 0 in one run and unknown in the other.
XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_RUNS := rtl:0 rtl:x netlist:0 netlist:x

# An ECO that rewires the routed netlist passes that netlist instead, with probes of its new nets.
# The probes are compiled into the netlist runs only, and each must print its own PROBE PASS.
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_PROBES ?=

xcheck: $(XCHECK_NETLIST) $(CELL_SIM_MODELS)
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(RTL_FILES) $(SIM_MODELS) tests/xcheck/pfu_xcheck_tb.sv > $(XCHECK_DIR)/rtl.f
	printf '%s\n' $(CELL_SIM_MODELS) $(RAM_SIM_MODELS) $(XCHECK_NETLIST) tests/xcheck/pfu_xcheck_tb.sv \
	  $(XCHECK_PROBES) > $(XCHECK_DIR)/netlist.f
	@for run in $(XCHECK_RUNS); do \
	  design=$${run%:*}; \
	  idle=$${run#*:}; \
	  log=$(XCHECK_DIR)/$${design}_idle$$idle.log; \
	  start=$$(date +%s%N); \
	  if [ $$design = rtl ]; then \
	    $(call sim_rtl,$(XCHECK_DIR)/rtl.f,pfu_xcheck_tb,$$log,+idle_data=$$idle); \
	  else \
	    $(call sim_netlist,$(XCHECK_DIR)/netlist.f,pfu_xcheck_tb,$$log,+idle_data=$$idle); \
	  fi; \
	  status=$$?; \
	  echo "$$design, idle data $$idle: exit $$status, $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	  grep -E '^(samples|XCHECK|ERROR|PROBE)|unknown|idle in reset|never|still' $$log | head -n 12; \
	  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $$log || grep -q '^ERROR' $$log; then exit 1; fi; \
	  if [ $$design = netlist ] && [ "$$(grep -c '^PROBE PASS' $$log)" -ne $(words $(XCHECK_PROBES)) ]; then \
	    grep -E '^PROBE' $$log; echo "expected $(words $(XCHECK_PROBES)) PROBE PASS lines"; exit 1; fi; \
	done

# A copy of the RTL whose m_axi_arvalid keeps its value in reset must fail.
XCHECK_BAD_DIR := $(BUILD)/xcheck_bad

xcheck-bad:
	rm -rf $(XCHECK_BAD_DIR)
	mkdir -p $(XCHECK_BAD_DIR)/rtl
	cp $(RTL_FILES) $(XCHECK_BAD_DIR)/rtl/
	sed -i -f tests/cases/xcheck_arvalid_reset.sed $(XCHECK_BAD_DIR)/rtl/pfu_axi_read.sv
	@test "$$(diff rtl/pfu_axi_read.sv $(XCHECK_BAD_DIR)/rtl/pfu_axi_read.sv | grep -c '^>')" -eq 1 || \
	  { echo "the edit does not apply to exactly one line"; exit 1; }
	printf '%s\n' $(addprefix $(XCHECK_BAD_DIR)/rtl/,$(notdir $(RTL_FILES))) $(SIM_MODELS) \
	  tests/xcheck/pfu_xcheck_tb.sv > $(XCHECK_BAD_DIR)/rtl.f
	@if $(call sim_rtl,$(XCHECK_BAD_DIR)/rtl.f,pfu_xcheck_tb,$(XCHECK_BAD_DIR)/xcheck.log,+idle_data=0); then \
	  echo "the reset check passed an RTL without the reset of m_axi_arvalid"; exit 1; fi
	grep -E '^(samples|ERROR)|unknown' $(XCHECK_BAD_DIR)/xcheck.log | head -n 6
	grep -q '^m_axi_arvalid unknown' $(XCHECK_BAD_DIR)/xcheck.log

# TILE QUEUE READY
# The list walker alone, with tc_ready checked in every cycle against the bench's own count of
# held tiles.
WALKER_DIR := $(BUILD)/walker_ready
WALKER_RTL := $(filter rtl/pfu_pkg.sv rtl/pfu_list_walker.sv,$(RTL_FILES))
WALKER_TB := tests/walker/pfu_walker_ready_tb.sv

.PHONY: walker-ready walker-ready-bad

walker-ready:
	@test "$(WALKER_RTL)" = "rtl/pfu_pkg.sv rtl/pfu_list_walker.sv" || \
	  { echo "rtl/pfu.f does not list the package and the walker"; exit 1; }
	@mkdir -p $(WALKER_DIR)
	printf '%s\n' $(WALKER_RTL) $(WALKER_TB) > $(WALKER_DIR)/files.f
	@start=$$(date +%s%N); \
	$(call sim_rtl,$(WALKER_DIR)/files.f,pfu_walker_ready_tb,$(WALKER_DIR)/walker.log,); \
	status=$$?; \
	echo "walker: exit $$status, $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	grep -E '^(tiles|queue|WALKER)|tc_ready|slot|release' $(WALKER_DIR)/walker.log | head -n 12; \
	if [ $$status -ne 0 ] || ! grep -q '^WALKER READY PASS' $(WALKER_DIR)/walker.log; then exit 1; fi

# A walker that does not count a release in the next occupancy must fail: with a full queue,
# tc_ready then rises a cycle late. The edit takes the 1.0 sum or the 1.2 select of the count.
WALKER_BAD_DIR := $(BUILD)/walker_ready_bad

walker-ready-bad:
	rm -rf $(WALKER_BAD_DIR)
	mkdir -p $(WALKER_BAD_DIR)
	sed -f tests/cases/walker_release_not_counted.sed rtl/pfu_list_walker.sv > $(WALKER_BAD_DIR)/pfu_list_walker.sv
	@test "$$(diff rtl/pfu_list_walker.sv $(WALKER_BAD_DIR)/pfu_list_walker.sv | grep -c '^>')" -eq 1 || \
	  { echo "the edit does not apply to exactly one line"; exit 1; }
	printf '%s\n' rtl/pfu_pkg.sv $(WALKER_BAD_DIR)/pfu_list_walker.sv $(WALKER_TB) > $(WALKER_BAD_DIR)/files.f
	@if $(call sim_rtl,$(WALKER_BAD_DIR)/files.f,pfu_walker_ready_tb,$(WALKER_BAD_DIR)/walker.log,); then \
	  echo "the ready check passed a walker that does not count a release"; exit 1; fi
	grep -E '^(tiles|queue|WALKER)|tc_ready|slot|release' $(WALKER_BAD_DIR)/walker.log | head -n 8
	grep -q '^tc_ready 0, expected 1 with 7 tiles held' $(WALKER_BAD_DIR)/walker.log
