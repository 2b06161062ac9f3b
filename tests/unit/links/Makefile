# Chain link and register unit tests

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/unit/links
BUILD ?= $(ROOT)/build/unit_links
SEEDS ?= 1 2 3

include $(ROOT)/tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

VERILATOR ?= verilator
JOBS ?= 4

CELL_MODELS := $(wildcard $(ROOT)/tb/models/*_ASAP7_75t_R.v)
SRAM_MODELS := $(addprefix $(ROOT)/tb/models/,fakeram_256x128.v fakeram_256x64.v fakeram7_256x32.v)
COMMON_RTL := $(sort $(wildcard $(ROOT)/rtl/common/*.v))
GATE_RTL := $(ROOT)/rtl/common/epc_clock_gate.v
SYNC_RTL := $(ROOT)/rtl/common/epc_sync.v
LINK_RTL := $(addprefix $(ROOT)/rtl/top/,epc_fifo.v epc_link_ready.v epc_link_rx.v epc_link_tx.v)
REGISTER_RTL := $(sort $(wildcard $(ROOT)/rtl/top/epc_reg*.v $(ROOT)/rtl/top/epc_ahb*.v))

COMMON_FILES := $(COMMON_RTL) $(CELL_MODELS) $(SRAM_MODELS) $(HERE)/tb_common.sv
LINK_FILES := $(GATE_RTL) $(CELL_MODELS) $(LINK_RTL) $(HERE)/tb_links.sv
REGISTER_FILES := $(GATE_RTL) $(CELL_MODELS) $(REGISTER_RTL) $(HERE)/tb_registers.sv

# Clock pairs for the register unit: the functional clocks, equal clocks as
# in scan shift, and a fabric clock faster than the core clock
RATIOS := functional equal fast_fabric
functional_ARGS :=
equal_ARGS := +clk_half=5000 +hclk_half=5000
fast_fabric_ARGS := +clk_half=2000 +hclk_half=509

# $(call verilate,top,folder,files)
define verilate
	@mkdir -p $(BUILD)
	@echo "build: $(2)"
	@$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ps/1ps -j $(JOBS) --top-module $(1) \
		-Mdir $(BUILD)/$(2) $(3) > $(BUILD)/$(2).build.log 2>&1 || { tail -20 $(BUILD)/$(2).build.log; exit 1; }
endef

# $(call check_run,name,command): the log must end its run with a PASS line
define check_run
	@echo "run: $(1)"
	@status=0; timeout 600 $(2) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -E '^ ' $(BUILD)/$(1).log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $(BUILD)/$(1).log; then \
		grep -E 'FAIL|Error|error' $(BUILD)/$(1).log | head -20; \
		echo "FAIL $(1) (exit $$status)"; exit 1; \
	fi
	@echo "pass: $(1)"
endef

.PHONY: all lint common links registers four_state clean

all: lint common links registers four_state
	@echo "unit tests of links and registers passed"

lint:
	@mkdir -p $(BUILD)
	@for top in epc_clock_gate epc_sync epc_reset_sync epc_sram_256x128 epc_sram_256x64 epc_sram_256x32; do \
		echo "lint: $$top"; \
		$(call LINT,$$top,$(CELL_MODELS) $(SRAM_MODELS),$(COMMON_RTL)) > $(BUILD)/lint_$$top.log 2>&1 || { cat $(BUILD)/lint_$$top.log; exit 1; }; \
		$(VERILATOR) --lint-only --quiet -Wall --top-module $$top $(COMMON_RTL) $(CELL_MODELS) $(SRAM_MODELS); \
	done
	@for top in epc_fifo epc_link_ready epc_link_rx epc_link_tx; do \
		echo "lint: $$top"; \
		$(call LINT,$$top,$(CELL_MODELS),$(GATE_RTL) $(LINK_RTL)) > $(BUILD)/lint_$$top.log 2>&1 || { cat $(BUILD)/lint_$$top.log; exit 1; }; \
		$(VERILATOR) --lint-only --quiet -Wall -Wno-SYNCASYNCNET --top-module $$top $(GATE_RTL) $(LINK_RTL) $(CELL_MODELS); \
	done
	@echo "lint: epc_registers"
	@$(call LINT,epc_registers,$(CELL_MODELS),$(GATE_RTL) $(SYNC_RTL) $(REGISTER_RTL)) > $(BUILD)/lint_epc_registers.log 2>&1 \
		|| { cat $(BUILD)/lint_epc_registers.log; exit 1; }
	@$(VERILATOR) --lint-only --quiet -Wall -Wno-SYNCASYNCNET --top-module epc_registers $(HERE)/lint.vlt \
		$(GATE_RTL) $(SYNC_RTL) $(REGISTER_RTL) $(CELL_MODELS)

common:
	$(call verilate,tb_common,common,$(COMMON_FILES))
	$(call check_run,common,$(BUILD)/common/Vtb_common)

links:
	$(call verilate,tb_links,links,$(LINK_FILES))
	@for seed in $(SEEDS); do \
		echo "run: links seed $$seed"; \
		timeout 600 $(BUILD)/links/Vtb_links +verilator+seed+$$seed > $(BUILD)/links_$$seed.log 2>&1 || true; \
		grep -q '^PASS' $(BUILD)/links_$$seed.log || { grep -E 'FAIL|Error' $(BUILD)/links_$$seed.log | head -20; echo "FAIL links seed $$seed"; exit 1; }; \
	done
	@echo "pass: links"

# The register unit runs with the plain synchronizer and with a model whose
# first stage settles a cycle late at random.
registers:
	$(call verilate,tb_registers,registers,$(SYNC_RTL) $(REGISTER_FILES))
	$(call verilate,tb_registers,registers_late,$(HERE)/epc_sync_jitter.sv $(REGISTER_FILES))
	@for variant in registers registers_late; do \
		for ratio in $(RATIOS); do \
			case $$ratio in functional) args="$(functional_ARGS)";; equal) args="$(equal_ARGS)";; *) args="$(fast_fabric_ARGS)";; esac; \
			for seed in $(SEEDS); do \
				log=$(BUILD)/$${variant}_$${ratio}_$$seed.log; \
				echo "run: $$variant, $$ratio clocks, seed $$seed"; \
				timeout 600 $(BUILD)/$$variant/Vtb_registers +verilator+seed+$$seed $$args > $$log 2>&1 || true; \
				grep -q '^PASS' $$log || { grep -E 'FAIL|Error' $$log | head -20; echo "FAIL $$variant $$ratio $$seed"; exit 1; }; \
			done; \
		done; \
	done
	@grep -h -E '^  ' $(BUILD)/registers_functional_1.log
	@echo "pass: registers"

# Four-state runs, so that no output is unknown after reset. The register
# bench also starts from the shortest resets, asserted together at power-up
# and released in either order.
POWER_UP := together core_last fabric_last
together_RESETS := +reset_clk=4 +reset_hclk=4
core_last_RESETS := +reset_clk=160 +reset_hclk=4
fabric_last_RESETS := +reset_clk=4 +reset_hclk=40

four_state:
	@mkdir -p $(BUILD)/four_state
	@printf '%s\n' $(COMMON_FILES) > $(BUILD)/four_state/common.f
	@printf '%s\n' $(LINK_FILES) > $(BUILD)/four_state/links.f
	@printf '%s\n' $(SYNC_RTL) $(REGISTER_FILES) > $(BUILD)/four_state/registers.f
	@for bench in common links registers; do \
		echo "run: $$bench in four states"; \
		log=$(BUILD)/four_state/$$bench.log; \
		(cd $(BUILD)/four_state && timeout 600 $(call SIM,tb_$$bench,$$bench.f,)) > $$log 2>&1 || true; \
		grep -q '^PASS' $$log || { grep -E 'FAIL|rror' $$log | head -20; echo "FAIL $$bench in four states"; exit 1; }; \
	done
	@for reset in $(POWER_UP); do \
		case $$reset in together) args="$(together_RESETS)";; core_last) args="$(core_last_RESETS)";; *) args="$(fabric_last_RESETS)";; esac; \
		echo "run: registers in four states, power-up reset $$reset"; \
		log=$(BUILD)/four_state/registers_$$reset.log; \
		(cd $(BUILD)/four_state && timeout 600 $(call SIM,tb_registers,registers.f,$$args)) > $$log 2>&1 || true; \
		grep -q '^PASS' $$log || { grep -E 'FAIL|rror' $$log | head -20; echo "FAIL registers in four states, power-up reset $$reset"; exit 1; }; \
	done
	@echo "pass: four_state"

clean:
	rm -rf $(BUILD)
