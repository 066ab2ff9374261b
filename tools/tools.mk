# TOOLS
SYNTHESIS := gatesyn
ROUTER := laypnr

# The tree builder spends skew on timing unless it is bounded.
ROUTER_CTS_OPTIONS := -max_skew 25
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/pfu.v
SYNTH_SDC := constraints/pfu_func.sdc

.PHONY: synth equiv
synth: $(SYNTH_NETLIST)

# The netlist is rebuilt when the content of its inputs changes, not their dates.
$(BUILD)/synth.sum: tools/synth.tcl $(RTL_FILES) $(SYNTH_SDC) synth-force
	@mkdir -p $(BUILD)
	@new=$$(mktemp $@.XXXXXX) && { sha256sum tools/synth.tcl $(RTL_FILES) $(SYNTH_SDC); echo "NUM_MAD $(NUM_MAD)"; } > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PHONY: synth-force
synth-force:

$(SYNTH_NETLIST): $(BUILD)/synth.sum
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR) $(NUM_MAD) $(SYNTH_SDC) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep 'FLOW-040' $(SYNTH_DIR)/synth.log

# EQUIVALENCE
# The netlist under test defaults to the synthesized one; the flow passes its own last netlist.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR := $(BUILD)/equiv

equiv: $(EQUIV_NETLIST)
	SYNTHESIS=$(SYNTHESIS) EQUIVALENCE=$(EQUIVALENCE) bash tools/equiv.sh $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR) $(NUM_MAD) $(THREADS)
