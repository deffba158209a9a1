# ============================================================================
# Makefile : trv_tile flow and project targets
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

DESIGN    := trv_tile
BUILD     ?= build/$(DESIGN)
THREADS   ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
OPENROAD  ?= openroad
YOSYS     ?= yosys
PLACED_DB ?= $(BUILD)/3_1_gpl.odb

# Yosys and ABC write their scratch files under TMPDIR.
export TMPDIR := /tmp
export BUILD_DIR := $(BUILD)
export THREADS
ifdef MACRO_PLAN
export MACRO_PLAN
endif

STAMPS  := $(BUILD)/stamps
LOGS    := $(BUILD)/logs
HANDOFF := $(BUILD)/handoff

SETTINGS := flow/settings.tcl
LOAD     := flow/load.tcl $(SETTINGS)
SDC      := constraints/trv_tile_flow.sdc constraints/trv_tile_func.sdc
REPORT   := flow/stage_report.tcl
CORNERS  := ss tt ff

.PHONY: synth floorplan gpl place cts route final ir views handoff signoff check-floorplan check-floorplan-fault check-views \
        cases model bench slots ci clean-flow FORCE
.DELETE_ON_ERROR:

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
gpl:       $(BUILD)/3_1_gpl.odb
place:     $(BUILD)/3_place.odb $(BUILD)/reports/3_place.png
cts:       $(BUILD)/4_cts.odb
route:     $(BUILD)/5_route.odb $(BUILD)/reports/5_route.png
final:     $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(BUILD)/reports/6_final.png $(BUILD)/reports/6_final_tree.png
ir:        $(BUILD)/reports/6_final_ir.txt
views:     $(HANDOFF)/stamp
handoff:   views

# ============================================================================
# Content stamps
# ============================================================================

# A stage reruns when the hash of its inputs and settings changes, not when a
# date does. The stamp file is rewritten only when its content differs. The
# fourth argument names another flow folder.
define stamp
$(or $(4),$(BUILD))/stamps/$(1).sha256: $(2) FORCE
	@mkdir -p $(or $(4),$(BUILD))/stamps $(or $(4),$(BUILD))/logs $(or $(4),$(BUILD))/reports
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

TIME        = /usr/bin/time -f "$@: %e s, %M kB"
# FLOW_DIR is the flow folder of the target, which an ECO's targets change.
FLOW_DIR   := $(BUILD)
run_tcl    = BUILD_DIR=$(FLOW_DIR) $(TIME) $(OPENROAD) -no_init -exit $(1) 2>&1 | tee $(FLOW_DIR)/logs/$(2).log
run_python = BUILD_DIR=$(FLOW_DIR) $(TIME) $(OPENROAD) -python -exit $(1) 2>&1 | tee $(FLOW_DIR)/logs/$(2).log

# ============================================================================
# Synthesis
# ============================================================================

$(eval $(call stamp,1_synth,$(RTL_FILES) flow/synth.tcl $(SETTINGS),$(RTL_FILES)))
$(BUILD)/1_synth.v: $(STAMPS)/1_synth.sha256
	@test -n "$(RTL_FILES)" || { echo "no RTL files in rtl/"; exit 1; }
	RTL_FILES="$(RTL_FILES)" $(TIME) $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log | tail -n 1
	@cat $(BUILD)/reports/synth_units.txt

# ============================================================================
# Floorplan
# ============================================================================

$(eval $(call stamp,2_1_netlist,$(BUILD)/1_synth.v flow/netlist.tcl $(LOAD) $(SDC)))
$(BUILD)/2_1_netlist.odb: $(STAMPS)/2_1_netlist.sha256
	$(call run_tcl,flow/netlist.tcl,2_1_netlist)

$(eval $(call stamp,2_2_scan,$(BUILD)/2_1_netlist.odb flow/scan_swap.py))
$(BUILD)/2_2_scan.odb: $(STAMPS)/2_2_scan.sha256
	$(call run_python,flow/scan_swap.py $(BUILD)/2_1_netlist.odb $@ $(BUILD)/reports/scan_swap.txt,2_2_scan)

$(eval $(call stamp,2_3_outline,$(BUILD)/2_2_scan.odb flow/outline.tcl $(LOAD)))
$(BUILD)/2_3_outline.odb: $(STAMPS)/2_3_outline.sha256
	$(call run_tcl,flow/outline.tcl,2_3_outline)

$(eval $(call stamp,2_4_macros,$(BUILD)/2_3_outline.odb flow/place_macros.py $(SETTINGS),$(MACRO_PLAN)))
$(BUILD)/2_4_macros.odb: $(STAMPS)/2_4_macros.sha256
	$(call run_python,flow/place_macros.py $(BUILD)/2_3_outline.odb $@ $(BUILD)/reports/macros.txt,2_4_macros)

$(eval $(call stamp,2_5_pins,$(BUILD)/2_4_macros.odb flow/place_pins.py $(SETTINGS)))
$(BUILD)/2_5_pins.odb: $(STAMPS)/2_5_pins.sha256
	$(call run_python,flow/place_pins.py $(BUILD)/2_4_macros.odb $@ $(BUILD)/reports/pins.txt,2_5_pins)

$(eval $(call stamp,2_6_grid,$(BUILD)/2_5_pins.odb flow/pdn.tcl $(LOAD)))
$(BUILD)/2_6_grid.odb: $(STAMPS)/2_6_grid.sha256
	$(call run_tcl,flow/pdn.tcl,2_6_grid)

$(eval $(call stamp,2_floorplan,$(BUILD)/2_6_grid.odb flow/regions.py $(SETTINGS)))
$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan.sha256
	$(call run_python,flow/regions.py $(BUILD)/2_6_grid.odb $@ $(BUILD)/reports/regions.txt,2_floorplan)

# ============================================================================
# Placement
# ============================================================================

$(eval $(call stamp,3_1_gpl,$(BUILD)/2_floorplan.odb flow/global_place.tcl $(LOAD) $(SDC)))
$(BUILD)/3_1_gpl.odb: $(STAMPS)/3_1_gpl.sha256
	$(call run_tcl,flow/global_place.tcl,3_1_gpl)

$(eval $(call stamp,3_2_chains,$(BUILD)/3_1_gpl.odb flow/scan_chains.py $(SETTINGS)))
$(BUILD)/3_2_chains.odb: $(STAMPS)/3_2_chains.sha256
	$(call run_python,flow/scan_chains.py $(BUILD)/3_1_gpl.odb $@ $(BUILD)/reports/scan_chains.txt,3_2_chains)

$(eval $(call stamp,3_place,$(BUILD)/3_2_chains.odb flow/detail_place.tcl $(LOAD) $(SDC)))
$(BUILD)/3_place.odb: $(STAMPS)/3_place.sha256
	$(call run_tcl,flow/detail_place.tcl,3_place)

$(BUILD)/reports/3_place.png: $(BUILD)/3_place.odb flow/picture.tcl
	PICTURE_DB=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui flow/picture.tcl \
	    > $(LOGS)/3_place_picture.log 2>&1

# ============================================================================
# Clock tree
# ============================================================================

$(eval $(call stamp,4_1_tree,$(BUILD)/3_place.odb flow/clock_tree.tcl $(REPORT) $(LOAD) $(SDC)))
$(BUILD)/4_1_tree.odb: $(STAMPS)/4_1_tree.sha256
	$(call run_tcl,flow/clock_tree.tcl,4_1_tree)

# written with the tree
$(BUILD)/reports/4_1_tree_leaves.txt: $(BUILD)/4_1_tree.odb
	@test -s $@

$(eval $(call stamp,4_2_chains,$(BUILD)/4_1_tree.odb $(BUILD)/reports/4_1_tree_leaves.txt flow/scan_restitch.py))
$(BUILD)/4_2_chains.odb: $(STAMPS)/4_2_chains.sha256
	$(call run_python,flow/scan_restitch.py $(BUILD)/4_1_tree.odb $@ $(BUILD)/reports/scan_chains.txt \
	    $(BUILD)/reports/4_1_tree_leaves.txt,4_2_chains)

$(eval $(call stamp,4_cts,$(BUILD)/4_2_chains.odb flow/clock_repair.tcl $(REPORT) $(LOAD) $(SDC)))
$(BUILD)/4_cts.odb: $(STAMPS)/4_cts.sha256
	$(call run_tcl,flow/clock_repair.tcl,4_cts)

# ============================================================================
# Routing
# ============================================================================

$(eval $(call stamp,5_1_grt,$(BUILD)/4_cts.odb flow/global_route.tcl $(REPORT) $(LOAD) $(SDC)))
$(BUILD)/5_1_grt.odb: $(STAMPS)/5_1_grt.sha256
	$(call run_tcl,flow/global_route.tcl,5_1_grt)

$(eval $(call stamp,5_route,$(BUILD)/5_1_grt.odb flow/detail_route.tcl $(REPORT) $(LOAD) $(SDC)))
$(BUILD)/5_route.odb: $(STAMPS)/5_route.sha256
	$(call run_tcl,flow/detail_route.tcl,5_route)

# written with the routed database
$(BUILD)/5_route.spef: $(BUILD)/5_route.odb
	@test -s $@

$(BUILD)/reports/5_route.png: $(BUILD)/5_route.odb flow/picture.tcl
	PICTURE_DB=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui flow/picture.tcl \
	    > $(LOGS)/5_route_picture.log 2>&1

# ============================================================================
# Finishing
# ============================================================================

# Repair on the routed database. Only the nets of changed cells are routed
# again, by the ECO route, which holds every other wire.
$(eval $(call stamp,5_2_repair,$(BUILD)/5_route.odb $(BUILD)/5_route.spef flow/route_repair.tcl flow/route_repair_finish.tcl \
    flow/eco_route.tcl $(wildcard flow/eco_route_*) $(REPORT) $(LOAD) $(SDC)))
$(BUILD)/5_2_repair.odb: $(STAMPS)/5_2_repair.sha256
	$(call run_tcl,flow/route_repair.tcl,5_2_repair)
	if [ -s $(BUILD)/repair/eco_nets.txt ]; then \
	    ECO_DB=$(BUILD)/5_2_placed.odb ECO_NETS=$(BUILD)/repair/eco_nets.txt ECO_DIR=$(BUILD)/repair/route \
	        $(call run_tcl,flow/eco_route_rounds.tcl,5_2_route); fi
	$(call run_tcl,flow/route_repair_finish.tcl,5_2_finish)

# Last setup and slew misses by Vt swaps, which keep every wire
$(eval $(call stamp,5_3_eco,$(BUILD)/5_2_repair.odb flow/route_eco.tcl $(REPORT) $(LOAD) $(SDC)))
$(BUILD)/5_3_eco.odb: $(STAMPS)/5_3_eco.sha256
	$(call run_tcl,flow/route_eco.tcl,5_3_eco)

$(eval $(call stamp,6_final,$(BUILD)/5_3_eco.odb flow/finish.tcl $(LOAD)))
$(BUILD)/6_final.odb: $(STAMPS)/6_final.sha256
	$(call run_tcl,flow/finish.tcl,6_final)

# ============================================================================
# Views of a final database
# ============================================================================

# The rules take the flow folder as their argument, so that a release and an
# ECO built on it each get their own views and hand-off set.
define final_views
$(1)/reports/6_final.png: $(1)/6_final.odb flow/picture.tcl
	PICTURE_DB=$$< PICTURE_PNG=$$@ QT_QPA_PLATFORM=offscreen $$(OPENROAD) -no_init -gui flow/picture.tcl \
	    > $(1)/logs/6_final_picture.log 2>&1

$(1)/reports/6_final_tree.png: $(1)/6_final.odb flow/tree_picture.tcl
	PICTURE_DB=$$< PICTURE_PNG=$$@ QT_QPA_PLATFORM=offscreen $$(OPENROAD) -no_init -gui flow/tree_picture.tcl \
	    > $(1)/logs/6_final_tree_picture.log 2>&1

$(1)/6_final.gds: $(1)/6_final.odb flow/stream_gds.py
	$$(TIME) klayout -zz -rd def_file=$(1)/6_final.def -rd gds_file=$$@ \
	    -rm flow/stream_gds.py 2>&1 | tee $(1)/logs/6_final_gds.log

# One session a corner for parasitics and timing views, since a view written
# with several corners loaded takes the slow corner's clock-to-output.
$(1)/6_final_%.spef: $(1)/6_final.odb flow/extract.tcl $$(LOAD)
	VIEW_CORNER=$$* $$(call run_tcl,flow/extract.tcl,6_final_$$*_spef)

$(1)/6_final_%.lib: $(1)/6_final_%.spef flow/timing_view.tcl constraints/trv_tile_views.sdc $$(SDC) $$(LOAD)
	VIEW_CORNER=$$* $$(call run_tcl,flow/timing_view.tcl,6_final_$$*_lib)

$(1)/6_final.lef: $(1)/6_final.odb flow/abstract.tcl $$(LOAD)
	$$(call run_tcl,flow/abstract.tcl,6_final_lef)

# The flow's own drop analysis, fed at sign-off's bump points
$(1)/reports/6_final_ir.txt: $(1)/6_final_tt.spef flow/ir_drop.py signoff/trv_tile.toml $$(LOAD)
	VIEW_CORNER=tt $$(call run_python,flow/ir_drop.py $(1),6_final_ir)

$(1)/6_final.v: $(1)/6_final.odb

$(1)/handoff/stamp: $(1)/6_final.gds $(1)/6_final.lef $(1)/6_final.v \
                    $$(foreach corner,$$(CORNERS),$(1)/6_final_$$(corner).lib $(1)/6_final_$$(corner).spef) \
                    constraints/trv_tile_func.sdc constraints/trv_tile_shift.sdc
	@mkdir -p $(1)/handoff
	cp $(1)/6_final.gds $(1)/handoff/$$(DESIGN).gds
	cp $(1)/6_final.lef $(1)/handoff/$$(DESIGN).lef
	cp $(1)/6_final.v $(1)/handoff/$$(DESIGN).v
	$$(foreach corner,$$(CORNERS),cp $(1)/6_final_$$(corner).lib $(1)/handoff/$$(DESIGN)_$$(corner).lib;)
	$$(foreach corner,$$(CORNERS),cp $(1)/6_final_$$(corner).spef $(1)/handoff/$$(DESIGN)_$$(corner).spef;)
	cp constraints/trv_tile_func.sdc constraints/trv_tile_shift.sdc $(1)/handoff/
	cp $(1)/reports/6_final_slices.txt $(1)/handoff/$$(DESIGN)_slices.txt
	cd $(1)/handoff && sha256sum $$$$(ls | grep -v '^stamp$$$$') > stamp
	@ls -l $(1)/handoff
endef

$(eval $(call final_views,$(BUILD)))

# ============================================================================
# ECO on a released database
# ============================================================================

# A released database stays as it is. The ECO patches a copy of the RTL and
# testbench with every patch in ECO_PATCH_DIR, synthesizes the copy, and
# edits the routed start database ECO_FROM, whose synthesized netlist lies
# beside it.
ECO            ?= build/$(DESIGN)_eco
ECO_FROM       ?= $(BUILD)/6_final.odb
ECO_FROM_SYNTH ?= $(dir $(ECO_FROM))1_synth.v
ECO_PATCH_DIR  ?= eco
ECO_SOURCE     := $(ECO)/src
ECO_PATCHES    := $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_RTL        := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_TB         := tb/trv_tile_tb.sv $(wildcard tb/models/*.v) $(wildcard tb/unit/*)

$(ECO)/%: private FLOW_DIR := $(ECO)

.PHONY: eco eco-source eco-synth eco-views

eco-source: $(ECO_SOURCE)/design.json
eco-synth:  $(ECO)/1_synth.v
eco:        $(ECO)/6_final.odb $(ECO)/6_final.gds $(ECO)/reports/6_final.png $(ECO)/reports/eco_area.png \
            $(ECO)/2_floorplan.odb
eco-views:  $(ECO)/handoff/stamp

# patched copy and its design file
$(eval $(call stamp,0_source,$(RTL_FILES) $(ECO_TB) design.json $(ECO_PATCHES),,$(ECO)))
$(ECO_SOURCE)/design.json: $(ECO)/stamps/0_source.sha256
	@test -n "$(ECO_PATCHES)" || { echo "no patches in $(ECO_PATCH_DIR)/"; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	$(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $(patch);)
	python3 -c 'import json, sys; folder = sys.argv[1]; design = json.load(open("design.json")); \
	    design["files"] = [folder + "/" + name for name in design["files"]]; \
	    design["bench"]["files"] = [folder + "/" + name for name in design["bench"]["files"]]; \
	    json.dump(design, open(folder + "/design.json", "w"), indent=2)' $(ECO_SOURCE)

$(ECO_RTL): $(ECO_SOURCE)/design.json

$(eval $(call stamp,1_synth,$(ECO_RTL) flow/synth.tcl $(SETTINGS),$(ECO_RTL),$(ECO)))
$(ECO)/1_synth.v: $(ECO)/stamps/1_synth.sha256
	RTL_FILES="$(ECO_RTL)" BUILD_DIR=$(ECO) $(TIME) $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(ECO)/logs/1_synth.log | tail -n 1
	@cat $(ECO)/reports/synth_units.txt

# Netlist edit from the changed registers' cones, placement of the new cells
# with every other cell locked, and the nets whose pins changed
$(eval $(call stamp,7_1_edit,$(ECO_FROM) $(ECO_FROM_SYNTH) $(ECO)/1_synth.v flow/eco_netlist.py \
    flow/eco_cells.py flow/eco_place.tcl flow/eco_report.py $(LOAD) $(SDC),,$(ECO)))
$(ECO)/edit/eco.odb: $(ECO)/stamps/7_1_edit.sha256
	@rm -rf $(ECO)/edit
	@mkdir -p $(ECO)/edit
	$(call run_python,flow/eco_netlist.py $(ECO_FROM) $(ECO_FROM_SYNTH) $(ECO)/1_synth.v $(ECO)/edit,7_1_netlist)
	ECO_DIR=$(ECO)/edit $(call run_tcl,flow/eco_place.tcl,7_1_place)
	$(call run_python,flow/eco_report.py $(ECO_FROM) $(ECO)/edit,7_1_report)
	$(call run_python,flow/eco_check.py $(ECO)/edit/eco.odb $(ECO)/1_synth.v $(ECO)/edit/check,7_1_check)
	cp $(ECO)/edit/eco_scan_chains.txt $(ECO)/reports/scan_chains.txt

# Only the listed nets are routed, and every other wire is kept, except
# those of held nets that the route names as blocking, which are routed again
# in a further round
$(eval $(call stamp,7_2_route,$(ECO)/edit/eco.odb $(ECO)/edit/eco_nets.txt flow/eco_route.tcl \
    $(wildcard flow/eco_route_*) $(LOAD) $(SDC),,$(ECO)))
$(ECO)/route/eco_route.odb: $(ECO)/stamps/7_2_route.sha256
	ECO_DB=$(ECO)/edit/eco.odb ECO_NETS=$(ECO)/edit/eco_nets.txt ECO_DIR=$(ECO)/route \
	    $(call run_tcl,flow/eco_route_rounds.tcl,7_2_route)

$(eval $(call stamp,6_final,$(ECO)/route/eco_route.odb flow/eco_finish.tcl flow/eco_fillers.py $(LOAD),,$(ECO)))
$(ECO)/6_final.odb: $(ECO)/stamps/6_final.sha256
	$(call run_python,flow/eco_fillers.py $(ECO_FROM) $(ECO)/route/eco_route.odb $(ECO)/edit/fillers.txt,6_final_fillers)
	$(call run_tcl,flow/eco_finish.tcl,6_final)

$(ECO)/6_final.def $(ECO)/6_final.v: $(ECO)/6_final.odb

# picture of the changed area, new cells and rerouted nets
$(ECO)/reports/eco_area.png: $(ECO)/6_final.odb flow/eco_picture.tcl
	PICTURE_DB=$< PICTURE_CELLS=$(ECO)/edit/eco_1_cells.txt PICTURE_NETS=$(ECO)/route/eco_nets.txt PICTURE_PNG=$@ \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui flow/eco_picture.tcl > $(ECO)/logs/eco_area_picture.log 2>&1

# The project checks read the floorplan of the start's folder.
$(ECO)/2_floorplan.odb: $(dir $(ECO_FROM))2_floorplan.odb
	ln -sfn $(abspath $<) $@

$(eval $(call final_views,$(ECO)))

# ============================================================================
# Checks
# ============================================================================

# Each hand-off view read back in the tool that uses it
check-views: views
	scripts/check_views.sh $(BUILD)

check-floorplan: $(BUILD)/2_floorplan.odb $(PLACED_DB)
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	    --floorplan $(BUILD)/2_floorplan.odb --placed $(PLACED_DB) --settings $(SETTINGS)

check-floorplan-fault: $(BUILD)/2_floorplan.odb $(PLACED_DB)
	$(OPENROAD) -python -exit scripts/check_floorplan_fault.py \
	    --floorplan $(BUILD)/2_floorplan.odb --placed $(PLACED_DB) --settings $(SETTINGS) --out $(BUILD)/fault

# ============================================================================
# Project targets
# ============================================================================

cases:
	python3 model/gen_cases.py

model:
	$(MAKE) -C protocol model

bench:
	signoff run signoff/trv_tile.toml --only design,bench --out build/signoff-bench

# The tile at 256 slots, which sign-off's benches cannot set
slots:
	tests/slots/run.sh

# Every result from a clean checkout to the hand-off views, then sign-off
# with the project checks beside it. Either failing fails the target.
# RECORD=1 writes the run's figures to runs/signoff.csv. RELEASE=1 adds the
# release bars, under which nothing may be open and the figures are compared
# with that record, so the two go in runs of their own.
SIGNOFF_FLAGS = $(if $(RELEASE),--release,$(if $(RECORD),--record))

signoff:
	$(MAKE) synth floorplan place cts route final views
	@mkdir -p build/checks
	scripts/project_checks.sh $(BUILD) > build/checks/summary.txt 2>&1 & checks=$$!; \
	status=0; \
	signoff run signoff/trv_tile.toml -D build=$(BUILD) --out build/signoff/full -j $(THREADS) \
	    $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat build/checks/summary.txt; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)

# ============================================================================
# Continuous integration
# ============================================================================

# Function checks on the RTL, then the flow through global placement, the
# planted faults, the early sign-off and the floorplan check with its fault
# input. Synthesis and placement run beside the function checks, since
# neither reads the other. The faults wait for placement, since their copy of
# the project takes the build folder with it.
ci:
	python3 -m unittest discover -s model
	tb/unit/run_box.sh
	tb/unit/run_ctrl.sh
	tests/slots/run.sh
	@mkdir -p build/ci
	$(MAKE) gpl > build/ci/gpl.log 2>&1 & place=$$!; \
	status=0; \
	signoff run signoff/trv_tile.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	    --out build/ci/function || status=1; \
	wait $$place || { tail -n 40 build/ci/gpl.log; status=1; }; \
	exit $$status
	signoff run signoff/trv_tile.toml --only faults -j $(THREADS) --out build/ci/faults
	signoff run signoff/trv_tile.toml --early $(BUILD)/3_1_gpl.odb -j $(THREADS) --out build/ci/early
	$(MAKE) check-floorplan PLACED_DB=$(BUILD)/3_1_gpl.odb
	$(MAKE) check-floorplan-fault PLACED_DB=$(BUILD)/3_1_gpl.odb
