# Tile unit test

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/unit/tile
BUILD ?= $(ROOT)/build/unit_tile
SEED ?= 1

include $(ROOT)/tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

VERILATOR ?= verilator
JOBS ?= 4

FILES := $(ROOT)/rtl/common/epc_clock_gate.v $(ROOT)/tb/models/ICGx2_ASAP7_75t_R.v \
	$(sort $(wildcard $(ROOT)/rtl/tile/*.v)) $(HERE)/tile_bench.sv

# $(call bench,units) builds and runs with Verilator and needs a PASS line
define bench
	@mkdir -p $(BUILD)
	@echo "build: MAC_UNITS = $(1)"
	@$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) -CFLAGS -O0 --top-module tile_bench \
		-GMAC_UNITS=$(1) -GSEED=$(SEED) -Mdir $(BUILD)/units_$(1) $(FILES) \
		> $(BUILD)/build_$(1).log 2>&1 || { tail -20 $(BUILD)/build_$(1).log; exit 1; }
	@echo "run: MAC_UNITS = $(1)"
	@status=0; timeout 300 $(BUILD)/units_$(1)/Vtile_bench | tee $(BUILD)/run_$(1).log || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS$$' $(BUILD)/run_$(1).log; then echo "FAIL MAC_UNITS = $(1)"; exit 1; fi
endef

.PHONY: check all two one simulator clean

# Both configurations that the tile supports: the planned two MAC units
# and the single unit, whose schedule and column ports only a build with
# MAC_UNITS = 1 elaborates. two and one run a single configuration.
check: two one

all: check

two:
	$(call bench,2)

one:
	$(call bench,1)

# The same bench in the house simulator, four-state
simulator:
	@mkdir -p $(BUILD)
	@printf '%s\n' $(FILES) > $(BUILD)/files.f
	@status=0; timeout 600 $(call SIM,tile_bench,$(BUILD)/files.f,) | tee $(BUILD)/simulator.log || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS$$' $(BUILD)/simulator.log; then echo "FAIL simulator"; exit 1; fi

clean:
	rm -rf $(BUILD)/units_* $(BUILD)/*.log $(BUILD)/files.f
