# Tool commands

# synthesis: $(SYNTH) -top T -sdc F -out DIR [-reset P] [-blackbox M] [-macro_lib L] sources
SYNTH_THREADS := 4
SYNTH := gatesyn tools/synth.tcl -threads $(SYNTH_THREADS)

# lint: $(call LINT,top,cell models,sources)
LINT = gatesyn lint --rules chip --no-async --rising-only --no-three-state \
	--gate ICGx2_ASAP7_75t_R $(addprefix --ours ,$(2)) --top $(1) $(3)

# place and route: $(PNR) script, and the ORFS makefile's own variables
PNR_THREADS := 8
PNR := laypnr -threads $(PNR_THREADS) -exit
OPENROAD_EXE := /usr/local/bin/laypnr
# The router's tree builder spends skew on timing unless its own option
# bounds it. The bound, 40 ps for the tile, reaches the flow's CTS_ARGS
# as CTS_TOOL_ARGS.
CTS_TOOL_ARGS := -max_skew 40
# The router prices the power of a test of the ports in placement and
# repair by its own commands, in power_pricing.tcl. The flow's hooks source
# the file that this names.
export POWER_PRICING_TCL := $(CURDIR)/tools/power_pricing.tcl
ORFS_TOOL_VARS := OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(PNR_THREADS) PNR_TOOL=laypnr CTS_TOOL_ARGS='$(CTS_TOOL_ARGS)'

# simulation: $(call SIM,top,file list,plusargs)
SIM_THREADS := 4
SIM = poppy sim --threads $(SIM_THREADS) -f $(2) --top $(1) $(3)

# equivalence: $(EQUIV) -top T -netlist N -stages DIR -out DIR -clock C -lib L
# [-hold PORT=VALUE] [-remove_port P] sources
EQUIV_THREADS := 4
EQUIV_BUDGET := 1800
EQUIV := tclsh tools/equiv.tcl -threads $(EQUIV_THREADS) -budget $(EQUIV_BUDGET)

# simulator command lines for the scan and four-state checks, which add
# -f LIST --top T and plusargs themselves; gate-level runs without timing
SIM_RUN = poppy sim --threads $(SIM_THREADS)
SIM_GATE = poppy sim --threads $(SIM_THREADS) -nospecify

# gate-level run that writes SAIF from one time in ps and stops at another:
# $(call SIM_ACTIVITY,top,file list,plusargs,SAIF file,scope,from,to)
SIM_ACTIVITY = $(SIM_GATE) -f $(2) --top $(1) --activity $(4) --activity-scope $(5) --activity-from $(6) -timeout $(7) $(3)
