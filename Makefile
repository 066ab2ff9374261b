# Inishbofin-PFU build. Every result is rebuilt from committed files into build/.

BUILD ?= build
NUM_MAD ?= 10
THREADS ?= 4
RTL_FILES := $(shell cat rtl/pfu.f)
SIM_MODELS := sim/pfu_ram_model.sv sim/fakeram7_64x21.sv sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/ICGx2_ASAP7_75t_L.sv

.PHONY: all help
all: place

help:
	@echo "make bench | synth | floorplan | place | equiv | early | ci | model | signoff"

# TOOL BINDINGS AND STAGE RECIPES
-include tools/tools.mk

# LAYOUT STAGES
-include flow/flow.mk

# TESTBENCH
-include tb/tb.mk

# PROTOCOL MODELS
-include model/model.mk
