# HIT LATENCY OF EVERY RELEASE
# The probe is bound into each release's own bench in its own copy, and counts the edges from the
# tag read of a hit (edge 0) to the edge that loads its setup into the output register. Only hits
# with no miss ahead of them in flight and no backpressure since the oldest lookup then in flight
# are counted. The bench runs its hits and review runs at both core periods.
LATENCY_DIR := $(BUILD)/latency
LATENCY_BUILD = $(abspath $(LATENCY_DIR))
LATENCY_PROBE_MK := $(CURDIR)/tests/latency/probe.mk
LATENCY_SUMMARY := python3 $(CURDIR)/tests/latency/latency_summary.py
LATENCY_RUNS := test=hits test=review
LATENCY_PERIODS := 1.0 0.909
LATENCY_RELEASES := 1.0 1.1 1.2 1.3 1.4 1.5 1.6
HIT_LATENCY_BOUND ?= 9

latency_source_1.0 = $(CURDIR)
latency_source_1.1 = $(abspath $(ECO_SRC))
latency_source_1.2 = $(abspath $(SPEED_SRC))
latency_source_1.3 = $(abspath $(ECO2_SRC))
latency_source_1.4 = $(abspath $(COMPACT_SRC))
latency_source_1.5 = $(abspath $(LP_SRC))
latency_source_1.6 = $(abspath $(M8_SRC))

.PHONY: hit-latency hit-latency-bad latency-sources

latency-sources:
	$(MAKE) --no-print-directory eco-src speed-src eco2-src compact-src lp-src m8-src > /dev/null

# latency_build: release folder, source folder, NUM_MAD
# The bench is built by the copy's own bench target with no runs, and the probe added to its files.
latency_binary = $(1)/$(if $(filter 10,$(2)),bench,bench_nummad$(2))/obj/pfu_tb

define latency_build
rm -rf $(1) && mkdir -p $(1) && test -f $(2)/tb/tb.mk && \
  $(MAKE) --no-print-directory -C $(2) -f Makefile -f $(LATENCY_PROBE_MK) BUILD=$(1) NUM_MAD=$(3) \
  BENCH_RUNS= bench > $(1)/build.log 2>&1 && test -x $(call latency_binary,$(1),$(3))
endef

# latency_runs: release folder, NUM_MAD, bound
define latency_runs
for period in $(LATENCY_PERIODS); do \
  for run in $(LATENCY_RUNS); do \
    log=$(1)/$$(echo $$run | tr '=' '-')-$$period.log; \
    $(call latency_binary,$(1),$(2)) +$$run +setup_cycles=$(if $(filter 10,$(2)),1,2) \
      +period_ns=$$period +hit_bound=$(3) > $$log 2>&1; \
    echo "EXIT $$?" >> $$log; \
  done; \
done
endef

# latency_logs: release folder, periods
latency_logs = $(foreach period,$(2),$(foreach run,$(LATENCY_RUNS),$(1)/$(subst =,-,$(run))-$(period).log))

# One configuration per release and NUM_MAD. A bench that cannot be built leaves no logs, so its
# lines fail.
define latency_configuration
.PHONY: hit-latency-$(1)-$(2)
hit-latency-$(1)-$(2): latency-sources
	@mkdir -p $(LATENCY_DIR)
	@rm -f $(LATENCY_DIR)/$(1)-$(2).txt
	@$$(call latency_build,$(LATENCY_BUILD)/$(1)-$(2),$$(latency_source_$(1)),$(2)) || \
	  echo "$(1) NUM_MAD $(2): the bench with the probe was not built, see $(LATENCY_BUILD)/$(1)-$(2)/build.log"
	@$$(call latency_runs,$(LATENCY_BUILD)/$(1)-$(2),$(2),$(HIT_LATENCY_BOUND))
	@for period in $(LATENCY_PERIODS); do \
	  $(LATENCY_SUMMARY) --label "$(1) NUM_MAD $(2) $$$$period ns" \
	    $$(call latency_logs,$(LATENCY_BUILD)/$(1)-$(2),$$$$period); \
	done > $(LATENCY_DIR)/$(1)-$(2).txt || true
endef

$(foreach release,$(LATENCY_RELEASES),$(foreach mad,10 5,$(eval $(call latency_configuration,$(release),$(mad)))))

LATENCY_CONFIGURATIONS := $(foreach release,$(LATENCY_RELEASES),$(foreach mad,10 5,hit-latency-$(release)-$(mad)))

hit-latency: $(LATENCY_CONFIGURATIONS)
	@failed=0; \
	for configuration in $(patsubst hit-latency-%,%,$(LATENCY_CONFIGURATIONS)); do \
	  file=$(LATENCY_DIR)/$$configuration.txt; \
	  if [ ! -s $$file ]; then echo "$$configuration: no result"; failed=1; continue; fi; \
	  cat $$file; \
	  if grep -q 'FAIL$$' $$file || [ "$$(grep -c ' PASS$$' $$file)" -ne $(words $(LATENCY_PERIODS)) ]; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "hit latency: FAIL"; exit 1; fi; \
	echo "hit latency: every configuration within $(HIT_LATENCY_BOUND) cycles"

# BAD INPUTS
# The check must refuse release 1.0 against a bound of 6, and a tag compare edited so that every
# lookup misses, which leaves the probe no hit.
LATENCY_BAD_DIR = $(LATENCY_BUILD)/bad

hit-latency-bad:
	rm -rf $(LATENCY_BAD_DIR)
	mkdir -p $(LATENCY_BAD_DIR)/src
	$(call latency_build,$(LATENCY_BAD_DIR)/bound,$(CURDIR),10)
	@$(call latency_runs,$(LATENCY_BAD_DIR)/bound,10,6)
	@if $(LATENCY_SUMMARY) --label "1.0 NUM_MAD 10 bound 6" $(call latency_logs,$(LATENCY_BAD_DIR)/bound,$(LATENCY_PERIODS)) \
	  > $(LATENCY_BAD_DIR)/bound.txt; then cat $(LATENCY_BAD_DIR)/bound.txt; echo "the check passed a bound of 6"; exit 1; fi
	@cat $(LATENCY_BAD_DIR)/bound.txt
	@grep -q 'hits above the bound of 6' $(LATENCY_BAD_DIR)/bound.txt

	tar -cf - --exclude=./build --exclude=./.git . | tar -xf - -C $(LATENCY_BAD_DIR)/src
	sed -i -f tests/cases/latency_tag_never_equal.sed $(LATENCY_BAD_DIR)/src/rtl/pfu_tag_lookup.sv
	@test "$$(diff rtl/pfu_tag_lookup.sv $(LATENCY_BAD_DIR)/src/rtl/pfu_tag_lookup.sv | grep -c '^>')" -eq 1 || \
	  { echo "the edit does not apply to exactly one line"; exit 1; }
	$(call latency_build,$(LATENCY_BAD_DIR)/edit,$(LATENCY_BAD_DIR)/src,10)
	@$(call latency_runs,$(LATENCY_BAD_DIR)/edit,10,$(HIT_LATENCY_BOUND))
	@if $(LATENCY_SUMMARY) --label "1.0 NUM_MAD 10 tags never equal" $(call latency_logs,$(LATENCY_BAD_DIR)/edit,$(LATENCY_PERIODS)) \
	  > $(LATENCY_BAD_DIR)/edit.txt; then cat $(LATENCY_BAD_DIR)/edit.txt; echo "the check passed a design with no hit"; exit 1; fi
	@cat $(LATENCY_BAD_DIR)/edit.txt
	@grep -q 'no hit seen' $(LATENCY_BAD_DIR)/edit.txt
	@echo "the latency check refused both bad inputs"
