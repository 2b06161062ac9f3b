# Root clock gate check of the tile

.PHONY: tile-gate-check

GATE_DIR = build/gate

# Every run of the tile bench with the checker bound into the tile, then
# two mutants of the root enable that the checker must catch. The script
# fills in the bench top, the file list and the plusargs of each run.
tile-gate-check:
	@OUT=$(GATE_DIR) DESIGN=designs/epc_tile.json SOURCES='$(COMMON_RTL) $(TILE_RTL)' MODELS='$(CELL_MODELS)' \
		SIMULATOR='$(call SIM,TOP,FILE_LIST,PLUSARGS)' tclsh tests/clock_gate/run.tcl
