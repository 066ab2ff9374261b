# Bench with the gate audit of release 1.5 bound into it
BENCH_FILES += $(dir $(lastword $(MAKEFILE_LIST)))pfu_gate_audit.sv
