# Inishbofin-PFU build. Every result is rebuilt from committed files into build/.

BUILD ?= build
NUM_MAD ?= 10
THREADS ?= 8
RTL_FILES := $(shell cat rtl/pfu.f)
SIM_MODELS := sim/pfu_ram_model.sv sim/fakeram7_64x21.sv sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/ICGx2_ASAP7_75t_L.sv

.PHONY: all help docs
all: place

help:
	@echo "make bench | synth | floorplan | place | cts | route | final | handoff | equiv | early | ci | model | signoff | release"

# DOCUMENTS
# Every document must parse without a warning.
docs:
	@for file in doc/*.rst runs/*.rst model/murphi/README.rst tools/*.rst; do \
	  python3 -m docutils --halt=warning $$file /dev/null || { echo "$$file does not parse"; exit 1; }; \
	done
	@echo "documents parse"

# TOOL BINDINGS AND STAGE RECIPES
-include tools/tools.mk
-include tools/sim.mk

# LAYOUT STAGES
-include flow/flow.mk
-include tools/route_overflow.mk

# HAND-OFF VIEWS
-include flow/handoff.mk

# TESTBENCH
-include tb/tb.mk

# PROTOCOL MODELS
-include model/model.mk

# OWN CHECKS OF NETLISTS
-include tests/tests.mk
-include tests/latency/latency.mk
-include tests/plru/plru.mk
-include tests/activity/activity.mk

# ECO 1 ON THE RELEASED DATABASE
-include eco/eco.mk

# RELEASE 1.2 AT 1.1 GHZ
-include speed/speed.mk

# RELEASE 1.3: METAL-ONLY ECO 2
-include eco/eco2.mk

# RELEASE 1.4: THE COMPACT DERIVATIVE
-include compact/compact.mk

# RELEASE 1.5: POWER RECOVERY
-include lp/lp.mk
-include flow/hold.mk

# RELEASE 1.7: THE DATA STORE ON TWO 256x256 MACROS
-include m8/m8.mk

# SIGN-OFF
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/pfu.toml

.PHONY: ci lock function-checks early signoff release
lock:
	$(SIGNOFF) lock

# RTL checks of the sign-off command: lock, design, bench, coverage and mutants
function-checks:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci -j $(THREADS)

# Constraints and taps of the placed design
early: $(PD_DIR)/5_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PD_DIR)/5_place.def --out $(BUILD)/signoff_early -j $(THREADS)

# CONTINUOUS INTEGRATION
ci:
	$(MAKE) docs
	$(MAKE) function-checks
	$(MAKE) bench-fault
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) check-bitslice-bad
	$(MAKE) xcheck
	$(MAKE) xcheck-bad
	$(MAKE) scan-sim
	$(MAKE) scan-sim-bad
	$(MAKE) walker-ready
	$(MAKE) walker-ready-bad
	$(MAKE) equiv EQUIV_NETLIST=$(PD_DIR)/5_place.v
	$(MAKE) early
	$(MAKE) eco-ci
	$(MAKE) speed-ci
	$(MAKE) eco2-ci
	$(MAKE) compact-ci
	$(MAKE) lp-ci
	$(MAKE) m8-ci
	$(MAKE) power-table-bad
	@echo "ci: all stages passed"

# FULL SIGN-OFF
# Rebuilds every level to GDS and its hand-off views, runs the project's own checks on the
# routed designs with their bad inputs, then the sign-off command on each: release 1.0, ECO 1 on
# its database (release 1.1), the 1.1 GHz layout (release 1.2), ECO 2 on its database (release
# 1.3), the compact derivative (release 1.4), the power recovery (release 1.5) and the data store on
# two macros with the reset fixes (release 1.7, which replaces 1.6 at level pfu_m8). `make release`
# is the same run under the release bars. Both compare the figures with runs/signoff.csv, which a
# run of its own writes: make signoff SIGNOFF_FLAGS=--record.
#
# The layouts and both ECO stages come first, one after another at LAYOUT_THREADS, the thread
# count that every release was laid out with, so that their databases repeat exactly, and their
# DEFs are compared with the released ones. Then five lanes run side by side, each at
# LANE_THREADS, so that lanes times threads stays within the machine's cores: 1.0 and ECO 1; 1.2
# and ECO 2; the compact derivative; release 1.5; release 1.7. Inside a
# lane every step runs alone (-j1), a mutant run builds at most LANE_JOBS benches at once (each
# build is one compiler process for most of its time), and each lane's output is printed when it
# ends. The mutant runs of the changed lines of releases 1.1 to 1.3 are not repeated here,
# because those lines have not changed since their releases: make older-mutants runs them.
# A run with --record rewrites runs/signoff.csv once a level, so it keeps to one lane.
SIGNOFF_FLAGS ?=
LANES ?= $(if $(findstring --record,$(SIGNOFF_FLAGS)),1,5)
LAYOUT_THREADS ?= 8
CORES := $(shell nproc)
LANE_THREADS ?= $(shell echo $$(( $(CORES) / $(LANES) )))
LANE_JOBS ?= $(LANE_THREADS)
LAYOUT_MAKE = $(MAKE) -j1 THREADS=$(LAYOUT_THREADS)
LANE_MAKE = $(MAKE) -j1

.PHONY: signoff-layouts signoff-lanes layout-1_0 layout-1g1 layout-compact layout-lp layout-m8
.PHONY: lane-1_0 lane-1g1 lane-compact lane-lp lane-m8

signoff:
	@echo "cores $(CORES), layouts at $(LAYOUT_THREADS) threads one at a time, $(LANES) lanes at $(LANE_THREADS) threads, $(LANE_JOBS) mutant builds at once"
	@date +'layouts start %H:%M:%S'
	$(MAKE) -j1 signoff-layouts
	$(MAKE) release-defs
	@date +'lanes start %H:%M:%S'
	$(MAKE) -j $(LANES) -Orecurse THREADS=$(LANE_THREADS) MUTANT_JOBS=$(LANE_JOBS) lane-1_0 lane-1g1 lane-compact lane-lp lane-m8
	@date +'lanes end %H:%M:%S'

signoff-layouts: layout-1_0 layout-1g1 layout-compact layout-lp layout-m8

layout-1_0:
	$(LAYOUT_MAKE) final handoff
	$(LAYOUT_MAKE) eco-handoff

layout-1g1:
	$(LAYOUT_MAKE) speed
	$(LAYOUT_MAKE) eco2

layout-compact:
	$(LAYOUT_MAKE) compact

layout-lp:
	$(LAYOUT_MAKE) lp

layout-m8:
	$(LAYOUT_MAKE) m8

lane-1_0:
	$(LANE_MAKE) final
	$(LANE_MAKE) check-floorplan CHECK_DB=$(PD_DIR)/8_final.odb
	$(LANE_MAKE) check-floorplan-bad
	$(LANE_MAKE) check-bitslice-bad
	$(LANE_MAKE) xcheck
	$(LANE_MAKE) xcheck-bad
	$(LANE_MAKE) scan-sim SCAN_NETLIST=$(PD_DIR)/8_final.v SCAN_DIR=$(BUILD)/scan_sim_final
	$(LANE_MAKE) scan-sim-bad
	$(LANE_MAKE) bench-nummad5
	$(LANE_MAKE) handoff
	$(LANE_MAKE) handoff-bad
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/pfu -j $(THREADS) $(SIGNOFF_FLAGS)
	$(LANE_MAKE) eco-checks
	$(LANE_MAKE) eco-except
	$(LANE_MAKE) eco-bench
	$(SIGNOFF) run signoff/pfu_eco1.toml --out $(BUILD)/signoff/pfu_eco1 -j $(THREADS) $(SIGNOFF_FLAGS)

lane-1g1:
	$(LANE_MAKE) speed-checks
	$(LANE_MAKE) speed-bench
	$(SIGNOFF) run signoff/pfu_1g1.toml --out $(BUILD)/signoff/pfu_1g1 -j $(THREADS) $(SIGNOFF_FLAGS)
	$(LANE_MAKE) eco2-checks
	$(LANE_MAKE) eco2-saturation
	$(LANE_MAKE) eco2-bench
	$(LANE_MAKE) eco2-synth
	$(SIGNOFF) run signoff/pfu_1g1_eco2.toml --out $(BUILD)/signoff/pfu_1g1_eco2 -j $(THREADS) $(SIGNOFF_FLAGS)

lane-compact:
	$(LANE_MAKE) compact-checks
	$(LANE_MAKE) compact-saturation
	$(LANE_MAKE) compact-bench
	$(LANE_MAKE) compact-synth
	$(SIGNOFF) run signoff/pfu_compact.toml --out $(BUILD)/signoff/pfu_compact -j $(THREADS) $(SIGNOFF_FLAGS)

lane-lp:
	$(LANE_MAKE) lp-checks
	$(LANE_MAKE) lp-saturation
	$(LANE_MAKE) lp-bench
	$(LANE_MAKE) lp-mutants
	$(LANE_MAKE) lp-synth
	$(SIGNOFF) run signoff/pfu_lp.toml --out $(BUILD)/signoff/pfu_lp -j $(THREADS) $(SIGNOFF_FLAGS)

lane-m8:
	$(LANE_MAKE) m8-checks
	$(LANE_MAKE) m8-pin-wires
	$(LANE_MAKE) m8-pin-wires-bad
	$(LANE_MAKE) m8-saturation
	$(LANE_MAKE) m8-counter-reads-bad
	$(LANE_MAKE) m8-bench
	$(LANE_MAKE) m8-gate-audit
	$(LANE_MAKE) m8-mutants
	$(LANE_MAKE) m8-synth
	$(SIGNOFF) run signoff/pfu_m8.toml --out $(BUILD)/signoff/pfu_m8 -j $(THREADS) $(SIGNOFF_FLAGS)

# Mutant runs of the changed lines of releases 1.1, 1.2 and 1.3, outside the release run
.PHONY: older-mutants
older-mutants:
	$(MAKE) eco-mutants
	$(MAKE) speed-mutants
	$(MAKE) eco2-mutants

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release
