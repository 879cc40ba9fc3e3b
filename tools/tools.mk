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

# Equivalence of the clock gates with the RTL of release 1.2
# Each unit with gates is synthesized with every register kept under its own name, so that the checker pairs them.
# The gate wrapper stays a module of its own with its ports as written, so that its reset term can be held in a copy
# of the netlist without touching the registers' clears.
# Arguments: top, RTL files, netlist, further options of the RTL reader, list of further registers to keep
GATES_SRAM_LIBS = $(foreach master,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
EQUIV_GATES_DIR = $(realpath build)/equiv_gates
EQUIV_GATES_SYNTH = $(SYNTH) -e "read_liberty $(CELL_LIB)" "read_liberty $(GATES_SRAM_LIBS)" \
    "set_keep_hierarchy -ports rte_clock_gate" "read_rtl -top $(1) $(4) $(2)" \
    "source tools/register_policy.tcl" "keep_registers $(5)" "set_thread_count $(THREADS)" \
    "synthesize" "write_netlist $(3)"

# Reference of one unit
# Arguments: top, RTL files, output, further options
EQUIV_GATES_REFERENCE = $(EQUIV_REFERENCE) --top $(1) --lib $(CELL_LIB) $(addprefix --lib ,$(GATES_SRAM_LIBS)) $(4) -o $(3) $(2)

# The macro's proof keeps the tiles as boxes
GATES_BOX_REFERENCE := --blackbox rte_tile
GATES_BOX_SYNTH := -blackbox rte_tile

# Registers that synthesis drops as unread, but that the frozen RTL's reference reads and the pairing needs
# Bits 0 and 2 of frame_zero mask beat 0 alone, which takes the mutes of the frame start instead.
GATES_KEEP_rte_dac_out := frame_zero[0] frame_zero[2]

# Inputs held in each proof
# A module's frozen RTL has no scan_en, so its netlist holds that input itself for the proof against it.
GATES_TILE_HELD := {scan_en: 0, scan_mode: 0}
GATES_MODULE_HELD := {scan_en: 0}
GATES_NONE_HELD := {}

# Job of one proof from its file
# Arguments: job file, top, name of the variable with the held inputs
EQUIV_GATES_JOB = sed -e 's/@top@/$(2)/' -e 's/@constants@/$($(strip $(3)))/' -e 's/@threads@/$(THREADS)/' $(1)
EQUIV_GATES_HOLD = tclsh tools/hold_register.tcl
