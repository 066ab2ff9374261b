# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own into $(PD_DIR). A stage
# runs again only when the checksum of its inputs changes, so an edit to one script restarts
# the flow from that stage.
PD_DIR := $(BUILD)/pd
PD_NETLIST ?= $(SYNTH_NETLIST)
PD_SDC ?= constraints/pfu_func.sdc
PNR ?= $(ROUTER) -exit
PICTURE_TOOL ?= openroad -exit
STREAM_TOOL ?= klayout -zz -r
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

PD_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(PD_NETLIST) SDC_FILE=$(PD_SDC) THREADS=$(THREADS) \
  RESULTS_DIR=$(PD_DIR) REPORTS_DIR=$(PD_DIR)/reports CTS_OPTIONS="$(ROUTER_CTS_OPTIONS)"

.PHONY: floorplan place cts route final check-floorplan check-floorplan-bad check-bitslice-bad picture pd-force

# Checksum of a stage's inputs, rewritten only when it differs, through a file of its own
# $(1) stage name, $(2) input files; two makes may check one stage at once
define pd_inputs
$(PD_DIR)/$(1).sum: $(2) pd-force
	@mkdir -p $(PD_DIR)/reports
	@new=$$$$(mktemp $$@.XXXXXX) && sha256sum $(2) > $$$$new && \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# $(1) stage name, $(2) database it writes
define pd_stage
$(PD_DIR)/$(2): $(PD_DIR)/$(1).sum
	$(PD_ENV) $(PNR) flow/$(1).tcl > $(PD_DIR)/$(1).log 2>&1 || { tail -n 20 $(PD_DIR)/$(1).log; exit 1; }
endef

$(eval $(call pd_inputs,floorplan,flow/floorplan.tcl flow/frozen.tcl flow/pins.csv flow/libraries.tcl $(PD_NETLIST)))
$(eval $(call pd_stage,floorplan,1_floorplan.odb))
$(eval $(call pd_inputs,pdn,flow/pdn.tcl flow/libraries.tcl $(PD_DIR)/1_floorplan.odb))
$(eval $(call pd_stage,pdn,2_grid.odb))
$(eval $(call pd_inputs,scan_swap,flow/scan_swap.tcl flow/libraries.tcl $(PD_DIR)/2_grid.odb))
$(eval $(call pd_stage,scan_swap,3_scan.odb))
$(eval $(call pd_inputs,bitslice,flow/bitslice.tcl flow/libraries.tcl $(PD_DIR)/3_scan.odb))
$(eval $(call pd_stage,bitslice,4_bitslice.odb))
$(eval $(call pd_inputs,place,flow/place.tcl flow/scan_stitch.tcl flow/cell_report.tcl flow/libraries.tcl $(PD_SDC) $(PD_DIR)/4_bitslice.odb))
$(eval $(call pd_stage,place,5_place.odb))
$(eval $(call pd_inputs,cts,flow/cts.tcl flow/corners.tcl flow/cell_report.tcl tools/tools.mk $(PD_SDC) $(PD_DIR)/5_place.odb))
$(eval $(call pd_stage,cts,6_cts.odb))
$(eval $(call pd_inputs,route,flow/route.tcl flow/corners.tcl $(PD_SDC) $(PD_DIR)/6_cts.odb))
$(eval $(call pd_stage,route,7_route.odb))
$(eval $(call pd_inputs,final,flow/final.tcl flow/corners.tcl flow/cell_report.tcl $(PD_SDC) $(PD_DIR)/7_route.odb))
$(eval $(call pd_stage,final,8_final.odb))

# Files written beside a stage's database
$(PD_DIR)/5_place.def $(PD_DIR)/5_place.v: $(PD_DIR)/5_place.odb ;
$(PD_DIR)/8_final.def $(PD_DIR)/8_final.v: $(PD_DIR)/8_final.odb ;

floorplan: $(PD_DIR)/2_grid.odb
	cat $(PD_DIR)/reports/floorplan.txt $(PD_DIR)/reports/pdn.txt

# The constraints must match what they name and leave no endpoint untimed.
place: $(PD_DIR)/5_place.odb
	@! grep -E 'WARNING STA-[0-9]+.*(not found|no match|matched no)' $(PD_DIR)/place.log
	@grep -q 'constraints clean 1' $(PD_DIR)/reports/place_constraints.txt || \
	  { grep -A 20 -E 'unconstrained|unclocked|loops' $(PD_DIR)/place.log | head -n 30; exit 1; }
	cat $(PD_DIR)/reports/place_slack.txt $(PD_DIR)/reports/cells.txt $(PD_DIR)/reports/scan_chains.txt

# The bit-slice registers must still stand on their sites after the tree and its repairs.
cts: $(PD_DIR)/6_cts.odb
	DESIGN_DB=$< BITSLICE_TABLE=$(PD_DIR)/bitslice.tsv $(PNR) flow/check_bitslice.tcl > $(PD_DIR)/check_bitslice_cts.log 2>&1 || \
	  { tail -n 20 $(PD_DIR)/check_bitslice_cts.log; exit 1; }
	sed -n '/^stage /,$$p' $(PD_DIR)/check_bitslice_cts.log
	cat $(PD_DIR)/reports/cts_slack.txt $(PD_DIR)/reports/cts_cells.txt $(PD_DIR)/reports/cts_srams.txt

route: $(PD_DIR)/7_route.odb
	DESIGN_DB=$< BITSLICE_TABLE=$(PD_DIR)/bitslice.tsv $(PNR) flow/check_bitslice.tcl > $(PD_DIR)/check_bitslice_route.log 2>&1 || \
	  { tail -n 20 $(PD_DIR)/check_bitslice_route.log; exit 1; }
	sed -n '/^stage /,$$p' $(PD_DIR)/check_bitslice_route.log
	cat $(PD_DIR)/reports/route_global_slack.txt $(PD_DIR)/reports/route.txt

# GDS
# The cells' layouts are merged from the kit; the SRAMs have none and stay black boxes.
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x21 fakeram_256x128 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PD_DIR)/8_final.gds: $(PD_DIR)/8_final.odb flow/stream.py
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=pfu DEF_FILE=$(PD_DIR)/8_final.def GDS_FILE=$@ \
	  LEF_FILES="$(STREAM_LEFS)" CELL_GDS_FILES="$(STREAM_GDS)" BLACK_BOXES='fakeram' \
	  $(STREAM_TOOL) flow/stream.py > $(PD_DIR)/stream.log 2>&1 || { tail -n 20 $(PD_DIR)/stream.log; exit 1; }

final: $(PD_DIR)/8_final.gds $(PD_DIR)/final.png
	cat $(PD_DIR)/reports/final_slack.txt $(PD_DIR)/reports/final_cells.txt
	tail -n 1 $(PD_DIR)/stream.log

# FLOORPLAN AND SCAN CHECK
PD_SETTINGS := flow/floorplan.tcl flow/pdn.tcl flow/place.tcl
PIN_TABLE := flow/pins.csv

# The placed design is checked in CI and the routed one by make signoff.
CHECK_DB ?= $(PD_DIR)/5_place.odb

check-floorplan: $(CHECK_DB)
	DESIGN_DB=$(CHECK_DB) SETTINGS_FILES="$(PD_SETTINGS)" PIN_TABLE=$(PIN_TABLE) REQUIRE_CHAINS=1 \
	  $(PNR) flow/check_floorplan.tcl > $(PD_DIR)/check_floorplan.log 2>&1 || \
	  { grep -E '^(pass|FAIL|note|pin) ' $(PD_DIR)/check_floorplan.log; exit 1; }
	grep -E '^(pass|FAIL|note)|failed$$' $(PD_DIR)/check_floorplan.log
	DESIGN_DB=$(CHECK_DB) BITSLICE_TABLE=$(PD_DIR)/bitslice.tsv \
	  $(PNR) flow/check_bitslice.tcl > $(PD_DIR)/check_bitslice.log 2>&1 || \
	  { tail -n 20 $(PD_DIR)/check_bitslice.log; exit 1; }
	sed -n '/^stage /,$$p' $(PD_DIR)/check_bitslice.log

# The bit-slice check must fail on a traced register that the placement left out. A copy of
# the placed design has one decode register unfixed, moved and dropped from the table.
check-bitslice-bad: $(PD_DIR)/5_place.odb
	DESIGN_DB=$< BITSLICE_TABLE=$(PD_DIR)/bitslice.tsv \
	  BAD_DB=$(PD_DIR)/bitslice_bad.odb BAD_TABLE=$(PD_DIR)/bitslice_bad.tsv \
	  $(PNR) tests/cases/bitslice_left_out.tcl > $(PD_DIR)/bitslice_bad.log 2>&1 || \
	  { tail -n 20 $(PD_DIR)/bitslice_bad.log; exit 1; }
	@if DESIGN_DB=$(PD_DIR)/bitslice_bad.odb BITSLICE_TABLE=$(PD_DIR)/bitslice_bad.tsv \
	  $(PNR) flow/check_bitslice.tcl > $(PD_DIR)/check_bitslice_bad.log 2>&1; then \
	  echo "bit-slice check passed a register left out of its column"; exit 1; fi
	grep -E '^off its column: u_decode\.edge_a_q.*not fixed; not in the placement table$$' $(PD_DIR)/check_bitslice_bad.log
	grep -E 'off their columns 1$$' $(PD_DIR)/check_bitslice_bad.log

# The check must fail on the bad floorplan and settings kept under tests/cases, and on the
# layout against a pin table with one pin moved, one left out and one port that does not exist.
check-floorplan-bad: $(CHECK_DB)
	@mkdir -p $(PD_DIR)
	@if PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_DEF=tests/cases/floorplan_bad.def \
	  SETTINGS_FILES=tests/cases/floorplan_bad_settings.tcl PIN_TABLE=$(PIN_TABLE) REQUIRE_CHAINS=1 \
	  $(PNR) flow/check_floorplan.tcl > $(PD_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "floorplan check passed a bad floorplan"; exit 1; fi
	grep -E '^FAIL|failed$$' $(PD_DIR)/check_floorplan_bad.log
	@test "$$(grep -cE '^FAIL +corridor_(blockage|routing|instances|rows|shapes|pins) ' $(PD_DIR)/check_floorplan_bad.log)" -eq 6 || \
	  { echo "expected every corridor rule to fail on the bad floorplan"; exit 1; }
	sed -f tests/cases/pin_table_bad.sed $(PIN_TABLE) > $(PD_DIR)/pins_bad.csv
	@if DESIGN_DB=$(CHECK_DB) SETTINGS_FILES="$(PD_SETTINGS)" PIN_TABLE=$(PD_DIR)/pins_bad.csv REQUIRE_CHAINS=1 \
	  $(PNR) flow/check_floorplan.tcl > $(PD_DIR)/check_floorplan_pins_bad.log 2>&1; then \
	  echo "floorplan check passed a layout that departs from its pin table"; exit 1; fi
	grep -E '^(FAIL|pin) |failed$$' $(PD_DIR)/check_floorplan_pins_bad.log
	@for fault in 'tc_valid moved' 'rs_ready extra' 'rs_spare missing'; do \
	  grep -q "^pin $$fault: " $(PD_DIR)/check_floorplan_pins_bad.log || { echo "not reported: $$fault"; exit 1; }; done
	@test "$$(grep -cE '^pin ' $(PD_DIR)/check_floorplan_pins_bad.log)" -eq 3 || \
	  { echo "expected exactly the three pin faults"; exit 1; }
	@test "$$(grep -cE '^FAIL ' $(PD_DIR)/check_floorplan_pins_bad.log)" -eq 1 && grep -qE '^FAIL +pins ' $(PD_DIR)/check_floorplan_pins_bad.log || \
	  { echo "expected the pin rule alone to fail on the bad pin table"; exit 1; }

# PICTURES
picture: $(PD_DIR)/place.png $(PD_DIR)/floorplan.png $(PD_DIR)/final.png

$(PD_DIR)/final.png: $(PD_DIR)/8_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(PD_DIR)/8_final.def IMAGE=$@ \
	  IMAGE_WIDTH=640 IMAGE_CELLS=1 $(PICTURE_TOOL) flow/picture.tcl > $(PD_DIR)/picture.log 2>&1

$(PD_DIR)/place.png: $(PD_DIR)/5_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(PD_DIR)/5_place.def IMAGE=$@ \
	  IMAGE_WIDTH=800 IMAGE_LAYERS="" $(PICTURE_TOOL) flow/picture.tcl > $(PD_DIR)/picture.log 2>&1

$(PD_DIR)/floorplan.png: $(PD_DIR)/1_floorplan.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(PD_DIR)/1_floorplan.def IMAGE=$@ \
	  IMAGE_WIDTH=800 IMAGE_LAYERS="" $(PICTURE_TOOL) flow/picture.tcl > $(PD_DIR)/picture.log 2>&1

# SPARE CELLS
# Every spare of the table must stand in the routed database as inserted. The check must fail
# on a copy with one gate moved into the keep-out, one flop deleted and one input untied, and
# on a table with one spare moved into the keep-out.
.PHONY: check-spares check-spares-bad

SPARE_DB ?= $(PD_DIR)/8_final.odb

check-spares: $(SPARE_DB)
	DESIGN_DB=$< $(PNR) flow/check_spares.tcl > $(PD_DIR)/check_spares.log 2>&1 || \
	  { grep -E '^spare' $(PD_DIR)/check_spares.log | tail -n 20; exit 1; }
	tail -n 1 $(PD_DIR)/check_spares.log

check-spares-bad: $(SPARE_DB)
	DESIGN_DB=$< BAD_DB=$(PD_DIR)/spares_bad.odb $(PNR) tests/cases/spares_bad.tcl > $(PD_DIR)/spares_bad.log 2>&1 || \
	  { tail -n 20 $(PD_DIR)/spares_bad.log; exit 1; }
	@if DESIGN_DB=$(PD_DIR)/spares_bad.odb $(PNR) flow/check_spares.tcl > $(PD_DIR)/check_spares_bad.log 2>&1; then \
	  echo "spare check passed a spoiled database"; exit 1; fi
	@for fault in 'spare_g07_nand2_0: stands in the keep-out' 'spare_g12_sdfh_1: missing' 'spare_g20_aoi21_0: input A1 open'; do \
	  grep -q "^spare $$fault" $(PD_DIR)/check_spares_bad.log || { echo "not reported: $$fault"; exit 1; }; done
	grep -E '^spare' $(PD_DIR)/check_spares_bad.log
	sed -f tests/cases/spares_table_bad.sed flow/spares.csv > $(PD_DIR)/spares_bad.csv
	@if DESIGN_DB=$< SPARE_TABLE=$(PD_DIR)/spares_bad.csv $(PNR) flow/check_spares.tcl > $(PD_DIR)/check_spares_table_bad.log 2>&1; then \
	  echo "spare check passed a table with a spare in the keep-out"; exit 1; fi
	grep -E '^spare spare_g21_nor2_0: the table puts group g21 in the keep-out$$' $(PD_DIR)/check_spares_table_bad.log
