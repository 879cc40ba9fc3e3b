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

# Synthesis of both levels in one run
build/synth/wrangel_rte.v: $(RTL_FILES) tools/synth.tcl flow/settings/common.tcl $(wildcard constraints/wrangel_rte_*.sdc)
	mkdir -p build/synth
	python3 scripts/design_files design.json --lines > build/synth/files.txt
	$(SYNTH_RUN) wrangel_rte build/synth/files.txt constraints/wrangel_rte_flow.sdc build/synth $(THREADS) 2>&1 | tee build/synth/synth.log

build/rte_tile/1_synth.v build/wrangel_rte/1_synth.v &: build/synth/wrangel_rte.v flow/split_netlist.tcl
	tclsh flow/split_netlist.tcl $< rte_tile build/rte_tile/1_synth.v build/wrangel_rte/1_synth.v

build/plan.tcl: build/synth/wrangel_rte.v flow/plan.tcl flow/settings/common.tcl flow/settings/rte_tile.tcl flow/settings/wrangel_rte.tcl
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
build/$(1)/$(2).odb: build/$(1)/$(3) flow/$(4).tcl flow/common.tcl flow/settings/common.tcl flow/settings/$(1).tcl \
    $(wildcard constraints/$(1)_*.sdc) $(5)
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

$(eval $(call stage_rule,wrangel_rte,2_floorplan,1_synth.v,floorplan,build/plan.tcl $(TILE_VIEWS)))
$(eval $(call stage_rule,wrangel_rte,3_scan_swap,2_floorplan.odb,scan_swap))
$(eval $(call stage_rule,wrangel_rte,4_macros,3_scan_swap.odb,macros_wrangel_rte))
$(eval $(call stage_rule,wrangel_rte,5_pins,4_macros.odb,pins_wrangel_rte))
$(eval $(call stage_rule,wrangel_rte,6_pdn,5_pins.odb,pdn_wrangel_rte))
$(eval $(call stage_rule,wrangel_rte,7_global_place,6_pdn.odb,global_place))
$(eval $(call stage_rule,wrangel_rte,8_scan_stitch,7_global_place.odb,scan_stitch,flow/checks.tcl))
$(eval $(call stage_rule,wrangel_rte,9_detail_place,8_scan_stitch.odb,detail_place,flow/checks.tcl))

# Reports and pictures of the placed levels
build/%/reports/place_summary.txt: build/%/9_detail_place.odb flow/report_place.tcl
	LEVEL=$* PREVIOUS_STAGE=9_detail_place $(PNR_RUN) -log build/$*/logs/report_place.log flow/report_place.tcl

build/%/reports/9_detail_place.png: build/%/9_detail_place.odb flow/save_image.tcl
	LEVEL=$* STAGE=9_detail_place QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS) \
	    -log build/$*/logs/save_image.log flow/save_image.tcl

# Tile views for the macro's layout, one session a corner
build/rte_tile/rte_tile_%.lib: build/rte_tile/9_detail_place.odb flow/abstract.tcl
	LEVEL=rte_tile CORNER=$* PREVIOUS_STAGE=9_detail_place $(PNR_RUN) -log build/rte_tile/logs/abstract_$*.log \
	    flow/abstract.tcl

build/rte_tile/rte_tile.lef: build/rte_tile/rte_tile_slow.lib

tile: build/rte_tile/reports/place_summary.txt build/rte_tile/reports/9_detail_place.png $(TILE_VIEWS)
top: build/wrangel_rte/reports/place_summary.txt build/wrangel_rte/reports/9_detail_place.png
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
	echo "check-floorplan-fails: the spoiled tile failed as expected"

# Constraints and taps of each placed level
early: build/rte_tile/9_detail_place.odb build/wrangel_rte/9_detail_place.odb
	signoff run signoff/rte_tile.toml --early build/rte_tile/9_detail_place.def
	signoff run signoff/wrangel_rte.toml --early build/wrangel_rte/9_detail_place.def

# Reference model unit tests
model:
	cd model && python3 -B test_model.py

# Test inputs of the bench, made by the model
cases:
	python3 -B tests/gen_cases.py

# Square root unit bench
isqrt-bench:
	mkdir -p build/isqrt_bench
	verilator --binary --timing --assert -Wno-fatal --top-module rte_isqrt_tb -Mdir build/isqrt_bench \
	    tb/rte_isqrt_tb.sv rtl/rte_isqrt.sv > build/isqrt_bench/build.log
	build/isqrt_bench/Vrte_isqrt_tb

# Checks of every landing
ci:
	bash scripts/ci_steps

clean:
	rm -rf build/synth build/plan.tcl build/logs $(addprefix build/,$(LEVELS))

