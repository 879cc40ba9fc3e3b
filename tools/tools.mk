# Synthesis, layout, simulation and equivalence tools

THREADS ?= 8

# Synthesis
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Layout, with OpenROAD's Tcl
PNR := laypnr
PNR_RUN = $(PNR) -exit -no_splash -no_init -threads $(THREADS)

# Simulation
SIM := poppy

# Four-state simulation from X of a file list, with the kit's functional models and without cell timing
# Arguments: file list, top module
FOURSTATE_SIM = $(SIM) sim -nospecify -DFUNCTIONAL --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2)

# The same run with a seed, dumping arrays too into the waveform that the bench's wrapper opens
# Arguments: file list, top module, seed
WAVEFORM_SIM = $(call FOURSTATE_SIM,$(1),$(2)) --seed $(3) +vcd_arrays

# Equivalence
EQUIV := eqcheck
EQUIV_REFERENCE = $(SYNTH) ref --threads $(THREADS)
EQUIV_RUN = $(EQUIV) --config

# Equivalence of the tile's stitched netlist with its RTL
# The checker refuses links and inputs in its own folder, so it runs in the real build folder with its inputs one
# folder below. Scan is compared in functional mode, without the scan outputs.
TILE_EQUIV_DIR = $(realpath build)/rte_tile/equiv
TILE_RTL = $(shell python3 scripts/design_files designs/rte_tile.json)
CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

equiv-tile: build/rte_tile/8_scan_stitch.odb tools/equiv_rte_tile.yaml tools/drop_output.tcl
	rm -rf $(TILE_EQUIV_DIR)
	mkdir -p $(TILE_EQUIV_DIR)/inputs
	cp $(CELL_LIB) $(TILE_EQUIV_DIR)/inputs/cells.lib
	$(EQUIV_REFERENCE) --top rte_tile --lib $(CELL_LIB) --remove-port scan_out \
	    -o $(TILE_EQUIV_DIR)/inputs/reference.v $(TILE_RTL)
	tclsh tools/drop_output.tcl build/rte_tile/8_scan_stitch.v scan_out $(TILE_EQUIV_DIR)/inputs/netlist.v
	cp tools/equiv_rte_tile.yaml $(TILE_EQUIV_DIR)/job.yaml
	cd $(TILE_EQUIV_DIR) && $(EQUIV_RUN) job.yaml
