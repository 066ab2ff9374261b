# GLOBAL ROUTE OVERFLOW
# The route stage reads the overflow of its last global route with route_overflow.tcl. The same
# hook reads it from a routed database's saved guides, without routing or writing anything.
# It must fail on a copy whose M6 is closed under the guides, and on a database with no global
# routes. Include this file after flow/flow.mk.
ROUTE_OVERFLOW_DB ?= $(PD_DIR)/7_route.odb
ROUTE_OVERFLOW_UNROUTED ?= $(PD_DIR)/6_cts.odb
ROUTE_OVERFLOW_DIR ?= $(PD_DIR)
ROUTE_OVERFLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

.PHONY: route-overflow route-overflow-bad

route-overflow: $(ROUTE_OVERFLOW_DB)
	@mkdir -p $(ROUTE_OVERFLOW_DIR)
	$(ROUTE_OVERFLOW_ENV) DESIGN_DB=$< $(PNR) tools/route_overflow.tcl > $(ROUTE_OVERFLOW_DIR)/route_overflow.log 2>&1 || \
	  { tail -n 5 $(ROUTE_OVERFLOW_DIR)/route_overflow.log; exit 1; }
	grep '^global route' $(ROUTE_OVERFLOW_DIR)/route_overflow.log

route-overflow-bad: $(ROUTE_OVERFLOW_DB) $(ROUTE_OVERFLOW_UNROUTED)
	@mkdir -p $(ROUTE_OVERFLOW_DIR)
	DESIGN_DB=$< BAD_DB=$(ROUTE_OVERFLOW_DIR)/overflow_band.odb $(PNR) tests/cases/overflow_band.tcl \
	  > $(ROUTE_OVERFLOW_DIR)/overflow_band.log 2>&1 || { tail -n 5 $(ROUTE_OVERFLOW_DIR)/overflow_band.log; exit 1; }
	@if $(ROUTE_OVERFLOW_ENV) DESIGN_DB=$(ROUTE_OVERFLOW_DIR)/overflow_band.odb $(PNR) tools/route_overflow.tcl \
	  > $(ROUTE_OVERFLOW_DIR)/route_overflow_band.log 2>&1; then \
	  echo "the overflow check passed guides across a closed band of M6"; exit 1; fi
	rm -f $(ROUTE_OVERFLOW_DIR)/overflow_band.odb
	grep -E '^global route overflow [1-9][0-9]* tracks on [1-9][0-9]* gcell edges$$' $(ROUTE_OVERFLOW_DIR)/route_overflow_band.log
	@if $(ROUTE_OVERFLOW_ENV) DESIGN_DB=$(ROUTE_OVERFLOW_UNROUTED) $(PNR) tools/route_overflow.tcl \
	  > $(ROUTE_OVERFLOW_DIR)/route_overflow_unrouted.log 2>&1; then \
	  echo "the overflow check passed a database without global routes"; exit 1; fi
	grep -o 'global route overflow: .* holds no global routes' $(ROUTE_OVERFLOW_DIR)/route_overflow_unrouted.log
