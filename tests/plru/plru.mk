# PSEUDO-LRU BITS OF THE TAG LOOKUP
# The tag lookup alone, against a reference whose valid and PLRU bits clear at the core reset.
# Every set's PLRU bits must equal the reference in every cycle, and every victim taken from the
# PLRU bits must come from bits that lookups wrote since the last reset. The RTL is the 1.3 copy
# unless PLRU_RTL names another rtl folder, whose sim folder beside it gives the macro models.
PLRU_DIR := $(BUILD)/plru
PLRU_RTL ?= $(BUILD)/eco2/src/rtl
PLRU_SIM ?= $(PLRU_RTL)/../sim
PLRU_TB := tests/plru/pfu_plru_tb.sv
PLRU_SOURCE := $(if $(filter $(BUILD)/eco2/src/rtl,$(PLRU_RTL)),eco2-src)

plru_files = $(addprefix $(PLRU_RTL)/,pfu_pkg.sv pfu_sram_64x21.sv pfu_clock_gate.sv) $(1) \
  $(addprefix $(PLRU_SIM)/,pfu_ram_model.sv fakeram7_64x21.sv ICGx2_ASAP7_75t_L.sv) $(PLRU_TB)

.PHONY: plru-test plru-test-bad

plru-test: $(PLRU_SOURCE)
	@mkdir -p $(PLRU_DIR)/test
	@for file in $(call plru_files,$(PLRU_RTL)/pfu_tag_lookup.sv); do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; done
	printf '%s\n' $(call plru_files,$(PLRU_RTL)/pfu_tag_lookup.sv) > $(PLRU_DIR)/test/files.f
	@start=$$(date +%s%N); \
	$(call sim_rtl,$(PLRU_DIR)/test/files.f,pfu_plru_tb,$(PLRU_DIR)/test/plru.log,); \
	status=$$?; \
	echo "plru, $(PLRU_RTL): exit $$status, $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	grep -E '^(lookups|resets|pass changes|plru state|valid ways|set|sets|PLRU|ERROR)' $(PLRU_DIR)/test/plru.log | head -n 30; \
	if [ $$status -ne 0 ] || ! grep -q '^PLRU PASS' $(PLRU_DIR)/test/plru.log || \
	  ! grep -qE '^PLRU victims checked: [1-9]' $(PLRU_DIR)/test/plru.log; then exit 1; fi

# Two copies of the tag lookup must fail. In the first the PLRU bits lose their reset, which
# only the state compare can see: the bits must differ after a reset in traffic, where they
# hold known values from before it. In the second the sweep marks ways valid in place of
# clearing them, so victims are taken from bits written before the last reset.
PLRU_MUTANTS := plru_reset_lost:'^ERROR plru of set [0-9]+ is [01]{3}, expected 000, 1 cycles after reset [1-9]' \
  sweep_sets_valid:'^ERROR PLRU victim in set [0-9]+ with written bits'

plru-test-bad: $(PLRU_SOURCE)
	@for file in $(call plru_files,$(PLRU_RTL)/pfu_tag_lookup.sv); do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; done
	@for mutant in $(PLRU_MUTANTS); do \
	  name=$${mutant%%:*}; \
	  pattern=$${mutant#*:}; \
	  dir=$(PLRU_DIR)/$$name; \
	  rm -rf $$dir && mkdir -p $$dir; \
	  sed -f tests/plru/$$name.sed $(PLRU_RTL)/pfu_tag_lookup.sv > $$dir/pfu_tag_lookup.sv; \
	  test "$$(diff $(PLRU_RTL)/pfu_tag_lookup.sv $$dir/pfu_tag_lookup.sv | grep -c '^<')" -eq 1 || \
	    { echo "$$name: the edit does not apply to exactly one line"; exit 1; }; \
	  diff $(PLRU_RTL)/pfu_tag_lookup.sv $$dir/pfu_tag_lookup.sv; \
	  printf '%s\n' $(call plru_files,$$dir/pfu_tag_lookup.sv) > $$dir/files.f; \
	  if $(call sim_rtl,$$dir/files.f,pfu_plru_tb,$$dir/plru.log,); then \
	    echo "$$name: the PLRU test passed a tag lookup with this edit"; exit 1; fi; \
	  grep -E '^ERROR (plru|PLRU|[0-9]+ sets)' $$dir/plru.log | head -n 8; \
	  grep -E '^(plru state|valid ways|PLRU victims)' $$dir/plru.log; \
	  grep -qE "$$pattern" $$dir/plru.log || { echo "$$name: no line matches $$pattern"; exit 1; }; \
	  echo "$$name: failed as expected"; \
	done
