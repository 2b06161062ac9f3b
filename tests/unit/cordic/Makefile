# CORDIC and divider unit tests

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/unit/cordic
BUILD ?= $(ROOT)/build/unit_cordic
COUNT ?= 20000
SEED ?= 1

CORDIC_RTL := $(ROOT)/rtl/top/epc_cordic.v $(ROOT)/rtl/top/epc_cordic_stage.v
DIVIDER_RTL := $(ROOT)/rtl/top/epc_divider.v $(ROOT)/rtl/top/epc_divider_step.v

.PHONY: all cordic divider vectors clean

all: cordic divider

vectors: $(BUILD)/vectors.stamp

$(BUILD)/vectors.stamp: $(HERE)/make_vectors.tcl $(HERE)/reference.tcl
	mkdir -p $(BUILD)
	tclsh $(HERE)/make_vectors.tcl $(BUILD) $(COUNT) $(SEED)
	touch $@

cordic: vectors
	iverilog -g2012 -o $(BUILD)/cordic_tb.vvp $(HERE)/cordic_tb.sv $(CORDIC_RTL)
	vvp -n $(BUILD)/cordic_tb.vvp +vectors=$(BUILD)/cordic_vectors.txt

divider: vectors
	iverilog -g2012 -o $(BUILD)/divider_tb.vvp $(HERE)/divider_tb.sv $(DIVIDER_RTL)
	vvp -n $(BUILD)/divider_tb.vvp +vectors=$(BUILD)/divider_vectors.txt

clean:
	rm -rf $(BUILD)
