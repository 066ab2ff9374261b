# Release bench with the latency probe bound into it
BENCH_FILES += $(dir $(lastword $(MAKEFILE_LIST)))pfu_latency_probe.sv
