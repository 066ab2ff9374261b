# Release bench with the activity probes bound into it
BENCH_FILES += $(dir $(lastword $(MAKEFILE_LIST)))pfu_activity_probe.sv $(ACTIVITY_BANK_PROBE)
