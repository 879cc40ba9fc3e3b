# Wrangel-RTE build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export THREADS
export FLOW_HOME ?= /opt/orfs/flow

LEVELS := rte_tile wrangel_rte
RTL_FILES = $(shell python3 scripts/design_files design.json)

.PHONY: all synth plan place tile top model cases isqrt-bench ci check-floorplan check-floorplan-fails equiv-tile early clean
all: place

# Content stamps
# A target is remade when the content of its inputs changes, not their dates. Each rule's inputs are hashed into a
# stamp under build/stamps, which is rewritten only when the hash changes, and the target depends on the stamp.
STAMP := python3 scripts/stamp
STAMPS := build/stamps
.PHONY: FORCE
FORCE:
.SECONDARY:

# Synthesis of both levels in one run
$(STAMPS)/synth: FORCE
	@$(STAMP) $@ design.json $(RTL_FILES) tools/synth.tcl tools/tools.mk flow/settings/common.tcl \
	    $(wildcard constraints/wrangel_rte_*.sdc)

build/synth/wrangel_rte.v: $(STAMPS)/synth
	mkdir -p build/synth
	python3 scripts/design_files design.json --lines > build/synth/files.txt
	$(SYNTH_RUN) wrangel_rte build/synth/files.txt constraints/wrangel_rte_flow.sdc build/synth $(THREADS) 2>&1 | tee build/synth/synth.log

$(STAMPS)/split: build/synth/wrangel_rte.v FORCE
	@$(STAMP) $@ build/synth/wrangel_rte.v flow/split_netlist.tcl

build/rte_tile/1_synth.v build/wrangel_rte/1_synth.v &: $(STAMPS)/split
	tclsh flow/split_netlist.tcl build/synth/wrangel_rte.v rte_tile build/rte_tile/1_synth.v build/wrangel_rte/1_synth.v

$(STAMPS)/plan: build/synth/wrangel_rte.v FORCE
	@$(STAMP) $@ build/synth/wrangel_rte.v flow/plan.tcl flow/settings/common.tcl flow/settings/rte_tile.tcl \
	    flow/settings/wrangel_rte.tcl

build/plan.tcl: $(STAMPS)/plan
	mkdir -p build/logs
	$(PNR_RUN) -log build/logs/plan.log flow/plan.tcl

synth: build/rte_tile/1_synth.v
plan: build/plan.tcl

# Tile views that the macro's layout reads
TILE_VIEWS := build/rte_tile/rte_tile.lef build/rte_tile/rte_tile_slow.lib build/rte_tile/rte_tile_fast.lib \
    build/rte_tile/rte_tile_typ.lib

# Stage rules: each stage starts from the database of the one before
# Arguments: level, stage, input, script, further inputs
define stage_rule
$(STAMPS)/$(1)/$(2): build/$(1)/$(3) $(filter build/%,$(5)) FORCE
	@$$(STAMP) $$@ build/$(1)/$(3) flow/$(4).tcl flow/common.tcl flow/settings/common.tcl flow/settings/$(1).tcl \
	    $(wildcard constraints/$(1)_*.sdc) $(5)

build/$(1)/$(2).odb: $(STAMPS)/$(1)/$(2)
	mkdir -p build/$(1)/logs
	LEVEL=$(1) STAGE=$(2) PREVIOUS_STAGE=$(basename $(3)) $$(PNR_RUN) -log build/$(1)/logs/$(2).log flow/$(4).tcl
$(1)-$(2): build/$(1)/$(2).odb
.PHONY: $(1)-$(2)
endef

$(eval $(call stage_rule,rte_tile,2_floorplan,1_synth.v,floorplan,build/plan.tcl))
$(eval $(call stage_rule,rte_tile,3_scan_swap,2_floorplan.odb,scan_swap))
$(eval $(call stage_rule,rte_tile,4_pins,3_scan_swap.odb,pins_rte_tile))
$(eval $(call stage_rule,rte_tile,5_bit_slices,4_pins.odb,bit_slices))
$(eval $(call stage_rule,rte_tile,6_pdn,5_bit_slices.odb,pdn_rte_tile))
$(eval $(call stage_rule,rte_tile,7_global_place,6_pdn.odb,global_place))
$(eval $(call stage_rule,rte_tile,8_scan_stitch,7_global_place.odb,scan_stitch,flow/checks.tcl))
$(eval $(call stage_rule,rte_tile,9_detail_place,8_scan_stitch.odb,detail_place,flow/checks.tcl))
$(eval $(call stage_rule,rte_tile,10_cts,9_detail_place.odb,cts,flow/checks.tcl))
$(eval $(call stage_rule,rte_tile,11_global_route,10_cts.odb,global_route,flow/checks.tcl))
$(eval $(call stage_rule,rte_tile,12_detail_route,11_global_route.odb,detail_route))
$(eval $(call stage_rule,rte_tile,13_finish,12_detail_route.odb,finish,flow/checks.tcl))
$(eval $(call stage_rule,rte_tile,14_eco,13_finish.odb,eco,flow/checks.tcl flow/route_on.tcl build/rte_tile/13_finish.spef))

# Every macro stage reads the tile's LEF and timing views
$(eval $(call stage_rule,wrangel_rte,2_floorplan,1_synth.v,floorplan,build/plan.tcl $(TILE_VIEWS)))
$(eval $(call stage_rule,wrangel_rte,3_scan_swap,2_floorplan.odb,scan_swap,$(TILE_VIEWS)))
$(eval $(call stage_rule,wrangel_rte,4_macros,3_scan_swap.odb,macros_wrangel_rte,flow/memory_registers.tcl $(TILE_VIEWS)))
$(eval $(call stage_rule,wrangel_rte,5_pins,4_macros.odb,pins_wrangel_rte,$(TILE_VIEWS)))
$(eval $(call stage_rule,wrangel_rte,6_pdn,5_pins.odb,pdn_wrangel_rte,$(TILE_VIEWS)))
$(eval $(call stage_rule,wrangel_rte,7_global_place,6_pdn.odb,global_place,$(TILE_VIEWS)))
$(eval $(call stage_rule,wrangel_rte,8_scan_stitch,7_global_place.odb,scan_stitch,flow/checks.tcl $(TILE_VIEWS)))
$(eval $(call stage_rule,wrangel_rte,9_detail_place,8_scan_stitch.odb,detail_place,flow/checks.tcl $(TILE_VIEWS)))
$(eval $(call stage_rule,wrangel_rte,10_cts,9_detail_place.odb,cts_wrangel_rte,flow/checks.tcl flow/memory_hold.tcl $(TILE_VIEWS)))
$(eval $(call stage_rule,wrangel_rte,11_global_route,10_cts.odb,global_route_wrangel_rte,flow/checks.tcl flow/memory_hold.tcl $(TILE_VIEWS)))
$(eval $(call stage_rule,wrangel_rte,12_detail_route,11_global_route.odb,detail_route_wrangel_rte,flow/route_on.tcl $(TILE_VIEWS)))
$(eval $(call stage_rule,wrangel_rte,13_finish,12_detail_route.odb,finish,flow/checks.tcl $(TILE_VIEWS)))
$(eval $(call stage_rule,wrangel_rte,14_eco,13_finish.odb,eco,flow/checks.tcl flow/route_on.tcl build/wrangel_rte/13_finish.spef $(TILE_VIEWS)))

# The finishing stage's parasitics, kept for the ECO, which writes the level's own
build/%/13_finish.spef: build/%/13_finish.odb
	cp build/$*/$*.spef $@

# Reports and pictures of the placed levels
$(STAMPS)/%/report_place: build/%/9_detail_place.odb FORCE
	@$(STAMP) $@ $< flow/report_place.tcl flow/common.tcl

build/%/reports/place_summary.txt: $(STAMPS)/%/report_place
	LEVEL=$* PREVIOUS_STAGE=9_detail_place $(PNR_RUN) -log build/$*/logs/report_place.log flow/report_place.tcl

$(STAMPS)/%/image: build/%/9_detail_place.odb FORCE
	@$(STAMP) $@ $< flow/save_image.tcl flow/read_layout.tcl

build/%/reports/9_detail_place.png: $(STAMPS)/%/image
	LEVEL=$* STAGE=9_detail_place QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS) \
	    -log build/$*/logs/save_image.log flow/save_image.tcl

# GDS of the finished tile, with the kit's cell layouts in place of their abstracts
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
$(STAMPS)/rte_tile/gds: build/rte_tile/14_eco.odb FORCE
	@$(STAMP) $@ build/rte_tile/14_eco.def flow/stream_gds.py

build/rte_tile/14_eco.gds: $(STAMPS)/rte_tile/gds
	klayout -zz -rd def_file=build/rte_tile/14_eco.def -rd out=$@ -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	    -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef" -rd cells=$(CELL_GDS) \
	    -r flow/stream_gds.py 2>&1 | tee build/rte_tile/logs/stream_gds.log

# Fill of each level in its top cell
# The tile fills the device layers and Metal1 to Metal5 inside its outline. The macro fills the same layers outside
# the tiles and memories, and TopMetal1 everywhere. TopMetal2 is left to the chip. The kit's scripts draw the device
# and TopMetal1 fill, and the metal fill is cut from each layer's free space at the rules of the kit's deck.
FILL_STEPS_rte_tile := ActGatP Metal
FILL_STEPS_wrangel_rte := ActGatP Metal TopMetal
FILL_BLOCKS_wrangel_rte := rte_tile
FILL_MEMORIES := RM_IHPSG13_*
FILL_INSET := 1.5
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech

$(STAMPS)/%/fill: build/%/14_eco.gds FORCE
	@$(STAMP) $@ build/$*/14_eco.gds flow/fill.py flow/gds_common.py $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    $(KIT_KLAYOUT)/drc/rule_decks/sg13g2_tech_default.json $(KIT_KLAYOUT)/drc/rule_decks/sg13g2_maximal.drc \
	    $(wildcard $(KIT_KLAYOUT)/macros/sg13g2_filler_*.lym)

build/%/final.gds: $(STAMPS)/%/fill
	klayout -zz -rd out=$@ -rd steps="$(FILL_STEPS_$*)" -rd inset=$(FILL_INSET) -rd blocks="$(FILL_BLOCKS_$*)" \
	    -rd memories="$(FILL_MEMORIES)" -rd lef=$(PLATFORM_DIR)/lef/sg13g2_tech.lef -r flow/fill.py \
	    build/$*/14_eco.gds 2>&1 | tee build/$*/logs/fill.log

# GDS of the finished macro, with the layouts of the kit's cells, the memories and the tile in place of their abstracts
# Each memory's views come from the flow's platform where it has them, as the layout reads them, and else from the kit.
SRAM_MASTERS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
sram_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2).$(1) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/$(1)/$(2).$(1)))
SRAM_LEFS := $(foreach master,$(SRAM_MASTERS),$(call sram_view,lef,$(master)))
SRAM_GDS := $(foreach master,$(SRAM_MASTERS),$(call sram_view,gds,$(master)))
MACRO_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS) build/rte_tile/rte_tile.lef
$(STAMPS)/wrangel_rte/gds: build/wrangel_rte/14_eco.odb build/rte_tile/final.gds FORCE
	@$(STAMP) $@ build/wrangel_rte/14_eco.def build/rte_tile/final.gds build/rte_tile/rte_tile.lef flow/stream_gds.py

build/wrangel_rte/14_eco.gds: $(STAMPS)/wrangel_rte/gds
	klayout -zz -rd def_file=build/wrangel_rte/14_eco.def -rd out=$@ -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	    -rd lefs="$(MACRO_LEFS)" -rd cells="$(CELL_GDS) $(SRAM_GDS) build/rte_tile/final.gds" \
	    -r flow/stream_gds.py 2>&1 | tee build/wrangel_rte/logs/stream_gds.log

# Timing views and abstract of each level, one session a corner, from the finished level and its parasitics
# The tile's are the views that the macro's layout reads. The parasitics come from OpenROAD's extraction of the final
# DEF, since the layout tool's own reads 1.6% more wire capacitance than sign-off's on the same rules.
define view_rule
$(STAMPS)/$(1)/extract: build/$(1)/14_eco.odb FORCE
	@$$(STAMP) $$@ build/$(1)/14_eco.def flow/extract.tcl flow/read_layout.tcl flow/settings/common.tcl $(if $(filter wrangel_rte,$(1)),build/rte_tile/rte_tile.lef)

build/$(1)/$(1)_extracted.spef: $(STAMPS)/$(1)/extract
	LEVEL=$(1) STAGE=14_eco openroad -no_init -no_splash -exit -threads $(THREADS) -log build/$(1)/logs/extract.log \
	    flow/extract.tcl

$(STAMPS)/$(1)/views: build/$(1)/14_eco.odb build/$(1)/$(1)_extracted.spef FORCE
	@$$(STAMP) $$@ build/$(1)/14_eco.odb build/$(1)/$(1)_extracted.spef flow/abstract.tcl flow/common.tcl \
	    flow/settings/common.tcl flow/settings/$(1).tcl $(wildcard constraints/$(1)_*.sdc)

build/$(1)/$(1)_slow.lib build/$(1)/$(1)_fast.lib build/$(1)/$(1)_typ.lib build/$(1)/$(1).lef &: $(STAMPS)/$(1)/views
	for corner in slow fast typ; do \
	    LEVEL=$(1) CORNER=$$$$corner PREVIOUS_STAGE=14_eco $$(PNR_RUN) -log build/$(1)/logs/abstract_$$$$corner.log \
	        flow/abstract.tcl; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call view_rule,$(level))))

# Floorplan picture of each level's merged GDS
$(STAMPS)/%/gds_image: build/%/final.gds FORCE
	@$(STAMP) $@ build/$*/final.gds flow/gds_image.py

build/%/reports/final.png: $(STAMPS)/%/gds_image
	mkdir -p build/$*/reports
	klayout -zz -rd gds=build/$*/final.gds -rd out=$@ -rd width=800 -r flow/gds_image.py

tile: build/rte_tile/reports/place_summary.txt build/rte_tile/reports/9_detail_place.png build/rte_tile/final.gds \
    build/rte_tile/reports/final.png $(TILE_VIEWS)
top: build/wrangel_rte/reports/place_summary.txt build/wrangel_rte/reports/9_detail_place.png build/wrangel_rte/final.gds \
    build/wrangel_rte/reports/final.png
place: tile top

# Floorplan and scan targets of the placed levels
check-floorplan: build/rte_tile/9_detail_place.odb build/wrangel_rte/9_detail_place.odb scripts/check_floorplan.tcl
	for level in $(LEVELS); do \
	    LEVEL=$$level $(PNR_RUN) -log build/$$level/logs/check_floorplan.log scripts/check_floorplan.tcl; \
	done

# Show that the floorplan check fails on a spoiled tile and names each fault
check-floorplan-fails: build/rte_tile/9_detail_place.odb scripts/check_floorplan.tcl
	! LEVEL=rte_tile BREAK=tests/cases/check_floorplan_bad/spoil_rte_tile.tcl $(PNR_RUN) \
	    -log build/rte_tile/logs/check_floorplan_bad.log scripts/check_floorplan.tcl
	for check in pins layers chains bit-slices; do \
	    grep -q "^FAIL  $$check" build/rte_tile/logs/check_floorplan_bad.log || { echo "missed $$check"; exit 1; }; \
	done
	! LEVEL=rte_tile START_MARGIN=0 $(PNR_RUN) -log build/rte_tile/logs/check_floorplan_start.log scripts/check_floorplan.tcl
	grep -q "^FAIL  utilization" build/rte_tile/logs/check_floorplan_start.log
	echo "check-floorplan-fails: the spoiled tile and a start with no margin failed as expected"

# Constraints and taps of each placed level
early: build/rte_tile/9_detail_place.odb build/wrangel_rte/9_detail_place.odb
	signoff run signoff/rte_tile.toml --early build/rte_tile/9_detail_place.def
	signoff run signoff/wrangel_rte.toml --early build/wrangel_rte/9_detail_place.def

# Proofs of the clock gates against the RTL of release 1.2
# Each unit with gates is synthesized from the changed RTL. Its netlist is proved equal to the changed RTL, and to the
# frozen RTL with each gate taken as the enable of its registers, both register by register. Every gate is also open
# while its rst_n is low, which no enable of the frozen RTL is, so the second proof holds that reset term at its value
# out of reset: in a copy of the netlist, rst_n reads 1 inside each gate's own module, while every register's clear
# still takes rst_n. The whole tile, and the whole macro with the tiles and memories as boxes, are then proved
# against the frozen RTL with the registers free and nothing held but scan, so that these proofs compare the clocks
# during reset as well. The macro's modules are paired one by one, because the scan bypass of the reset synchronizers
# keeps the macro's clears from counting as plain, which pairing a complemented register needs.
# GATES_RTL may name another folder of changed RTL.
FROZEN_RELEASE := 8d5ba5d
GATES_RTL ?= rtl
GATES_TILE_FILES = $(shell python3 scripts/design_files designs/rte_tile.json)
GATES_MODULE_FILES := rtl/rte_pkg.sv rtl/rte_sync.sv rtl/rte_clock_gate.sv
GATES_HELD_TERM := -gate_input rst_n=1

# Macro modules with gates, each paired on its own
# GATES_LEFT_OUT names the macro's modules whose function the memory test changed, so that they no longer equal
# release 1.2's RTL with gates as enables. Each of them lies inside the whole macro, so the whole-macro proof is left
# out as well.
GATES_MACRO_MODULES := rte_sequencer rte_regs rte_dac_out rte_sample_buffer
GATES_LEFT_OUT ?= rte_regs rte_dac_out
GATED_MODULES = $(filter-out $(GATES_LEFT_OUT),$(GATES_MACRO_MODULES))

# Prepare the proofs of one unit
# Arguments: top, RTL files, held inputs of the proof against the frozen RTL, of the proof against the changed RTL,
# and inputs that the netlist holds itself
define prepare_gated_unit
	mkdir -p $(EQUIV_GATES_DIR)/$(1)/inputs
	cp $(CELL_LIB) $(EQUIV_GATES_DIR)/$(1)/inputs/cells.lib
	$(call EQUIV_GATES_REFERENCE,$(1),$(patsubst rtl/%,$(GATES_RTL)/%,$(2)),$(EQUIV_GATES_DIR)/$(1)/inputs/changed.v)
	cd $(EQUIV_GATES_DIR)/frozen && $(call EQUIV_GATES_REFERENCE,$(1),$(2),$(EQUIV_GATES_DIR)/$(1)/inputs/frozen.v)
	printf '%s\n' $(foreach name,$(GATES_KEEP_$(1)),'$(name)') > $(EQUIV_GATES_DIR)/$(1)/keep.txt
	$(call EQUIV_GATES_SYNTH,$(1),$(patsubst rtl/%,$(GATES_RTL)/%,$(2)),$(EQUIV_GATES_DIR)/$(1)/inputs/netlist.v,,\
	    $(EQUIV_GATES_DIR)/$(1)/keep.txt)
	$(EQUIV_GATES_HOLD) $(EQUIV_GATES_DIR)/$(1)/inputs/netlist.v $(EQUIV_GATES_DIR)/$(1)/inputs/held.v \
	    $(GATES_HELD_TERM) $(addprefix -input ,$(5))
	$(call EQUIV_GATES_JOB,tools/equiv_gates_enables.yaml,$(1),$(3)) > $(EQUIV_GATES_DIR)/$(1)/enables.yaml
	$(call EQUIV_GATES_JOB,tools/equiv_gates_netlist.yaml,$(1),$(4)) > $(EQUIV_GATES_DIR)/$(1)/netlist.yaml

endef

# Prove one unit
# Arguments: as prepare_gated_unit
define prove_gated_unit
	$(call prepare_gated_unit,$(1),$(2),$(3),$(4),$(5))
	cd $(EQUIV_GATES_DIR)/$(1) && $(EQUIV_RUN) enables.yaml
	cd $(EQUIV_GATES_DIR)/$(1) && $(EQUIV_RUN) netlist.yaml

endef

# Prove the whole macro
define prove_whole_macro
	mkdir -p $(EQUIV_GATES_DIR)/wrangel_rte/inputs
	cp $(CELL_LIB) $(EQUIV_GATES_DIR)/wrangel_rte/inputs/cells.lib
	cp $(word 1,$(GATES_SRAM_LIBS)) $(EQUIV_GATES_DIR)/wrangel_rte/inputs/bank.lib
	cp $(word 2,$(GATES_SRAM_LIBS)) $(EQUIV_GATES_DIR)/wrangel_rte/inputs/waypoint.lib
	cd $(EQUIV_GATES_DIR)/frozen && $(call EQUIV_GATES_REFERENCE,wrangel_rte,$(RTL_FILES),\
	    $(EQUIV_GATES_DIR)/wrangel_rte/inputs/frozen.v,$(GATES_BOX_REFERENCE))
	touch $(EQUIV_GATES_DIR)/wrangel_rte/keep.txt
	$(call EQUIV_GATES_SYNTH,wrangel_rte,$(patsubst rtl/%,$(GATES_RTL)/%,$(RTL_FILES)),\
	    $(EQUIV_GATES_DIR)/wrangel_rte/inputs/netlist.v,$(GATES_BOX_SYNTH),$(EQUIV_GATES_DIR)/wrangel_rte/keep.txt)
	$(call EQUIV_GATES_JOB,tools/equiv_gates_free_macro.yaml,wrangel_rte,GATES_NONE_HELD) \
	    > $(EQUIV_GATES_DIR)/wrangel_rte/free.yaml
	cd $(EQUIV_GATES_DIR)/wrangel_rte && $(EQUIV_RUN) free.yaml

endef

.PHONY: equiv-gates
equiv-gates: $(RTL_FILES) tools/equiv_gates_enables.yaml tools/equiv_gates_netlist.yaml \
    tools/equiv_gates_free_tile.yaml tools/equiv_gates_free_macro.yaml tools/hold_register.tcl tools/register_policy.tcl
	rm -rf $(EQUIV_GATES_DIR)
	mkdir -p $(EQUIV_GATES_DIR)/frozen
	git archive $(FROZEN_RELEASE) rtl | tar -x -C $(EQUIV_GATES_DIR)/frozen
	$(call prove_gated_unit,rte_tile,$(GATES_TILE_FILES),GATES_TILE_HELD,GATES_TILE_HELD)
	$(call EQUIV_GATES_JOB,tools/equiv_gates_free_tile.yaml,rte_tile,GATES_NONE_HELD) > $(EQUIV_GATES_DIR)/rte_tile/free.yaml
	cd $(EQUIV_GATES_DIR)/rte_tile && $(EQUIV_RUN) free.yaml
	$(foreach module,$(GATED_MODULES),$(call prove_gated_unit,$(module),$(GATES_MODULE_FILES) rtl/$(module).sv,\
	    GATES_NONE_HELD,GATES_MODULE_HELD,scan_en))
	$(if $(GATES_LEFT_OUT),echo "equiv-gates: left out $(GATES_LEFT_OUT) and the whole macro",$(prove_whole_macro))
	echo "equiv-gates: every proof $(if $(GATES_LEFT_OUT),that was run )passed"

# Show that the paired proof fails on a gate whose enable drops one of its load conditions, and on a missing netlist,
# and that the hold refuses a gate input that the gates lack
# The sequencer's step gate opens in the first of its two update clocks alone.
EQUIV_GATES_BAD := $(realpath build)/equiv_gates_bad

.PHONY: equiv-gates-fails
equiv-gates-fails: EQUIV_GATES_DIR = $(EQUIV_GATES_BAD)
equiv-gates-fails: GATES_RTL = $(EQUIV_GATES_BAD)/rtl
equiv-gates-fails: $(RTL_FILES) tools/equiv_gates_enables.yaml tools/hold_register.tcl \
    tests/cases/equiv_gates_bad/rte_sequencer.patch
	rm -rf $(EQUIV_GATES_BAD)
	mkdir -p $(EQUIV_GATES_BAD)/frozen
	git archive $(FROZEN_RELEASE) rtl | tar -x -C $(EQUIV_GATES_BAD)/frozen
	cp -r rtl $(EQUIV_GATES_BAD)/rtl
	patch -s $(EQUIV_GATES_BAD)/rtl/rte_sequencer.sv tests/cases/equiv_gates_bad/rte_sequencer.patch
	$(call prepare_gated_unit,rte_sequencer,$(GATES_MODULE_FILES) rtl/rte_sequencer.sv,GATES_NONE_HELD,\
	    GATES_MODULE_HELD,scan_en)
	cd $(EQUIV_GATES_BAD)/rte_sequencer && { $(EQUIV_RUN) enables.yaml || status=$$?; test "$${status:-0}" -eq 1; }
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_GATES_BAD)/rte_sequencer/enables.log
	rm $(EQUIV_GATES_BAD)/rte_sequencer/inputs/held.v
	cd $(EQUIV_GATES_BAD)/rte_sequencer && ! $(EQUIV_RUN) enables.yaml
	! $(EQUIV_GATES_HOLD) $(EQUIV_GATES_BAD)/rte_sequencer/inputs/netlist.v $(EQUIV_GATES_BAD)/rte_sequencer/inputs/held.v \
	    -gate_input resetting=0
	echo "equiv-gates-fails: the gate without its second update clock, the missing netlist and the hold of a missing" \
	    "gate input failed as expected"

# Proofs against the RTL of release 1.3 with the memory test never started
# Release 1.3's RTL is taken from the repository's history into the build folder. Each part of today's RTL is
# synthesized, and its netlist is proved equal to today's RTL and to release 1.3's:
# - The register file (rte_regs), from a reset, against release 1.3's register file behind today's ports, whose test
#   outputs are functions of its own registers (tests/cases/equiv_release_1_3/release_register_file.sv). This proof
#   holds the one assumption: the register file's request address is never that of MBIST_CTRL, MBIST_STATUS or a
#   result word (0x0200, 0x0204, 0x0300 to 0x03A8), which release 1.3 answers with an error. Such a request is taken
#   as one to an unused address (rte_regs_no_test_access.sv), so every other address is compared. The test's inputs
#   are free, and the proof shows that the register file never starts the test nor selects a memory.
# - The macro's own logic, with the tiles and memories as boxes and release 1.3's register file behind today's ports in
#   place of today's, against release 1.3's macro with the reset-crossing change applied
#   (tests/cases/equiv_release_1_3/reset_copies.patch). That change registers each domain's reset copy once in the
#   other domain before it fans out, so the reference is release 1.3 with the reset-crossing change, and every
#   other part of the macro's own logic is compared with release 1.3 as it was. The test's controller and stages power
#   up in any state, so the proof starts from a reset of rst_n. The memories' BIST inputs other than A_BIST_EN and
#   B_BIST_EN are left open in both designs, because the memory takes them only while BIST_EN is high, and BIST_EN is
#   compared. The banks' read register bits 31:24, which release 1.3 loads every clock, count only where they reach an
#   output or a box pin.
# - The tile, register by register, with release 1.3's resetting registers and today's reset term both held at their
#   value out of reset, and again with the registers free and nothing held but scan, which compares the clocks during
#   reset and in the first clock after it as well.
# The register file is proved alone because the checker found no relation between the two register files' states
# whenever the APB slave's clock was in the same proof. RELEASE_RTL may name another folder of today's RTL.
RELEASE_1_3 := 7351d03
EQUIV_RELEASE_DIR = $(realpath build)/equiv_release_1_3
RELEASE_RTL ?= rtl
RELEASE_CASES := tests/cases/equiv_release_1_3
RELEASE_OPEN_PINS := $(foreach port,A B,$(foreach pin,CLK MEN WEN REN ADDR DIN BM,-open_pin $(port)_BIST_$(pin)))

# Release 1.3 with the reset-crossing change, and its register file and gate renamed beside today's
define prepare_release
	rm -rf $(EQUIV_RELEASE_DIR)
	mkdir -p $(EQUIV_RELEASE_DIR)/release
	git archive $(RELEASE_1_3) rtl design.json designs | tar -x -C $(EQUIV_RELEASE_DIR)/release
	patch -s -p0 -d $(EQUIV_RELEASE_DIR)/release < $(RELEASE_CASES)/reset_copies.patch
	sed -e 's/\<rte_regs\>/rte_regs_release/' -e 's/\<rte_clock_gate\>/rte_clock_gate_release/' \
	    $(EQUIV_RELEASE_DIR)/release/rtl/rte_regs.sv > $(EQUIV_RELEASE_DIR)/release/rte_regs_release.sv
	sed -e 's/\<rte_clock_gate\>/rte_clock_gate_release/' \
	    $(EQUIV_RELEASE_DIR)/release/rtl/rte_clock_gate.sv > $(EQUIV_RELEASE_DIR)/release/rte_clock_gate_release.sv

endef
RELEASE_REGS_FILES = $(EQUIV_RELEASE_DIR)/release/rte_clock_gate_release.sv \
    $(EQUIV_RELEASE_DIR)/release/rte_regs_release.sv $(RELEASE_CASES)/release_register_file.sv

# Prepare the register file's proofs
define prepare_release_regs
	mkdir -p $(EQUIV_RELEASE_DIR)/rte_regs/inputs
	cp $(CELL_LIB) $(EQUIV_RELEASE_DIR)/rte_regs/inputs/cells.lib
	$(call EQUIV_GATES_REFERENCE,rte_regs_no_test_access,$(patsubst rtl/%,$(RELEASE_RTL)/%,$(GATES_MODULE_FILES) \
	    rtl/rte_regs.sv) $(RELEASE_CASES)/rte_regs_no_test_access.sv,$(EQUIV_RELEASE_DIR)/rte_regs/inputs/changed.v)
	$(call EQUIV_GATES_REFERENCE,rte_regs_no_test_access,$(addprefix $(EQUIV_RELEASE_DIR)/release/rtl/,rte_pkg.sv \
	    rte_sync.sv) $(RELEASE_REGS_FILES) $(RELEASE_CASES)/rte_regs_no_test_access.sv,\
	    $(EQUIV_RELEASE_DIR)/rte_regs/inputs/release.v)
	touch $(EQUIV_RELEASE_DIR)/rte_regs/keep.txt
	$(call EQUIV_GATES_SYNTH,rte_regs_no_test_access,$(patsubst rtl/%,$(RELEASE_RTL)/%,$(GATES_MODULE_FILES) \
	    rtl/rte_regs.sv) $(RELEASE_CASES)/rte_regs_no_test_access.sv,$(EQUIV_RELEASE_DIR)/rte_regs/inputs/netlist.v,,\
	    $(EQUIV_RELEASE_DIR)/rte_regs/keep.txt)
	$(call EQUIV_GATES_JOB,tools/equiv_gates_netlist.yaml,rte_regs_no_test_access,GATES_MODULE_HELD) \
	    > $(EQUIV_RELEASE_DIR)/rte_regs/netlist.yaml
	$(call EQUIV_GATES_JOB,tools/equiv_release_regs.yaml,rte_regs_no_test_access,GATES_NONE_HELD) \
	    > $(EQUIV_RELEASE_DIR)/rte_regs/free.yaml

endef

# Prove the tile
define prove_release_tile
	mkdir -p $(EQUIV_RELEASE_DIR)/rte_tile/inputs
	cp $(CELL_LIB) $(EQUIV_RELEASE_DIR)/rte_tile/inputs/cells.lib
	$(call EQUIV_GATES_REFERENCE,rte_tile,$(patsubst rtl/%,$(RELEASE_RTL)/%,$(GATES_TILE_FILES)),\
	    $(EQUIV_RELEASE_DIR)/rte_tile/inputs/changed.v)
	cd $(EQUIV_RELEASE_DIR)/release && $(call EQUIV_GATES_REFERENCE,rte_tile,\
	    $$(python3 $(CURDIR)/scripts/design_files designs/rte_tile.json),$(EQUIV_RELEASE_DIR)/rte_tile/inputs/release.v)
	touch $(EQUIV_RELEASE_DIR)/rte_tile/keep.txt
	$(call EQUIV_GATES_SYNTH,rte_tile,$(patsubst rtl/%,$(RELEASE_RTL)/%,$(GATES_TILE_FILES)),\
	    $(EQUIV_RELEASE_DIR)/rte_tile/inputs/netlist.v,,$(EQUIV_RELEASE_DIR)/rte_tile/keep.txt)
	$(EQUIV_GATES_HOLD) $(EQUIV_RELEASE_DIR)/rte_tile/inputs/netlist.v $(EQUIV_RELEASE_DIR)/rte_tile/inputs/held.v \
	    $(GATES_HELD_TERM)
	$(EQUIV_GATES_HOLD) $(EQUIV_RELEASE_DIR)/rte_tile/inputs/release.v \
	    $(EQUIV_RELEASE_DIR)/rte_tile/inputs/release_held.v -register resetting
	$(call EQUIV_GATES_JOB,tools/equiv_gates_netlist.yaml,rte_tile,GATES_TILE_HELD) \
	    > $(EQUIV_RELEASE_DIR)/rte_tile/netlist.yaml
	$(call EQUIV_GATES_JOB,tools/equiv_release_paired.yaml,rte_tile,GATES_TILE_HELD) \
	    > $(EQUIV_RELEASE_DIR)/rte_tile/paired.yaml
	$(call EQUIV_GATES_JOB,tools/equiv_release_tile.yaml,rte_tile,GATES_NONE_HELD) > $(EQUIV_RELEASE_DIR)/rte_tile/free.yaml
	cd $(EQUIV_RELEASE_DIR)/rte_tile && $(EQUIV_RUN) netlist.yaml
	cd $(EQUIV_RELEASE_DIR)/rte_tile && $(EQUIV_RUN) paired.yaml
	cd $(EQUIV_RELEASE_DIR)/rte_tile && $(EQUIV_RUN) free.yaml

endef

# Prepare the proofs of the macro's own logic with release 1.3's register file
define prepare_release_macro
	mkdir -p $(EQUIV_RELEASE_DIR)/wrangel_rte/inputs
	cp $(CELL_LIB) $(EQUIV_RELEASE_DIR)/wrangel_rte/inputs/cells.lib
	cp $(word 1,$(GATES_SRAM_LIBS)) $(EQUIV_RELEASE_DIR)/wrangel_rte/inputs/bank.lib
	cp $(word 2,$(GATES_SRAM_LIBS)) $(EQUIV_RELEASE_DIR)/wrangel_rte/inputs/waypoint.lib
	$(call EQUIV_GATES_REFERENCE,wrangel_rte,$(RELEASE_MACRO_FILES),$(EQUIV_RELEASE_DIR)/wrangel_rte/inputs/changed.v,\
	    $(GATES_BOX_REFERENCE))
	cd $(EQUIV_RELEASE_DIR)/release && $(call EQUIV_GATES_REFERENCE,wrangel_rte,\
	    $$(python3 $(CURDIR)/scripts/design_files design.json),$(EQUIV_RELEASE_DIR)/wrangel_rte/inputs/release.v,\
	    $(GATES_BOX_REFERENCE))
	touch $(EQUIV_RELEASE_DIR)/wrangel_rte/keep.txt
	$(call EQUIV_GATES_SYNTH,wrangel_rte,$(RELEASE_MACRO_FILES),$(EQUIV_RELEASE_DIR)/wrangel_rte/inputs/netlist.v,\
	    $(GATES_BOX_SYNTH),$(EQUIV_RELEASE_DIR)/wrangel_rte/keep.txt)
	$(EQUIV_GATES_HOLD) $(EQUIV_RELEASE_DIR)/wrangel_rte/inputs/release.v \
	    $(EQUIV_RELEASE_DIR)/wrangel_rte/inputs/release_open.v $(RELEASE_OPEN_PINS)
	$(EQUIV_GATES_HOLD) $(EQUIV_RELEASE_DIR)/wrangel_rte/inputs/netlist.v \
	    $(EQUIV_RELEASE_DIR)/wrangel_rte/inputs/netlist_open.v $(RELEASE_OPEN_PINS)
	$(call EQUIV_GATES_JOB,tools/equiv_release_macro_netlist.yaml,wrangel_rte,GATES_NONE_HELD) \
	    > $(EQUIV_RELEASE_DIR)/wrangel_rte/netlist.yaml
	$(call EQUIV_GATES_JOB,tools/equiv_release_macro.yaml,wrangel_rte,GATES_NONE_HELD) \
	    > $(EQUIV_RELEASE_DIR)/wrangel_rte/free.yaml

endef
RELEASE_MACRO_FILES = $(patsubst rtl/%,$(RELEASE_RTL)/%,$(filter-out rtl/rte_regs.sv,$(RTL_FILES))) \
    $(RELEASE_REGS_FILES)

.PHONY: equiv-release-1-3
equiv-release-1-3: $(RTL_FILES) $(RELEASE_CASES)/rte_regs_no_test_access.sv $(RELEASE_CASES)/release_register_file.sv \
    $(RELEASE_CASES)/reset_copies.patch tools/equiv_gates_netlist.yaml tools/equiv_release_paired.yaml \
    tools/equiv_release_tile.yaml tools/equiv_release_regs.yaml tools/equiv_release_macro.yaml \
    tools/equiv_release_macro_netlist.yaml tools/hold_register.tcl tools/register_policy.tcl
	$(prepare_release)
	$(prepare_release_regs)
	cd $(EQUIV_RELEASE_DIR)/rte_regs && $(EQUIV_RUN) netlist.yaml
	cd $(EQUIV_RELEASE_DIR)/rte_regs && $(EQUIV_RUN) free.yaml
	$(prepare_release_macro)
	cd $(EQUIV_RELEASE_DIR)/wrangel_rte && $(EQUIV_RUN) netlist.yaml
	cd $(EQUIV_RELEASE_DIR)/wrangel_rte && $(EQUIV_RUN) free.yaml
	$(prove_release_tile)
	echo "equiv-release-1-3: the register file and the tile equal release 1.3, and the macro's own logic equals" \
	    "release 1.3 with the reset-crossing change"

# Show that the register file's proof fails on a decode of a test register that also answers an unused address, that
# the macro's proof fails on a bank that drops sample writes while its strip's test gate is open, and that a proof
# fails on a missing netlist
EQUIV_RELEASE_BAD := $(realpath build)/equiv_release_1_3_bad

.PHONY: equiv-release-1-3-fails
equiv-release-1-3-fails: EQUIV_RELEASE_DIR = $(EQUIV_RELEASE_BAD)
equiv-release-1-3-fails: RELEASE_RTL = $(EQUIV_RELEASE_BAD)/rtl
equiv-release-1-3-fails: $(RTL_FILES) $(RELEASE_CASES)/rte_regs_no_test_access.sv \
    $(RELEASE_CASES)/release_register_file.sv $(RELEASE_CASES)/reset_copies.patch tools/equiv_release_regs.yaml \
    tools/equiv_release_macro.yaml tests/cases/equiv_release_1_3_bad/rte_regs.patch tests/cases/equiv_release_1_3_bad/rte_sram_2p_256x32.patch
	$(prepare_release)
	cp -r rtl $(EQUIV_RELEASE_BAD)/rtl
	patch -s $(EQUIV_RELEASE_BAD)/rtl/rte_regs.sv tests/cases/equiv_release_1_3_bad/rte_regs.patch
	patch -s $(EQUIV_RELEASE_BAD)/rtl/rte_sram_2p_256x32.sv tests/cases/equiv_release_1_3_bad/rte_sram_2p_256x32.patch
	$(prepare_release_regs)
	cd $(EQUIV_RELEASE_BAD)/rte_regs && { $(EQUIV_RUN) free.yaml || status=$$?; test "$${status:-0}" -eq 1; }
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_RELEASE_BAD)/rte_regs/free.log
	$(prepare_release_macro)
	cd $(EQUIV_RELEASE_BAD)/wrangel_rte && { $(EQUIV_RUN) free.yaml || status=$$?; test "$${status:-0}" -eq 1; }
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_RELEASE_BAD)/wrangel_rte/free.log
	rm $(EQUIV_RELEASE_BAD)/rte_regs/inputs/netlist.v
	cd $(EQUIV_RELEASE_BAD)/rte_regs && ! $(EQUIV_RUN) free.yaml
	echo "equiv-release-1-3-fails: the decode that answers 0x0208, the bank that drops writes and the missing netlist" \
	    "failed as expected"

# Reference model unit tests
model:
	cd model && python3 -B test_model.py

# Test inputs of the bench, made by the model
cases:
	python3 -B tests/gen_cases.py

# Square root unit bench
isqrt-bench:
	mkdir -p build/isqrt_bench
	verilator --binary --timing --assert -Wno-fatal -DFUNCTIONAL --top-module rte_isqrt_tb -Mdir build/isqrt_bench \
	    tb/rte_isqrt_tb.sv rtl/rte_isqrt.sv rtl/rte_clock_gate.sv \
	    $(filter $(KIT_REF)/sg13g2_stdcell/%,$(BENCH_MODELS)) > build/isqrt_bench/build.log
	build/isqrt_bench/Vrte_isqrt_tb

# Lint of the macro and the tile with Verilator's warnings on, against the waivers in rtl/lint_waivers.vlt
.PHONY: lint lint-fails
lint: $(RTL_FILES) rtl/lint_waivers.vlt scripts/lint
	scripts/lint --work build/lint

# Show that lint fails on a stream input whose port register is written in two blocks, on one whose data register
# has a synchronous reset, on a missing RTL file, without Verilator and with a linter that reports nothing
LINT_BAD := build/lint_bad

lint-fails: $(RTL_FILES) rtl/lint_waivers.vlt scripts/lint $(wildcard tests/cases/lint_bad/*)
	rm -rf $(LINT_BAD)
	for fault in multidriven sync_reset; do \
	    mkdir -p $(LINT_BAD)/$$fault/rtl; \
	    patch -s -o - rtl/rte_stream_in.sv tests/cases/lint_bad/rte_stream_in_$$fault.patch \
	        > $(LINT_BAD)/$$fault/rtl/rte_stream_in.sv; \
	done
	! scripts/lint --work $(LINT_BAD)/multidriven --replace rtl/rte_stream_in.sv=$(LINT_BAD)/multidriven/rtl/rte_stream_in.sv \
	    | tee $(LINT_BAD)/multidriven.log
	grep -q '^lint: FAIL  wrangel_rte with assertions: 1 message (MULTIDRIVEN 1)' $(LINT_BAD)/multidriven.log
	grep -q "^    %Warning-MULTIDRIVEN: $(LINT_BAD)/multidriven/rtl/rte_stream_in.sv:.*'wrangel_rte.u_stream_in.stream_port_q'" \
	    $(LINT_BAD)/multidriven.log
	! scripts/lint --work $(LINT_BAD)/sync_reset --replace rtl/rte_stream_in.sv=$(LINT_BAD)/sync_reset/rtl/rte_stream_in.sv \
	    | tee $(LINT_BAD)/sync_reset.log
	grep -q '^lint: wrangel_rte with assertions: no warnings' $(LINT_BAD)/sync_reset.log
	grep -q '^lint: FAIL  wrangel_rte without assertions or reset waivers: 1 message (SYNCASYNCNET 1)' \
	    $(LINT_BAD)/sync_reset.log
	! scripts/lint --work $(LINT_BAD)/missing --replace rtl/rte_stream_in.sv=$(LINT_BAD)/missing.sv | tee $(LINT_BAD)/missing.log
	grep -q "^lint: FAIL  cannot read '$(LINT_BAD)/missing.sv'" $(LINT_BAD)/missing.log
	! VERILATOR=$(LINT_BAD)/verilator scripts/lint --work $(LINT_BAD)/no_tool | tee $(LINT_BAD)/no_tool.log
	grep -q '^lint: FAIL  $(LINT_BAD)/verilator is not installed' $(LINT_BAD)/no_tool.log
	! VERILATOR=tests/cases/lint_bad/silent_verilator scripts/lint --work $(LINT_BAD)/silent | tee $(LINT_BAD)/silent.log
	grep -q '^lint: FAIL  wrangel_rte: .* passed without the report that lint reads' $(LINT_BAD)/silent.log
	echo "lint-fails: the register in two blocks, the synchronous reset, the missing file and the missing and silent linters failed as expected"

# Checks of every landing
ci:
	bash scripts/ci_steps

clean:
	rm -rf build/synth build/plan.tcl build/logs $(addprefix build/,$(LEVELS))

# Own checks
CHECKS := build/checks
.PHONY: check-scan-shift check-scan-shift-fails check-reset-xcheck check-reset-xcheck-fails check-slices check-slices-fails \
    check-clock-tree check-clock-tree-fails check-layers check-layers-fails

# Shift through every chain of the stitched netlists, or of a later stage's
SCAN_STAGE := 8_scan_stitch

check-scan-shift: build/rte_tile/$(SCAN_STAGE).odb build/wrangel_rte/$(SCAN_STAGE).odb
	failed=0; \
	for level in $(LEVELS); do \
	    scripts/scan_shift $$level $(CHECKS)/scan_shift/$$level -netlist build/$$level/$(SCAN_STAGE).v \
	        -tile-netlist build/rte_tile/$(SCAN_STAGE).v -- \
	        $(call FOURSTATE_SIM,$(CHECKS)/scan_shift/$$level/files.f,scan_shift_tb) || failed=1; \
	done; \
	exit $$failed

# Show that the shift fails on a tile with one chain cut, and on a netlist that is missing
check-scan-shift-fails: build/rte_tile/8_scan_stitch.odb
	mkdir -p $(CHECKS)/scan_shift_bad
	tclsh tests/cases/scan_shift_bad/break_chain.tcl build/rte_tile/8_scan_stitch.v $(CHECKS)/scan_shift_bad/rte_tile.v
	! scripts/scan_shift rte_tile $(CHECKS)/scan_shift_bad -netlist $(CHECKS)/scan_shift_bad/rte_tile.v -- \
	    $(call FOURSTATE_SIM,$(CHECKS)/scan_shift_bad/files.f,scan_shift_tb)
	test "$$(grep -c '^FAIL  chain' $(CHECKS)/scan_shift_bad/sim.log)" -eq 1
	! scripts/scan_shift rte_tile $(CHECKS)/scan_shift_bad -netlist $(CHECKS)/scan_shift_bad/missing.v -- \
	    $(call FOURSTATE_SIM,$(CHECKS)/scan_shift_bad/files.f,scan_shift_tb)
	echo "check-scan-shift-fails: the cut chain and the missing netlist failed as expected"

# Look for unknown control outputs after both resets, in the macro's RTL
check-reset-xcheck: $(RTL_FILES)
	scripts/reset_xcheck $(CHECKS)/reset_xcheck -- $(call FOURSTATE_SIM,$(CHECKS)/reset_xcheck/files.f,reset_xcheck_tb)

# Show that the reset check fails on the DAC unit without the reset of one output register, and on a missing file
check-reset-xcheck-fails: $(RTL_FILES)
	mkdir -p $(CHECKS)/reset_xcheck_bad
	patch -s -o - rtl/rte_dac_out.sv tests/cases/reset_xcheck_bad/rte_dac_out.patch > $(CHECKS)/reset_xcheck_bad/rte_dac_out.sv
	! scripts/reset_xcheck $(CHECKS)/reset_xcheck_bad -replace rtl/rte_dac_out.sv=$(CHECKS)/reset_xcheck_bad/rte_dac_out.sv -- \
	    $(call FOURSTATE_SIM,$(CHECKS)/reset_xcheck_bad/files.f,reset_xcheck_tb)
	grep -q '^FAIL  apb_prdata' $(CHECKS)/reset_xcheck_bad/sim.log
	! scripts/reset_xcheck $(CHECKS)/reset_xcheck_bad -replace rtl/rte_dac_out.sv=$(CHECKS)/reset_xcheck_bad/missing.sv -- \
	    $(call FOURSTATE_SIM,$(CHECKS)/reset_xcheck_bad/files.f,reset_xcheck_tb)
	echo "check-reset-xcheck-fails: the missing reset and the missing file failed as expected"

.PHONY: check-reset-crossings check-reset-crossings-fails

# Look for registers that read the other clock domain's reset as data, in the synthesized netlists of both levels
check-reset-crossings: build/wrangel_rte/1_synth.v scripts/check_reset_crossings.tcl
	mkdir -p $(CHECKS)/logs
	$(PNR_RUN) -log $(CHECKS)/logs/check_reset_crossings.log scripts/check_reset_crossings.tcl

# Show that the crossing check fails on the macro whose APB slave and register file read the other domain's reset
# straight from its reset synchronizer, and on a missing netlist
RESET_CROSSINGS_BAD := $(CHECKS)/reset_crossings_bad
UNSYNCHRONIZED_READERS := u_apb_slave.waiting u_apb_slave.request u_apb_slave.apb_pready u_apb_slave.answer_error \
    u_regs.u_access_gate.u_cell

check-reset-crossings-fails: $(RTL_FILES) scripts/check_reset_crossings.tcl tests/cases/reset_crossings_bad/wrangel_rte.patch
	rm -rf $(RESET_CROSSINGS_BAD)
	mkdir -p $(RESET_CROSSINGS_BAD)/logs
	patch -s -o - rtl/wrangel_rte.sv tests/cases/reset_crossings_bad/wrangel_rte.patch > $(RESET_CROSSINGS_BAD)/wrangel_rte.sv
	python3 scripts/design_files design.json --lines | sed 's|^rtl/wrangel_rte.sv$$|$(RESET_CROSSINGS_BAD)/wrangel_rte.sv|' \
	    > $(RESET_CROSSINGS_BAD)/files.txt
	$(SYNTH_RUN) wrangel_rte $(RESET_CROSSINGS_BAD)/files.txt constraints/wrangel_rte_flow.sdc $(RESET_CROSSINGS_BAD)/synth \
	    $(THREADS) > $(RESET_CROSSINGS_BAD)/logs/synth.log 2>&1
	tclsh flow/split_netlist.tcl $(RESET_CROSSINGS_BAD)/synth/wrangel_rte.v rte_tile $(RESET_CROSSINGS_BAD)/rte_tile.v \
	    $(RESET_CROSSINGS_BAD)/wrangel_rte.v
	! TOP_NETLIST=$(RESET_CROSSINGS_BAD)/wrangel_rte.v TILE_NETLIST=$(RESET_CROSSINGS_BAD)/rte_tile.v $(PNR_RUN) \
	    -log $(RESET_CROSSINGS_BAD)/logs/unsynchronized.log scripts/check_reset_crossings.tcl
	for register in $(UNSYNCHRONIZED_READERS) 'u_regs.state\[[0-9]*\]'; do \
	    grep -q "^FAIL  $$register (" $(RESET_CROSSINGS_BAD)/logs/unsynchronized.log || { echo "missed $$register"; exit 1; }; \
	done
	! TOP_NETLIST=$(RESET_CROSSINGS_BAD)/missing.v $(PNR_RUN) -log $(RESET_CROSSINGS_BAD)/logs/missing.log \
	    scripts/check_reset_crossings.tcl
	grep -q "cannot read '$(RESET_CROSSINGS_BAD)/missing.v'" $(RESET_CROSSINGS_BAD)/logs/missing.log
	echo "check-reset-crossings-fails: the unsynchronized reset state and the missing netlist failed as expected"

# Show that the testbench's read data check fails on a staging decode that reads past the six staging words
# The read gives x only in a four-state simulation, so the bench runs there. The prelude gives the bench's files
# their time unit.
BENCH_GUARD_BAD := $(CHECKS)/bench_guard_bad
BENCH_FILES = $(shell python3 -c "import json; print(*json.load(open('design.json'))['bench']['files'])")
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MEMORIES := tb/tb_sram_2p_256x32.sv tb/tb_sram_1p_256x64.sv
BENCH_MODELS := $(BENCH_MEMORIES) $(addprefix $(KIT_REF)/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)

.PHONY: check-bench-guard-fails
check-bench-guard-fails: $(RTL_FILES)
	mkdir -p $(BENCH_GUARD_BAD)
	patch -s -o - rtl/rte_regs.sv tests/cases/bench_guard_bad/rte_regs.patch > $(BENCH_GUARD_BAD)/rte_regs.sv
	printf '%s\n' tests/cases/bench_guard_bad/timescale.sv $(BENCH_FILES) \
	    $(patsubst rtl/rte_regs.sv,$(BENCH_GUARD_BAD)/rte_regs.sv,$(RTL_FILES)) $(BENCH_MODELS) > $(BENCH_GUARD_BAD)/files.f
	! $(call FOURSTATE_SIM,$(BENCH_GUARD_BAD)/files.f,tb_wrangel_rte) +test=registers | tee $(BENCH_GUARD_BAD)/sim.log
	grep -q 'apb_prdata .* unknown at the end of a transfer to 0x011c' $(BENCH_GUARD_BAD)/sim.log
	echo "check-bench-guard-fails: the staging decode that reaches words 6 and 7 failed as expected"

# The locked bench's function runs with the kit's memory models in place of the bench's own
# The memory test runs read the counts that only the bench's models keep, so the design file of this run is
# design.json with those runs left out. The last step checks that the bench was built with the kit's models.
KIT_MODELS_RUN := build/kit_models

.PHONY: bench-kit-models
bench-kit-models: $(RTL_FILES)
	mkdir -p $(KIT_MODELS_RUN)
	python3 -c "import json, sys; design = json.load(open('design.json')); runs = design['bench']['plusargs']; \
	    design['bench']['plusargs'] = [run for run in runs if not run.startswith('+test=mbist')]; \
	    json.dump(design, sys.stdout, indent=2)" > $(KIT_MODELS_RUN)/design.json
	signoff run signoff/wrangel_rte_kit_models.toml -j $(THREADS) --only design,bench --out $(KIT_MODELS_RUN)/signoff
	for model in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do \
	    grep -q "/verilog/$$model.v" $(KIT_MODELS_RUN)/signoff/bench/models.sv || { echo "no kit model of $$model"; exit 1; }; \
	done
	echo "bench-kit-models: the function's runs passed with the kit's memory models"

# Compare the kit's memory models with the bench's on the pins that the function and the memory test drive
# The kit's models are copied with their modules renamed, so that both kinds stand in one simulation. The bench runs
# in the four-state simulator and in Verilator, which the sign-off command runs benches in. A prelude gives a time unit
# to the files that have none.
MEMORY_MODELS := build/memory_models
MEMORY_MODELS_BAD := build/memory_models_bad
KIT_MEMORY_MODELS := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    RM_IHPSG13_1P_core_behavioral_bm_bist.v)
MEMORY_MODELS_BENCH := tb/tb_memory_pkg.sv tb/tb_memory_models.sv

# Prepare the comparison's files and its Verilator build
# Arguments: folder, bench's models
define prepare_memory_models
	mkdir -p $(1)
	echo '`timescale 1ns/1ps' > $(1)/timescale.sv
	for model in $(KIT_MEMORY_MODELS); do sed 's/^module RM_IHPSG13_/module kit_RM_IHPSG13_/' $$model; echo; done \
	    > $(1)/kit_models.v
	printf '%s\n' $(1)/timescale.sv tb/tb_memory_pkg.sv $(2) $(1)/kit_models.v tb/tb_memory_models.sv > $(1)/files.f
	verilator --binary --timing --assert -Wno-fatal -DFUNCTIONAL -j $(THREADS) --top-module tb_memory_models \
	    -Mdir $(1)/verilator -f $(1)/files.f > $(1)/verilator_build.log 2>&1 \
	    || { tail -n 30 $(1)/verilator_build.log; exit 1; }

endef

.PHONY: memory-models memory-models-fails
memory-models: $(MEMORY_MODELS_BENCH) $(BENCH_MEMORIES)
	$(call prepare_memory_models,$(MEMORY_MODELS),$(BENCH_MEMORIES))
	$(call FOURSTATE_SIM,$(MEMORY_MODELS)/files.f,tb_memory_models) | tee $(MEMORY_MODELS)/four_state.log
	grep -q '^BENCH PASS' $(MEMORY_MODELS)/four_state.log
	$(MEMORY_MODELS)/verilator/Vtb_memory_models | tee $(MEMORY_MODELS)/verilator.log
	grep -q '^BENCH PASS' $(MEMORY_MODELS)/verilator.log
	echo "memory-models: the kit's and the bench's models gave the same outputs in both simulators"

# Show that the comparison fails on a bank model whose port B reads without its memory enable
# The wrapper drives B_REN without the test's block, so the function's reads reach port B with B_MEN low in the
# clocks around each test.
memory-models-fails: $(MEMORY_MODELS_BENCH) $(BENCH_MEMORIES) tests/cases/memory_models_bad/tb_sram_2p_256x32.patch
	mkdir -p $(MEMORY_MODELS_BAD)
	patch -s -o - tb/tb_sram_2p_256x32.sv tests/cases/memory_models_bad/tb_sram_2p_256x32.patch \
	    > $(MEMORY_MODELS_BAD)/tb_sram_2p_256x32.sv
	$(call prepare_memory_models,$(MEMORY_MODELS_BAD),$(MEMORY_MODELS_BAD)/tb_sram_2p_256x32.sv tb/tb_sram_1p_256x64.sv)
	! $(call FOURSTATE_SIM,$(MEMORY_MODELS_BAD)/files.f,tb_memory_models) | tee $(MEMORY_MODELS_BAD)/four_state.log
	grep -q '^tb: MISMATCH bank B_DOUT' $(MEMORY_MODELS_BAD)/four_state.log
	! $(MEMORY_MODELS_BAD)/verilator/Vtb_memory_models | tee $(MEMORY_MODELS_BAD)/verilator.log
	grep -q '^tb: MISMATCH bank B_DOUT' $(MEMORY_MODELS_BAD)/verilator.log
	echo "memory-models-fails: the bank model that reads without B_MEN failed as expected in both simulators"

# Resets of one domain in mid-traffic, with the reset crossings' figures
# The bench reads the register file and the APB slave inside the design to judge each access, so it runs on the RTL
# in the four-state simulator alone. Its own file gives the time unit and comes first. A run that stops without the
# verdict, or runs past the time limit, fails.
RESET_CROSSINGS := $(CHECKS)/reset_crossings
RESET_CROSSINGS_BENCH := tb/tb_reset_crossings.sv tb/tb_memory_pkg.sv
RESET_CROSSINGS_LIMIT := 900
RESET_CROSSINGS_SIM = timeout $(RESET_CROSSINGS_LIMIT) $(call FOURSTATE_SIM,$(1)/files.f,tb_reset_crossings)

.PHONY: reset-crossings-bench
reset-crossings-bench: $(RTL_FILES) $(RESET_CROSSINGS_BENCH)
	mkdir -p $(RESET_CROSSINGS)
	printf '%s\n' $(RESET_CROSSINGS_BENCH) $(RTL_FILES) $(BENCH_MODELS) > $(RESET_CROSSINGS)/files.f
	$(call RESET_CROSSINGS_SIM,$(RESET_CROSSINGS)) | tee $(RESET_CROSSINGS)/sim.log
	grep -q '^reset_crossings: PASS' $(RESET_CROSSINGS)/sim.log

# Show that the bench fails on an APB slave without its abort term, and on a missing file
RESET_BENCH_BAD := $(CHECKS)/reset_bench_bad
RESET_CROSSINGS_PATCH := tests/cases/reset_crossings_bench_bad/rte_apb_slave.patch

.PHONY: reset-crossings-bench-fails
reset-crossings-bench-fails: $(RTL_FILES) $(RESET_CROSSINGS_BENCH) $(RESET_CROSSINGS_PATCH)
	mkdir -p $(RESET_BENCH_BAD)/missing
	patch -s -o - rtl/rte_apb_slave.sv $(RESET_CROSSINGS_PATCH) > $(RESET_BENCH_BAD)/rte_apb_slave.sv
	printf '%s\n' $(RESET_CROSSINGS_BENCH) \
	    $(patsubst rtl/rte_apb_slave.sv,$(RESET_BENCH_BAD)/rte_apb_slave.sv,$(RTL_FILES)) $(BENCH_MODELS) \
	    > $(RESET_BENCH_BAD)/files.f
	! $(call RESET_CROSSINGS_SIM,$(RESET_BENCH_BAD)) | tee $(RESET_BENCH_BAD)/sim.log
	grep -q '^reset_crossings: [0-9]* times: a transfer ends normally, though rst_n fell while it waited' \
	    $(RESET_BENCH_BAD)/sim.log
	grep -q '^reset_crossings: [0-9]* times: the request is still high as the clk side leaves reset' \
	    $(RESET_BENCH_BAD)/sim.log
	grep -q '^reset_crossings: FAIL' $(RESET_BENCH_BAD)/sim.log
	printf '%s\n' $(RESET_CROSSINGS_BENCH) \
	    $(patsubst rtl/rte_apb_slave.sv,$(RESET_BENCH_BAD)/missing/rte_apb_slave.sv,$(RTL_FILES)) $(BENCH_MODELS) \
	    > $(RESET_BENCH_BAD)/missing/files.f
	! $(call RESET_CROSSINGS_SIM,$(RESET_BENCH_BAD)/missing) 2>&1 | tee $(RESET_BENCH_BAD)/missing/sim.log
	! grep -q '^reset_crossings: PASS' $(RESET_BENCH_BAD)/missing/sim.log
	echo "reset-crossings-bench-fails: the slave without its abort term and the missing file failed as expected"

# Run the bench on the macro's top as it was before the mend of the reset crossings (commit 3b1cf58), for its figures
RESET_CROSSINGS_BEFORE := $(CHECKS)/reset_crossings_before

.PHONY: reset-crossings-before
reset-crossings-before: $(RTL_FILES) $(RESET_CROSSINGS_BENCH)
	mkdir -p $(RESET_CROSSINGS_BEFORE)
	git show 3b1cf58:rtl/wrangel_rte.sv > $(RESET_CROSSINGS_BEFORE)/wrangel_rte.sv
	printf '%s\n' $(RESET_CROSSINGS_BENCH) \
	    $(patsubst rtl/wrangel_rte.sv,$(RESET_CROSSINGS_BEFORE)/wrangel_rte.sv,$(RTL_FILES)) $(BENCH_MODELS) \
	    > $(RESET_CROSSINGS_BEFORE)/files.f
	$(call RESET_CROSSINGS_SIM,$(RESET_CROSSINGS_BEFORE)) | tee $(RESET_CROSSINGS_BEFORE)/sim.log
	grep -q '^reset_crossings: PASS' $(RESET_CROSSINGS_BEFORE)/sim.log

# Measure the scripted lane registers against their sites in the tile's last stage
check-slices:
	mkdir -p $(CHECKS)/logs
	$(PNR_RUN) -log $(CHECKS)/logs/check_slices.log scripts/check_slices.tcl

# Show that the slice check fails on a tile with one register moved 10 um, and without its database or record
check-slices-fails:
	mkdir -p $(CHECKS)/slices_bad $(CHECKS)/logs
	TARGET=$(CHECKS)/slices_bad/moved.odb $(PNR_RUN) -log $(CHECKS)/logs/move_register.log tests/cases/slices_bad/move_register.tcl
	! DATABASE=$(CHECKS)/slices_bad/moved.odb $(PNR_RUN) -log $(CHECKS)/logs/check_slices_bad.log scripts/check_slices.tcl
	test "$$(grep -c '^FAIL  .* um from its site' $(CHECKS)/logs/check_slices_bad.log)" -eq 1
	! DATABASE=$(CHECKS)/slices_bad/missing.odb $(PNR_RUN) -log $(CHECKS)/logs/check_slices_missing.log scripts/check_slices.tcl
	! SITES=$(CHECKS)/slices_bad/missing.txt $(PNR_RUN) -log $(CHECKS)/logs/check_slices_missing.log scripts/check_slices.tcl
	echo "check-slices-fails: the moved register and the missing inputs failed as expected"

# Report skew, insertion delay and clock slew of each level's last stage, at every corner and in every mode
CLOCK_CORNERS := slow typ fast
CLOCK_MODES := func shift capture

check-clock-tree:
	mkdir -p $(CHECKS)/clock_tree/logs
	failed=0; \
	for level in $(LEVELS); do \
	    for corner in $(CLOCK_CORNERS); do \
	        for mode in $(CLOCK_MODES); do \
	            LEVEL=$$level CORNER=$$corner MODE=$$mode $(PNR_RUN) \
	                -log $(CHECKS)/clock_tree/logs/$${level}_$${corner}_$$mode.log scripts/check_clock_tree.tcl || failed=1; \
	        done; \
	    done; \
	done; \
	exit $$failed

# Show that the clock tree check fails on a clock slew limit the tree misses, and on a layout without a tree
check-clock-tree-fails:
	mkdir -p $(CHECKS)/clock_tree_bad/logs
	! LEVEL=rte_tile CORNER=slow MODE=func SDC=tests/cases/clock_tree_bad/tight_clock_slew.sdc REPORT_DIR=$(CHECKS)/clock_tree_bad \
	    $(PNR_RUN) -log $(CHECKS)/clock_tree_bad/logs/slew.log scripts/check_clock_tree.tcl
	grep -q '^FAIL  clk: slew' $(CHECKS)/clock_tree_bad/logs/slew.log
	! LEVEL=rte_tile CORNER=slow MODE=func DATABASE=build/rte_tile/9_detail_place.odb REPORT_DIR=$(CHECKS)/clock_tree_bad \
	    $(PNR_RUN) -log $(CHECKS)/clock_tree_bad/logs/no_tree.log scripts/check_clock_tree.tcl
	grep -q 'has no clock tree' $(CHECKS)/clock_tree_bad/logs/no_tree.log
	! LEVEL=rte_tile CORNER=slow MODE=func DATABASE=$(CHECKS)/clock_tree_bad/missing.odb REPORT_DIR=$(CHECKS)/clock_tree_bad \
	    $(PNR_RUN) -log $(CHECKS)/clock_tree_bad/logs/missing.log scripts/check_clock_tree.tcl
	echo "check-clock-tree-fails: the missed slew limit, the layout without a tree and the missing one failed as expected"

# Check the layers of the routed wires, the grid and the placed blocks' views in each level's last stage
# The channels between the tiles and the pin sides are held by the floorplan check.
check-layers:
	mkdir -p $(CHECKS)/logs
	failed=0; \
	for level in $(LEVELS); do \
	    LEVEL=$$level $(PNR_RUN) -log $(CHECKS)/logs/check_layers_$$level.log scripts/check_layers.tcl || failed=1; \
	done; \
	exit $$failed

# Show that the layer check fails on a tile with a signal wire on Metal5, and without its database
check-layers-fails:
	mkdir -p $(CHECKS)/layers_bad $(CHECKS)/logs
	TARGET=$(CHECKS)/layers_bad/metal5.odb $(PNR_RUN) -log $(CHECKS)/logs/metal5_wire.log tests/cases/layers_bad/metal5_wire.tcl
	! LEVEL=rte_tile DATABASE=$(CHECKS)/layers_bad/metal5.odb $(PNR_RUN) -log $(CHECKS)/logs/check_layers_bad.log \
	    scripts/check_layers.tcl
	grep -q 'layer_probe is routed on Metal5' $(CHECKS)/logs/check_layers_bad.log
	! LEVEL=rte_tile DATABASE=$(CHECKS)/layers_bad/missing.odb $(PNR_RUN) -log $(CHECKS)/logs/check_layers_missing.log \
	    scripts/check_layers.tcl
	echo "check-layers-fails: the Metal5 wire and the missing database failed as expected"

.PHONY: check-flat-timing check-flat-timing-fails check-ir-share check-ir-share-fails

# Time the macro flat with its tiles, from the netlists and parasitics of both sign-off runs
FLAT_CORNERS := slow typ fast
FLAT_MODES := func shift capture

check-flat-timing:
	mkdir -p $(CHECKS)/flat_timing/logs
	rm -f $(CHECKS)/flat_timing/*.row
	failed=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        MODE=$$mode CORNER=$$corner $(PNR_RUN) -log $(CHECKS)/flat_timing/logs/$${mode}_$$corner.log \
	            scripts/check_flat_timing.tcl || failed=1; \
	    done; \
	done; \
	awk 'FNR == 1 && NR > 1 { next } 1' $(CHECKS)/flat_timing/*.row | tee $(CHECKS)/flat_timing/summary.txt; \
	exit $$failed

# Show that flat timing fails with one tile output net 2,000 times heavier, and without the tile's parasitics
check-flat-timing-fails:
	mkdir -p $(CHECKS)/flat_timing_bad/logs
	tclsh tests/cases/flat_timing_bad/heavy_net.tcl build/signoff/rte_tile/parasitics/slow_1p08V_125C.spef out_valid 2000 \
	    $(CHECKS)/flat_timing_bad/rte_tile_slow.spef
	! MODE=func CORNER=slow TILE_SPEF=$(CHECKS)/flat_timing_bad/rte_tile_slow.spef REPORT_DIR=$(CHECKS)/flat_timing_bad \
	    $(PNR_RUN) -log $(CHECKS)/flat_timing_bad/logs/heavy_net.log scripts/check_flat_timing.tcl
	grep -q '^FAIL  setup' $(CHECKS)/flat_timing_bad/logs/heavy_net.log
	grep -q '^Startpoint: u_tile[0-3]/out_valid' $(CHECKS)/flat_timing_bad/func_slow.txt
	! MODE=func CORNER=slow TILE_SPEF=$(CHECKS)/flat_timing_bad/missing.spef REPORT_DIR=$(CHECKS)/flat_timing_bad \
	    $(PNR_RUN) -log $(CHECKS)/flat_timing_bad/logs/missing.log scripts/check_flat_timing.tcl
	grep -q "cannot read '$(CHECKS)/flat_timing_bad/missing.spef'" $(CHECKS)/flat_timing_bad/logs/missing.log
	echo "check-flat-timing-fails: the heavy net and the missing parasitics failed as expected"

.PHONY: clock-tables clock-tables-fails

# Tabulate the clock insertion delays and the DAC ports' slack on the flat macro, from both sign-off runs
# The hand-off constraints count the DAC budgets from the mean arrival at the macro's own registers, as the
# integration notes do. The flow's own count them from a register near the mean of every register, tiles' included.
CLOCK_TABLES := build/reports/clock_tables
CLOCK_TABLE_CORNERS := slow typ fast

clock-tables: build/handoff/wrangel_rte_func.sdc
	mkdir -p $(CLOCK_TABLES)/logs
	rm -f $(CLOCK_TABLES)/figures_*.tsv $(CLOCK_TABLES)/*.rst $(CLOCK_TABLES)/summary.txt
	for corner in $(CLOCK_TABLE_CORNERS); do \
	    CORNER=$$corner SDC=build/handoff/wrangel_rte_func.sdc $(PNR_RUN) -log $(CLOCK_TABLES)/logs/$$corner.log scripts/clock_tables.tcl; \
	done
	tclsh scripts/clock_tables_rst.tcl $(CLOCK_TABLES)
	cat $(CLOCK_TABLES)/clock_insertion.rst $(CLOCK_TABLES)/clock_insertion_typ.rst $(CLOCK_TABLES)/dac_slack.rst

# Show that the tables fail without the macro's netlist, and on figures that lack one group at one corner
CLOCK_TABLES_BAD := $(CLOCK_TABLES)/bad

clock-tables-fails:
	mkdir -p $(CLOCK_TABLES_BAD)/logs
	rm -f $(CLOCK_TABLES_BAD)/figures_*.tsv $(CLOCK_TABLES_BAD)/*.rst
	! CORNER=slow TOP_NETLIST=$(CLOCK_TABLES_BAD)/missing.v REPORT_DIR=$(CLOCK_TABLES_BAD) \
	    $(PNR_RUN) -log $(CLOCK_TABLES_BAD)/logs/missing_netlist.log scripts/clock_tables.tcl
	grep -q "cannot read '$(CLOCK_TABLES_BAD)/missing.v'" $(CLOCK_TABLES_BAD)/logs/missing_netlist.log
	test ! -e $(CLOCK_TABLES_BAD)/figures_slow.tsv
	cp tests/cases/clock_tables_bad/figures_*.tsv $(CLOCK_TABLES_BAD)
	! tclsh scripts/clock_tables_rst.tcl $(CLOCK_TABLES_BAD) | tee $(CLOCK_TABLES_BAD)/logs/missing_group.log
	grep -q '^FAIL  no insertion delay of group memories at fast' $(CLOCK_TABLES_BAD)/logs/missing_group.log
	test ! -e $(CLOCK_TABLES_BAD)/clock_insertion.rst
	echo "clock-tables-fails: the missing netlist and the missing group failed as expected"

# Hold the static drop of the tile and the macro to their shares of the supply, from both sign-off reports
TILE_REPORT := build/signoff/rte_tile/report.json
MACRO_REPORT := build/signoff/wrangel_rte/report.json

check-ir-share:
	scripts/check_ir_share --tile $(TILE_REPORT) --macro $(MACRO_REPORT) --out $(CHECKS)/ir_share

# Show that the share check fails on a tile report over its share, on a sum over the limit, and on a figure that is
# unreadable or missing
IR_BAD := tests/cases/ir_share_bad

check-ir-share-fails:
	mkdir -p $(CHECKS)/ir_share_bad
	! scripts/check_ir_share --tile $(IR_BAD)/rte_tile.json --macro $(IR_BAD)/wrangel_rte.json \
	    --out $(CHECKS)/ir_share_bad | tee $(CHECKS)/ir_share_bad/tile_over.log
	grep -q '^FAIL  VSS: the tile drops 2.400%' $(CHECKS)/ir_share_bad/tile_over.log
	$(IR_BAD)/set_drop.py $(IR_BAD)/rte_tile.json VSS 1.9 $(CHECKS)/ir_share_bad/tile_high.json
	$(IR_BAD)/set_drop.py $(IR_BAD)/wrangel_rte.json VSS 1.3 $(CHECKS)/ir_share_bad/macro_over.json
	! scripts/check_ir_share --tile $(CHECKS)/ir_share_bad/tile_high.json --macro $(CHECKS)/ir_share_bad/macro_over.json \
	    --out $(CHECKS)/ir_share_bad | tee $(CHECKS)/ir_share_bad/sum_over.log
	grep -q '^FAIL  VSS: tile and macro drop 3.200% together' $(CHECKS)/ir_share_bad/sum_over.log
	$(IR_BAD)/set_drop.py $(IR_BAD)/rte_tile.json VDD none $(CHECKS)/ir_share_bad/tile_unreadable.json
	! scripts/check_ir_share --tile $(CHECKS)/ir_share_bad/tile_unreadable.json --macro $(IR_BAD)/wrangel_rte.json \
	    --out $(CHECKS)/ir_share_bad
	! scripts/check_ir_share --tile $(CHECKS)/ir_share_bad/missing.json --macro $(IR_BAD)/wrangel_rte.json \
	    --out $(CHECKS)/ir_share_bad
	echo "check-ir-share-fails: the drops over their shares and the unreadable and missing figures failed as expected"

.PHONY: check-views check-views-fails

# Compare the timing views of each level and corner with the level's own netlist on sign-off's parasitics
VIEW_CORNERS := slow typ fast

check-views:
	mkdir -p $(CHECKS)/views/logs
	rm -f $(CHECKS)/views/*.row
	failed=0; \
	for level in $(LEVELS); do \
	    for corner in $(VIEW_CORNERS); do \
	        LEVEL=$$level CORNER=$$corner SIDE=view $(PNR_RUN) -log $(CHECKS)/views/logs/$${level}_$${corner}_view.log \
	            scripts/check_views.tcl && \
	        LEVEL=$$level CORNER=$$corner SIDE=netlist $(PNR_RUN) -log $(CHECKS)/views/logs/$${level}_$$corner.log \
	            scripts/check_views.tcl || failed=1; \
	    done; \
	done; \
	awk 'FNR == 1 && NR > 1 { next } 1' $(CHECKS)/views/*.row | tee $(CHECKS)/views/summary.txt; \
	exit $$failed

# Show that the view check fails on a tile view with one clock-to-output arc 50 ps late, and on a missing view
# Both are timed on the tile's own extraction, from which its views were written, so that only the shifted arc differs.
check-views-fails:
	mkdir -p $(CHECKS)/views_bad/logs
	tclsh tests/cases/views_bad/shift_arc.tcl build/rte_tile/rte_tile_slow.lib 'out_i[0]' 0.05 \
	    $(CHECKS)/views_bad/rte_tile_slow.lib
	LEVEL=rte_tile CORNER=slow SIDE=view VIEW=$(CHECKS)/views_bad/rte_tile_slow.lib REPORT_DIR=$(CHECKS)/views_bad \
	    $(PNR_RUN) -log $(CHECKS)/views_bad/logs/shifted_view.log scripts/check_views.tcl
	! LEVEL=rte_tile CORNER=slow SIDE=netlist VIEW=$(CHECKS)/views_bad/rte_tile_slow.lib SPEF=build/rte_tile/rte_tile_slow.spef \
	    REPORT_DIR=$(CHECKS)/views_bad $(PNR_RUN) -log $(CHECKS)/views_bad/logs/shifted.log scripts/check_views.tcl
	test "$$(grep -c '^FAIL  ' $(CHECKS)/views_bad/logs/shifted.log)" -eq 1
	grep -q '^FAIL  output late of out_i\[0\] (rise)' $(CHECKS)/views_bad/logs/shifted.log
	! LEVEL=rte_tile CORNER=slow SIDE=view VIEW=$(CHECKS)/views_bad/missing.lib REPORT_DIR=$(CHECKS)/views_bad \
	    $(PNR_RUN) -log $(CHECKS)/views_bad/logs/missing.log scripts/check_views.tcl
	grep -q "cannot read '$(CHECKS)/views_bad/missing.lib'" $(CHECKS)/views_bad/logs/missing.log
	echo "check-views-fails: the shifted arc and the missing view failed as expected"

.PHONY: fill-timing fill-timing-fails

# Time each level in every mode on its extraction with the metal fill of its GDS and without, the fill taken as
# grounded metal, setup and hold at the slow and the fast corner
# Each level is extracted once without fill and once with it, and every mode and corner is timed on those two files.
FILL_TIMING ?= $(CHECKS)/fill_timing
FILL_CORNERS := slow fast
FILL_MODES := func shift capture
FILL_RUN = openroad -no_init -no_splash -exit -threads $(THREADS)

fill-timing: build/rte_tile/final.gds build/wrangel_rte/final.gds $(TILE_VIEWS)
	mkdir -p $(FILL_TIMING)/logs
	rm -f $(FILL_TIMING)/*/*.row $(FILL_TIMING)/*/*.spef $(FILL_TIMING)/*/extraction_*.txt
	failed=0; \
	for level in $(LEVELS); do \
	    for extraction in without_fill with_fill; do \
	        LEVEL=$$level EXTRACT=$$extraction REPORT_DIR=$(FILL_TIMING) $(FILL_RUN) \
	            -log $(FILL_TIMING)/logs/$${level}_$$extraction.log flow/fill_timing.tcl || failed=1; \
	    done; \
	    for mode in $(FILL_MODES); do \
	        for corner in $(FILL_CORNERS); do \
	            LEVEL=$$level MODE=$$mode CORNER=$$corner REPORT_DIR=$(FILL_TIMING) $(FILL_RUN) \
	                -log $(FILL_TIMING)/logs/$${level}_$${mode}_$$corner.log flow/fill_timing.tcl || failed=1; \
	        done; \
	    done; \
	done; \
	awk 'FNR == 1 && NR > 1 { next } 1' $(FILL_TIMING)/*/*.row | tee $(FILL_TIMING)/summary.txt; \
	exit $$failed

# Show that the fill's extraction fails on a missing GDS and on the tile's GDS from before the fill, and that the
# timing fails without the extractions
fill-timing-fails: build/rte_tile/14_eco.gds
	mkdir -p $(FILL_TIMING)_bad/logs
	rm -f $(FILL_TIMING)_bad/*/*.spef $(FILL_TIMING)_bad/*/extraction_*.txt
	! LEVEL=rte_tile EXTRACT=with_fill GDS=$(FILL_TIMING)_bad/missing.gds REPORT_DIR=$(FILL_TIMING)_bad $(FILL_RUN) \
	    -log $(FILL_TIMING)_bad/logs/missing.log flow/fill_timing.tcl
	grep -q "cannot read '$(FILL_TIMING)_bad/missing.gds'" $(FILL_TIMING)_bad/logs/missing.log
	! LEVEL=rte_tile EXTRACT=with_fill GDS=build/rte_tile/14_eco.gds REPORT_DIR=$(FILL_TIMING)_bad $(FILL_RUN) \
	    -log $(FILL_TIMING)_bad/logs/unfilled.log flow/fill_timing.tcl
	grep -q 'fill_def: build/rte_tile/14_eco.gds holds no metal fill' $(FILL_TIMING)_bad/logs/unfilled.log
	! LEVEL=rte_tile MODE=func CORNER=slow REPORT_DIR=$(FILL_TIMING)_bad $(FILL_RUN) \
	    -log $(FILL_TIMING)_bad/logs/unextracted.log flow/fill_timing.tcl
	grep -q "cannot read '$(FILL_TIMING)_bad/rte_tile/without_fill.spef'" $(FILL_TIMING)_bad/logs/unextracted.log
	grep -q 'the measurement stopped' $(FILL_TIMING)_bad/rte_tile/func_slow.row
	echo "fill-timing-fails: the missing GDS, the GDS without fill and the missing extraction failed as expected"

.PHONY: check-fill-derate check-fill-derate-fails

# Read back the ECO's late data derate on the macro's routed layout, as its ECO applies it
check-fill-derate: build/wrangel_rte/13_finish.odb flow/fill_derate.tcl scripts/check_fill_derate.tcl
	mkdir -p $(CHECKS)/fill_derate
	$(PNR_RUN) -log $(CHECKS)/fill_derate/check.log scripts/check_fill_derate.tcl

# Show that the read-back fails on the fill's share set in place of the constraints' derate, and on a missing script
check-fill-derate-fails: build/wrangel_rte/13_finish.odb scripts/check_fill_derate.tcl \
    tests/cases/fill_derate_bad/fill_derate.patch
	mkdir -p $(CHECKS)/fill_derate_bad
	patch -s -o - flow/fill_derate.tcl tests/cases/fill_derate_bad/fill_derate.patch > $(CHECKS)/fill_derate_bad/fill_derate.tcl
	! FILL_DERATE_SCRIPT=$(CHECKS)/fill_derate_bad/fill_derate.tcl $(PNR_RUN) \
	    -log $(CHECKS)/fill_derate_bad/replaced.log scripts/check_fill_derate.tcl
	grep -q 'check_fill_derate: FAIL, fill derate: the data paths keep a share of 1.0095 for the fill, not 1.0600' \
	    $(CHECKS)/fill_derate_bad/replaced.log
	! FILL_DERATE_SCRIPT=$(CHECKS)/fill_derate_bad/missing.tcl $(PNR_RUN) \
	    -log $(CHECKS)/fill_derate_bad/missing.log scripts/check_fill_derate.tcl
	grep -q "check_fill_derate: FAIL, cannot read '$(CHECKS)/fill_derate_bad/missing.tcl'" \
	    $(CHECKS)/fill_derate_bad/missing.log
	echo "check-fill-derate-fails: the fill's share set alone and the missing script failed as expected"

.PHONY: check-antenna-strict check-antenna-strict-fails

# Run the kit's antenna deck, read strictly, on the macro's GDS (about 40 minutes)
check-antenna-strict: build/wrangel_rte/final.gds
	scripts/antenna_strict build/wrangel_rte/final.gds wrangel_rte $(CHECKS)/antenna_strict

# Show that the strict antenna check fails on an inverter whose input takes a 600 um wire, and on a missing GDS
check-antenna-strict-fails:
	mkdir -p $(CHECKS)/antenna_strict_bad
	klayout -zz -rd cells=$(CELL_GDS) -rd out=$(CHECKS)/antenna_strict_bad/long_wire.gds -r tests/cases/antenna_bad/long_wire.py
	! scripts/antenna_strict $(CHECKS)/antenna_strict_bad/long_wire.gds antenna_bad $(CHECKS)/antenna_strict_bad/run \
	    | tee $(CHECKS)/antenna_strict_bad/run.log
	grep -q '^antenna_strict: Ant.b_Metal1: [1-9]' $(CHECKS)/antenna_strict_bad/run.log
	! scripts/antenna_strict $(CHECKS)/antenna_strict_bad/missing.gds antenna_bad $(CHECKS)/antenna_strict_bad/missing
	echo "check-antenna-strict-fails: the long input wire and the missing GDS failed as expected"

# Hand-off views
MACRO_VIEWS := build/wrangel_rte/wrangel_rte.lef build/wrangel_rte/wrangel_rte_slow.lib \
    build/wrangel_rte/wrangel_rte_fast.lib build/wrangel_rte/wrangel_rte_typ.lib
HANDOFF := build/handoff

# Constraints for chip integration, one file for each level and mode that sources nothing, resolved on the finished
# level with its parasitics
# The project's own files source each other and the sign-off command's helper, so they stay out of the hand-off.
HANDOFF_MODES := func shift capture

define handoff_sdc_rule
$(STAMPS)/$(1)/handoff_sdc: build/$(1)/14_eco.odb build/$(1)/$(1)_extracted.spef $(2) FORCE
	@$$(STAMP) $$@ build/$(1)/14_eco.odb build/$(1)/$(1)_extracted.spef $(2) scripts/handoff_sdc.tcl scripts/check_common.tcl \
	    scripts/accepted_messages.tcl tools/accepted_sdc_messages.txt \
	    flow/common.tcl flow/settings/common.tcl flow/settings/$(1).tcl $(wildcard constraints/$(1)_*.sdc)

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)_$(mode).sdc) &: $(STAMPS)/$(1)/handoff_sdc
	mkdir -p $(HANDOFF) build/$(1)/logs
	for mode in $(HANDOFF_MODES); do \
	    LEVEL=$(1) MODE=$$$$mode HANDOFF_DIR=$(HANDOFF) $$(PNR_RUN) -log build/$(1)/logs/handoff_sdc_$$$$mode.log \
	        scripts/handoff_sdc.tcl; \
	done
endef
$(eval $(call handoff_sdc_rule,rte_tile))
$(eval $(call handoff_sdc_rule,wrangel_rte,$(TILE_VIEWS)))
HANDOFF_SDC := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)_$(mode).sdc))

handoff-sdc: $(HANDOFF_SDC)

# Read each hand-off constraint file alone on its level's netlist and parasitics, and compare its slacks with those
# of the project's constraints read in the same way
check-handoff-sdc: $(HANDOFF_SDC)
	mkdir -p $(CHECKS)/handoff_sdc/logs
	rm -f $(CHECKS)/handoff_sdc/*.row $(CHECKS)/handoff_sdc/*.reference
	failed=0; \
	for level in $(LEVELS); do \
	    for mode in $(HANDOFF_MODES); do \
	        LEVEL=$$level MODE=$$mode REFERENCE=1 REPORT_DIR=$(CHECKS)/handoff_sdc $(PNR_RUN) \
	            -log $(CHECKS)/handoff_sdc/logs/$${level}_$${mode}_project.log scripts/check_handoff_sdc.tcl || failed=1; \
	        LEVEL=$$level MODE=$$mode HANDOFF_DIR=$(HANDOFF) REPORT_DIR=$(CHECKS)/handoff_sdc $(PNR_RUN) \
	            -log $(CHECKS)/handoff_sdc/logs/$${level}_$$mode.log scripts/check_handoff_sdc.tcl || failed=1; \
	    done; \
	done; \
	awk 'FNR == 1 && NR > 1 { next } 1' $(CHECKS)/handoff_sdc/*.row | tee $(CHECKS)/handoff_sdc/summary.txt; \
	exit $$failed

# Show that the read-back fails on a tile file with one port name misspelled, on one with a longer clock period, and
# on a missing one
HANDOFF_SDC_BAD := $(CHECKS)/handoff_sdc_bad

check-handoff-sdc-fails: $(HANDOFF)/rte_tile_func.sdc
	mkdir -p $(HANDOFF_SDC_BAD)/logs
	tclsh tests/cases/handoff_sdc_bad/break_sdc.tcl $< port win_valid $(HANDOFF_SDC_BAD)/misspelled_port.sdc
	tclsh tests/cases/handoff_sdc_bad/break_sdc.tcl $< period clk $(HANDOFF_SDC_BAD)/longer_period.sdc
	LEVEL=rte_tile MODE=func REFERENCE=1 REPORT_DIR=$(HANDOFF_SDC_BAD) $(PNR_RUN) \
	    -log $(HANDOFF_SDC_BAD)/logs/project.log scripts/check_handoff_sdc.tcl
	! LEVEL=rte_tile MODE=func SDC=$(HANDOFF_SDC_BAD)/misspelled_port.sdc REPORT_DIR=$(HANDOFF_SDC_BAD) $(PNR_RUN) \
	    -log $(HANDOFF_SDC_BAD)/logs/misspelled_port.log scripts/check_handoff_sdc.tcl
	grep -q '^FAIL  read: .*win_valdi' $(HANDOFF_SDC_BAD)/logs/misspelled_port.log
	! LEVEL=rte_tile MODE=func SDC=$(HANDOFF_SDC_BAD)/longer_period.sdc REPORT_DIR=$(HANDOFF_SDC_BAD) $(PNR_RUN) \
	    -log $(HANDOFF_SDC_BAD)/logs/longer_period.log scripts/check_handoff_sdc.tcl
	grep -q '^FAIL  setup: worst slack' $(HANDOFF_SDC_BAD)/logs/longer_period.log
	! LEVEL=rte_tile MODE=func SDC=$(HANDOFF_SDC_BAD)/missing.sdc REPORT_DIR=$(HANDOFF_SDC_BAD) $(PNR_RUN) \
	    -log $(HANDOFF_SDC_BAD)/logs/missing.log scripts/check_handoff_sdc.tcl
	grep -q "cannot read '$(HANDOFF_SDC_BAD)/missing.sdc'" $(HANDOFF_SDC_BAD)/logs/missing.log
	echo "check-handoff-sdc-fails: the misspelled port, the longer period and the missing file failed as expected"

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-fails

# Collect GDS, LEF, Liberty, netlist, parasitics and constraints of both levels, with the scripted placements and
# the run records, and read the constraints back
handoff: build/wrangel_rte/final.gds build/rte_tile/final.gds $(MACRO_VIEWS) $(TILE_VIEWS) $(HANDOFF_SDC)
	mkdir -p $(HANDOFF)/scripts $(HANDOFF)/runs
	for level in $(LEVELS); do \
	    cp build/$$level/final.gds $(HANDOFF)/$$level.gds; \
	    cp build/$$level/$$level.lef build/$$level/$${level}_slow.lib build/$$level/$${level}_fast.lib \
	        build/$$level/$${level}_typ.lib $(HANDOFF)/; \
	    cp build/$$level/$${level}_extracted.spef $(HANDOFF)/$$level.spef; \
	    cp build/$$level/$${level}_extracted_slow.spef $(HANDOFF)/$${level}_slow.spef; \
	    cp build/$$level/$${level}_extracted_fast.spef $(HANDOFF)/$${level}_fast.spef; \
	    cp build/$$level/14_eco.v $(HANDOFF)/$$level.v; \
	done
	cp flow/bit_slices.tcl flow/memory_registers.tcl $(HANDOFF)/scripts/
	cp runs/*.rst runs/*.txt runs/*.csv $(HANDOFF)/runs/
	$(MAKE) --no-print-directory check-handoff-sdc
	ls -l $(HANDOFF)

# Sign-off of every level from the layouts, then the project's own checks
OWN_CHECKS := check-floorplan check-scan-shift check-reset-xcheck check-reset-crossings check-slices check-clock-tree \
    check-layers check-flat-timing check-ir-share check-views check-antenna-strict check-fill-derate fill-timing
signoff: handoff
	signoff run signoff/rte_tile.toml
	signoff run signoff/wrangel_rte.toml
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)

.PHONY: handoff signoff

# The kit's DRC with its extra rules on the macro, which its sign-off leaves out, as a release does above 10,000 cells
# They hold the fill's own width and spacing rules. The run takes over two hours and follows make signoff.
.PHONY: drc-extra
drc-extra: build/wrangel_rte/final.gds
	signoff run signoff/wrangel_rte_drc.toml --only drc --out build/signoff_drc_extra/wrangel_rte

# The kit's density rules on each filled level, in a sign-off run of its own, and the figures of every layer
# The macro's run reads the tile's sign-off run for its DRC and LVS, so it follows make signoff.
# The figures go to figures.txt and windows.txt, and the map of the metal layer with the lowest window to
# density_map.png. The map's text needs KLayout's GUI fonts, so it runs with -z on an offscreen display.
DENSITY := build/signoff_density

.PHONY: density
density: build/rte_tile/final.gds build/wrangel_rte/final.gds
	failed=0; \
	for level in $(LEVELS); do \
	    signoff run signoff/$${level}_density.toml --only drc --out $(DENSITY)/$$level || failed=1; \
	    klayout -zz -rd gds=build/$$level/final.gds -rd out=$(DENSITY)/$$level -rd threads=$(THREADS) \
	        -r scripts/density_figures.py \
	    && QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd data=$(DENSITY)/$$level/density_map.txt \
	        -rd out=$(DENSITY)/$$level/density_map.png -r scripts/density_map.py || failed=1; \
	done; \
	exit $$failed

# Size and power of each level's free clock tree at the clock tree and global route stages
.PHONY: tree-power
tree-power: build/rte_tile/11_global_route.odb build/wrangel_rte/11_global_route.odb
	mkdir -p build/reports/tree_power
	for level in $(LEVELS); do \
	    for stage in 10_cts 11_global_route; do \
	        LEVEL=$$level STAGE=$$stage $(PNR_RUN) -log build/reports/tree_power/$${level}_$$stage.log \
	            scripts/tree_power.tcl | grep '^tree_power:'; \
	    done; \
	done

# Worst 20 endpoints of each level, mode and corner, on the sign-off runs' parasitics
.PHONY: report-paths
report-paths:
	mkdir -p build/reports/paths/logs
	for level in $(LEVELS); do \
	    for mode in func shift capture; do \
	        for corner in slow fast; do \
	            LEVEL=$$level MODE=$$mode CORNER=$$corner $(PNR_RUN) \
	                -log build/reports/paths/logs/$${level}_$${mode}_$$corner.log scripts/report_paths.tcl; \
	        done; \
	    done; \
	done

# Register activity of the bench's workload run, from a waveform of the whole design
# The RTL's registers are listed from an elaboration with the memories as boxes, and each group's changes are
# counted at its clock's edges after reset and in the bench's throughput window.
ACTIVITY := build/activity
ACTIVITY_BOXES = $(BENCH_MEMORIES)

.PHONY: register-activity
register-activity: $(RTL_FILES) scripts/register_activity_dump.sv scripts/register_activity.py
	mkdir -p $(ACTIVITY)
	printf '%s\n' scripts/register_activity_dump.sv $(BENCH_FILES) $(RTL_FILES) $(BENCH_MODELS) > $(ACTIVITY)/files.f
	$(call WAVEFORM_SIM,$(ACTIVITY)/files.f,register_activity_dump,1) +test=workload +period_ns=7.518 \
	    +vcd=$(ACTIVITY)/workload.vcd | tee $(ACTIVITY)/sim.log
	python3 scripts/register_activity.py --design design.json --boxes $(ACTIVITY_BOXES) --vcd $(ACTIVITY)/workload.vcd \
	    --log $(ACTIVITY)/sim.log --work $(ACTIVITY) --output $(ACTIVITY)/register_activity.tsv \
	    --memories $(ACTIVITY)/memory_enables.tsv

# Sign-off power of each level by class, unit and register group, into build/attribution
# ATTRIBUTION_BUILD names another build folder to read, and REGISTER_ACTIVITY a table of the share of cycles in
# which each register group loads, whose groups then get their expected saving from gating.
ATTRIBUTION_BUILD ?= build
REGISTER_ACTIVITY ?=

.PHONY: power-attribution
power-attribution:
	python3 scripts/power_attribution.py --build $(ATTRIBUTION_BUILD) --out build/attribution \
	    $(if $(REGISTER_ACTIVITY),--activity $(REGISTER_ACTIVITY))

# Power with elements muted, on the bench's mutes run, at each level
# The macro's tiles count with their own run's power on the workload, so the tile's mutes run is given apart.
.PHONY: power-mutes
power-mutes:
	signoff run signoff/rte_tile_mutes.toml --only power --out build/signoff_mutes/rte_tile
	signoff run signoff/wrangel_rte_mutes.toml --only power --out build/signoff_mutes/wrangel_rte

# Power and static drop of the macro during the memory test, on the bench's memory test run
# The tiles count with their own run's power on the workload.
.PHONY: power-mbist
power-mbist:
	signoff run signoff/wrangel_rte_mbist.toml --only power,ir --out build/signoff_mbist/wrangel_rte

# Picture of each level's clock tree over the placement of the clock tree stage, by stage, with the gates named
.PHONY: clock-tree-pictures
clock-tree-pictures: build/rte_tile/10_cts.odb build/wrangel_rte/10_cts.odb
	for level in $(LEVELS); do \
	    LEVEL=$$level STAGE=10_cts IMAGE=build/$$level/reports/clock_tree.png QT_QPA_PLATFORM=offscreen \
	        openroad -no_init -no_splash -exit -threads $(THREADS) -log build/$$level/logs/clock_tree_picture.log \
	        scripts/clock_tree_picture.tcl || exit 1; \
	done
