# Crete-SLL build

include tools/tools.mk

TOP := crete_sll
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
# The constraints of the 8.5 ns grade; a speed grade's own file sets its period and port
# budgets and reads the block's constraints (specification, section Speed grades)
BLOCK_SDC := constraints/crete_sll.sdc
SDC := $(BLOCK_SDC)
SDC_FILES = $(sort $(SDC) $(BLOCK_SDC))
BUILD ?= build/flow
# The SRAM masters that every step reads: release 1.4's, or a derivative's
SRAM_MASTERS ?= RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export SRAM_MASTERS
# An outline of its own: the file of settings that differ from flow/settings.tcl
OUTLINE ?=
FLOW_ENV = FLOW_DIR=$(BUILD) SDC_FILE=$(SDC) NETLIST=$(BUILD)/$(TOP).v \
    $(if $(SRAM_CLOCK_LATE_LIMIT),SRAM_CLOCK_LATE_LIMIT=$(SRAM_CLOCK_LATE_LIMIT)) \
    $(if $(OUTLINE),OUTLINE_SETTINGS=$(OUTLINE))
FLOW_COMMON = flow/settings.tcl flow/libraries.tcl flow/unloaded_buffers.tcl $(SDC_FILES) $(OUTLINE)
# The settings that the floorplan check reads
FLOORPLAN_SETTINGS = --settings flow/settings.tcl $(if $(OUTLINE),--settings $(OUTLINE))

# Run a step into its log, and show the log's end if it fails
run = $(1) > $(2) 2>&1 || { tail -30 $(2); echo "failed: see $(2)"; exit 1; }

# Write the constraints as one file that reads no other project file: a speed grade's
# own settings, then the block's constraints
standalone_sdc = $(if $(filter $(BLOCK_SDC),$(SDC)),cp $(SDC) $(1),{ sed '/^source /d' $(SDC); cat $(BLOCK_SDC); } > $(1))

.PHONY: signoff doc-picture route-check all synth floorplan pdn place picture check-floorplan cts groute route fill eco eco-signoff final gds \
    layout-picture power-sources power-breakdown clock-tree-report signoff-layout signoff-physical clean-flow handoff handoff-views
.DELETE_ON_ERROR:

all: place picture check-floorplan

synth: $(BUILD)/$(TOP).v
floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
place: $(BUILD)/3_place.odb $(BUILD)/3_place_func.rpt $(BUILD)/3_place_shift.rpt
picture: $(BUILD)/placed.png

$(BUILD):
	mkdir -p $@

# Synthesis
$(BUILD)/$(TOP).v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl | $(BUILD)
	@echo "synthesis of $(words $(RTL_FILES)) files into $@"
	@$(call run,TOP=$(TOP) SYNTH_DIR=$(BUILD) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC) $(SYNTHESIS),$(BUILD)/synth.log)
	@grep -E "^(cells|registers|area|worst slack|total negative slack) " $(BUILD)/synth.log
	@cat $(BUILD)/unit_counts.rpt

# Floorplan, scan swap included
$(BUILD)/1_floorplan.odb: $(BUILD)/$(TOP).v flow/floorplan.tcl flow/scan_swap.tcl flow/pin_order.txt $(FLOW_COMMON)
	@echo "floorplan"
	@$(call run,$(FLOW_ENV) $(PLACE_AND_ROUTE) flow/floorplan.tcl,$(BUILD)/1_floorplan.log)
	@sed -n '/^Floorplan derivation/,/^  die/p;/^  1P macros/p;/^Pins:/p;/^Scan swap/p' $(BUILD)/1_floorplan.log

# Power grid
$(BUILD)/2_pdn.odb: $(BUILD)/1_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	@echo "power grid"
	@$(call run,$(FLOW_ENV) $(PLACE_AND_ROUTE) flow/pdn.tcl,$(BUILD)/2_pdn.log)

# Placement through detailed placement, scan stitching included
$(BUILD)/3_place.odb: $(BUILD)/2_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/sram_ties.tcl $(FLOW_COMMON)
	@echo "placement"
	@$(call run,$(FLOW_ENV) $(PLACE_AND_ROUTE) flow/place.tcl,$(BUILD)/3_place.log)
	@grep -E "^  chain|^worst slack|^tns" $(BUILD)/3_place.log

$(BUILD)/3_place_%.rpt: $(BUILD)/3_place.odb flow/report_place.tcl $(FLOW_COMMON)
	@echo "placement report, mode $*"
	@$(call run,$(FLOW_ENV) SIGNOFF_MODE=$* $(PLACE_AND_ROUTE) flow/report_place.tcl,$(BUILD)/3_place_$*.log)
	@sed -n '3,6p' $@

# Layout picture
$(BUILD)/placed.png: $(BUILD)/3_place.odb flow/picture.tcl
	@echo "picture"
	@$(call run,$(FLOW_ENV) $(VIEWER) flow/picture.tcl,$(BUILD)/picture.log)

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/3_place.def $(FLOORPLAN_SETTINGS) \
	    --pin-order flow/pin_order.txt

# Clock tree, with setup and hold repair at both corners
cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb flow/cts.tcl flow/report.tcl $(LAYOUT_HOOKS) $(FLOW_COMMON)
	@echo "clock tree"
	@$(call run,$(FLOW_ENV) $(PLACE_AND_ROUTE) flow/cts.tcl,$(BUILD)/4_cts.log)
	@sed -n '/^After repair/,$$p' $(BUILD)/4_cts.log | grep -E "^  (slow|fast|accumulate|read data)"

# Global route and antenna repair
groute: $(BUILD)/5_groute.odb
$(BUILD)/5_groute.odb: $(BUILD)/4_cts.odb flow/global_route.tcl flow/report.tcl $(LAYOUT_HOOKS) $(FLOW_COMMON)
	@echo "global route"
	@$(call run,$(FLOW_ENV) $(PLACE_AND_ROUTE) flow/global_route.tcl,$(BUILD)/5_groute.log)
	@grep -E "^Gcell edges|^Antenna|^  (slow|fast)" $(BUILD)/5_groute.log | tail -5

# Detailed route
route: $(BUILD)/6_route.odb
$(BUILD)/6_route.odb: $(BUILD)/5_groute.odb flow/detailed_route.tcl flow/report.tcl $(LAYOUT_HOOKS) $(FLOW_COMMON)
	@echo "detailed route"
	@$(call run,$(FLOW_ENV) $(PLACE_AND_ROUTE) flow/detailed_route.tcl,$(BUILD)/6_route.log)
	@grep -E "^(Router violations|Antenna faults|Wiring faults)" $(BUILD)/6_route.log

# Routing check of the DEF as written, on the tile sizes of sign-off's router check. The
# ECO routes again every net that it names, and the final layout must have no marker.
ROUTE_CHECKER := openroad -threads $(THREADS) -no_splash -exit
ROUTE_CHECK_TILES := 29.1 37 46.3
route_check = ROUTE_TILES="$(ROUTE_CHECK_TILES)" ROUTE_DEF=$(1) ROUTE_REPORT=$(2).rpt ROUTE_NETS=$(2).nets \
    $(3) $(ROUTE_CHECKER) scripts/check_routing.tcl
$(BUILD)/6_route_check.rpt $(BUILD)/6_route_check.nets &: $(BUILD)/6_route.odb scripts/check_routing.tcl
	@echo "routing check"
	@$(call run,$(call route_check,$(BUILD)/6_route.def,$(BUILD)/6_route_check),$(BUILD)/6_route_check.log)
	@grep -E "^  |^Routing markers" $(BUILD)/6_route_check.log | grep -v "^  Complete"

# Fill cells and the routed timing on extracted wires
fill: $(BUILD)/7_fill.odb
$(BUILD)/7_fill.odb: $(BUILD)/6_route.odb flow/fill.tcl flow/report.tcl $(FLOW_COMMON)
	@echo "fill"
	@$(call run,$(FLOW_ENV) $(PLACE_AND_ROUTE) flow/fill.tcl,$(BUILD)/7_fill.log)
	@grep -E "^  (slow|fast)" $(BUILD)/7_fill.log

# The routed layout streamed and filled before the ECO, and extracted with its fill as
# in the fill timing, so that the ECO repairs what the fill costs
ECO_FILL := $(BUILD)/eco_fill
$(ECO_FILL):
	mkdir -p $@
$(ECO_FILL)/$(TOP).gds: $(BUILD)/7_fill.odb flow/stream_gds.py flow/fill_gds.py | $(ECO_FILL)
	$(call stream_and_fill,$(BUILD)/7_fill.def,$@,$(ECO_FILL)/fill)
$(ECO_FILL)/fill_shapes.txt: $(ECO_FILL)/$(TOP).gds scripts/fill_timing.py
	@$(PYTHON) scripts/fill_timing.py shapes --gds $< --out $@ --counts $(ECO_FILL)/fill_counts.txt
ECO_FILL_SPEFS := $(ECO_FILL)/filled_slow_1p08V_125C.spef $(ECO_FILL)/filled_fast_1p32V_m40C.spef
$(ECO_FILL_SPEFS) &: $(ECO_FILL)/fill_shapes.txt scripts/fill_timing.tcl
	@echo "extraction of the routed layout with its fill"
	@$(call run,FILL_STEP=extract FILL_DEF=$(BUILD)/7_fill.def FILL_SHAPES=$< FILL_SPEF_PREFIX=$(ECO_FILL)/filled \
	    $(FILL_TIMER) scripts/fill_timing.tcl,$(ECO_FILL)/extract.log)

# ECO on the routed database: repairs what the extracted timing or the sign-off
# parasitics still show, and otherwise passes the database on unchanged
FINAL := $(BUILD)/final
eco: $(FINAL)/$(TOP).odb
$(FINAL)/$(TOP).odb: $(BUILD)/7_fill.odb $(BUILD)/6_route_check.nets $(ECO_FILL_SPEFS) flow/eco.tcl flow/report.tcl \
    $(LAYOUT_HOOKS) $(FLOW_COMMON) | $(FINAL)
	@echo "ECO"
	@$(call run,$(FLOW_ENV) ECO_FILL_SPEF_PREFIX=$(ECO_FILL)/filled SIGNOFF_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	    ECO_REROUTE=$(BUILD)/6_route_check.nets \
	    $(PLACE_AND_ROUTE) flow/eco.tcl,$(BUILD)/8_eco.log)
	@grep -E "^ECO|^  (slow|fast)" $(BUILD)/8_eco.log
	$(call standalone_sdc,$(FINAL)/$(TOP).sdc)

# Run the ECO again on the sign-off parasitics of the last sign-off run, then stream
eco-signoff:
	rm -f $(FINAL)/$(TOP).odb
	$(MAKE) gds layout-picture power-sources

$(FINAL):
	mkdir -p $@

# Routing check of the final layout, which fails on any marker
route-check: $(FINAL)/route_check.rpt
$(FINAL)/route_check.rpt: $(FINAL)/$(TOP).odb scripts/check_routing.tcl
	@echo "routing check of the final layout"
	@$(call run,$(call route_check,$(FINAL)/$(TOP).def,$(FINAL)/route_check,ROUTE_FAIL=1),$(BUILD)/9_route_check.log)
	@grep -E "^Routing markers" $(BUILD)/9_route_check.log

# GDS streamed by KLayout from the final DEF, with the kit's layer map and cell layouts,
# then filled for the kit's density rules
FILL_LAYERS := Activ Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
gds: $(FINAL)/$(TOP).gds
$(FINAL)/$(TOP).gds: $(FINAL)/$(TOP).odb flow/stream_gds.py flow/fill_gds.py
	$(call stream_and_fill,$(FINAL)/$(TOP).def,$@,$(BUILD)/9)

# Stream a DEF to GDS and fill it, one layer a process: DEF, GDS, log prefix, and the
# layers that get fill strips after the grids (flow/fill_strips.py), if any
define stream_and_fill
@echo "GDS of $(1)"
@$(call run,FLOW_DIR=$(BUILD) STREAM_DEF=$(1) STREAM_GDS=$(2) $(STREAM) flow/stream_gds.py,$(3)_gds.log)
@tail -1 $(3)_gds.log
@echo "fill, one layer a process"
@pids=""; for layer in $(FILL_LAYERS); do \
    $(STREAM) flow/fill_gds.py -rd gds=$(2) -rd layer=$$layer -rd out=$(dir $(2))fill_$$layer.gds \
        > $(3)_fill_$$layer.log 2>&1 & pids="$$pids $$!"; \
done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
grep -h -E "density" $(foreach layer,$(FILL_LAYERS),$(3)_fill_$(layer).log); \
if [ $$failed -ne 0 ]; then echo "failed: see $(3)_fill_*.log"; exit 1; fi
$(foreach layer,$(4),@$(call run,$(STREAM) flow/fill_strips.py -rd gds=$(2) -rd layer=$(layer) \
    -rd fill=$(dir $(2))fill_$(layer).gds -rd out=$(dir $(2))strips_$(layer).gds,$(3)_strips_$(layer).log)
@grep -h -E "density|rectangles" $(3)_strips_$(layer).log
)@$(call run,$(STREAM) flow/fill_gds.py -rd gds=$(2) -rd merge="$(foreach layer,$(FILL_LAYERS),$(dir $(2))fill_$(layer).gds) $(foreach layer,$(4),$(dir $(2))strips_$(layer).gds)",$(3)_fill_merge.log)
@tail -1 $(3)_fill_merge.log
endef

# Timing with the fill of a layout's GDS. The fill rectangles go into a copy of the
# layout as grounded VSS shapes, which bounds the capacitance of the floating fill, and
# both layouts are extracted and timed at the slow and fast corners in both modes. The
# report fails where any check misses with the fill. Each timing process takes one
# thread, so run it with make -j 4. Each layout gets these rules in a folder of its own:
# $(1) is the layout's final folder and $(2) the folder of its fill timing.
FILL_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FILL_TIMER := openroad -threads 1 -no_splash -exit
fill_runs = $(foreach state,bare filled,$(foreach corner,$(FILL_CORNERS),$(foreach mode,func shift,\
    $(1)/$(state)_$(corner)_$(mode).slack)))
fill_extract = FILL_STEP=extract FILL_DEF=$(1)/$(TOP).def FILL_SHAPES=$(2) FILL_SPEF_PREFIX=$(3) \
    $(FILL_TIMER) scripts/fill_timing.tcl
fill_time = FILL_STEP=time FILL_DEF=$(1)/$(TOP).def SDC_FILE=$(SDC) FILL_MODE=$(2) FILL_CORNER=$(3) \
    FILL_SPEF=$(4) FILL_REPORT=$(5) $(FILL_TIMER) scripts/fill_timing.tcl

define fill_timing_rules
$(2):
	mkdir -p $$@

# Fill rectangles of the GDS
$(2)/fill_shapes.txt $(2)/fill_counts.txt &: $(1)/$(TOP).gds scripts/fill_timing.py | $(2)
	@echo "fill shapes of $$<"
	@$$(PYTHON) scripts/fill_timing.py shapes --gds $$< --out $(2)/fill_shapes.txt --counts $(2)/fill_counts.txt

# Extraction of the layout, without and with the fill
$(foreach corner,$(FILL_CORNERS),$(2)/bare_$(corner).spef) &: $(1)/$(TOP).odb scripts/fill_timing.tcl | $(2)
	@echo "extraction of $(1) without fill"
	@$$(call run,$$(call fill_extract,$(1),,$(2)/bare),$(2)/bare_extract.log)
	@grep -E "^fill on VSS|RCX-0045" $(2)/bare_extract.log
$(foreach corner,$(FILL_CORNERS),$(2)/filled_$(corner).spef) &: $(2)/fill_shapes.txt $(1)/$(TOP).odb \
    scripts/fill_timing.tcl
	@echo "extraction of $(1) with fill"
	@$$(call run,$$(call fill_extract,$(1),$$<,$(2)/filled),$(2)/filled_extract.log)
	@grep -E "^fill on VSS|RCX-0045" $(2)/filled_extract.log

# One timing process for each layout, corner and mode
$(2)/%_func.slack: $(2)/%.spef scripts/fill_timing.tcl $(SDC_FILES)
	@echo "timing of $$*, mode func"
	@$$(call run,$$(call fill_time,$(1),func,$$(patsubst bare_%,%,$$(patsubst filled_%,%,$$*)),$$<,$$@),$$(basename $$@).log)
	@grep -E "^func " $$(basename $$@).log
$(2)/%_shift.slack: $(2)/%.spef scripts/fill_timing.tcl $(SDC_FILES)
	@echo "timing of $$*, mode shift"
	@$$(call run,$$(call fill_time,$(1),shift,$$(patsubst bare_%,%,$$(patsubst filled_%,%,$$*)),$$<,$$@),$$(basename $$@).log)
	@grep -E "^shift " $$(basename $$@).log

# Figures without and with the fill
$(2)/fill_timing.rpt: $(call fill_runs,$(2)) $(2)/fill_counts.txt scripts/fill_timing.py
	@$$(PYTHON) scripts/fill_timing.py table --dir $(2) --out $$@
endef

FILL_TIMING := $(BUILD)/fill_timing
$(eval $(call fill_timing_rules,$(FINAL),$(FILL_TIMING)))

.PHONY: fill-timing
fill-timing: $(FILL_TIMING)/fill_timing.rpt

final: gds route-check layout-picture

# Picture of the routed layout
layout-picture: $(FINAL)/layout.png
$(FINAL)/layout.png: $(FINAL)/$(TOP).odb flow/layout_picture.tcl
	@echo "layout picture"
	@$(call run,$(FLOW_ENV) PICTURE_DEF=$(FINAL)/$(TOP).def PICTURE=$@ PICTURE_WIDTH=1000 \
	    $(VIEWER) flow/layout_picture.tcl,$(BUILD)/layout_picture.log)

# Supply feed points for the static IR drop analysis: the chip feeds both ends of each
# TopMetal1 strap, as the integration notes require
power-sources: signoff/$(TOP).power.toml
signoff/$(TOP).power.toml: $(FINAL)/$(TOP).odb scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $(FINAL)/$(TOP).def --out $@ --ends

# Sign-off of the layout groups, without power, drop and the decks
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_LAYOUT := placement,macros,grid,routing,antenna,slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics
signoff-layout: $(FINAL)/$(TOP).gds signoff/$(TOP).power.toml session-source
	$(SIGNOFF) signoff/$(TOP).toml --only $(SIGNOFF_LAYOUT) --out $(SIGNOFF_OUT)

# The same with power, static drop, DRC and LVS, which take about ten minutes more
signoff-physical: $(FINAL)/$(TOP).gds signoff/$(TOP).power.toml session-source
	$(SIGNOFF) signoff/$(TOP).toml --only $(SIGNOFF_LAYOUT),power,ir,drc,lvs --out $(SIGNOFF_OUT)

clean-flow:
	rm -rf $(BUILD)

# Own checks and the CI sequence
include tools/verify.mk

# Sign-off: the whole command, then the project's own checks on the final layout
SIGNOFF_FULL_OUT := build/signoff/$(TOP)
# Give SIGNOFF_FLAGS=--record after a change that moves the main figures
SIGNOFF_FLAGS ?=
# Five lanes that share no database run side by side, each at the pinned thread count,
# and each lane's output shows when it ends: releases 1.1 to 1.4, each built on the one
# before; the 7.7 ns grade's layout with its own checks; the compact outline's; the deep
# event buffer derivative's; and the four-lane derivative's. The sign-off runs of the
# grade, the outline and the two derivatives follow, since their frozen items compare them
# with release 1.4's layout, three at a time: four side by side ran out of the machine's
# 47 GB in their DRC and LVS.
signoff: strict-source deep-source four-source
	$(MAKE) --no-print-directory -j 5 --output-sync=recurse signoff-releases grade-checks compact-checks deep-checks \
	    four-checks
	$(MAKE) --no-print-directory -j 3 --output-sync=recurse signoff-grade-run signoff-compact-run signoff-deep-run \
	    signoff-four-run

.PHONY: signoff-releases signoff-main
signoff-releases:
	$(MAKE) --no-print-directory signoff-main
	$(MAKE) --no-print-directory signoff-eco
	$(MAKE) --no-print-directory signoff-spare
	$(MAKE) --no-print-directory signoff-strict

signoff-main: final power-sources session-source
	@echo "own checks on the final layout"
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL)/$(TOP).def --settings flow/settings.tcl \
	    --pin-order flow/pin_order.txt --chains-simulated
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(FINAL)/$(TOP).v
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(FINAL)/$(TOP).v
	$(MAKE) --no-print-directory -j 4 fill-timing
	@echo "sign-off"
	$(SIGNOFF) signoff/$(TOP).toml --out $(SIGNOFF_FULL_OUT) $(SIGNOFF_FLAGS)

# Scan sessions in mid-traffic in the reset run (interface specification, section Scan):
# a patch on the committed bench for release 1.1's configuration, and one on the benches
# of releases 1.2 to 1.8, applied after each release's patches. Release 1.1's
# configuration reads a design description of its own, which differs from design.json
# only in the bench
SESSION_PATCH := tests/scan_session/bench.patch
SESSION_PATCHED_BENCH := tests/scan_session/patched_bench.patch
SESSION := build/scan_session
SESSION_BENCH := $(SESSION)/tb/crete_sll_tb.sv
.PHONY: session-source
session-source: $(SESSION)/design.json
$(SESSION_BENCH): tb/crete_sll_tb.sv $(SESSION_PATCH)
	@mkdir -p $(dir $@)
	@cd $(dir $@) && patch -s --no-backup-if-mismatch -o $(notdir $@) $(CURDIR)/tb/crete_sll_tb.sv < $(CURDIR)/$(SESSION_PATCH) || \
	    { rm -f $@; echo "failed: $(SESSION_PATCH)"; exit 1; }
	@echo "bench with scan sessions: $@"
$(SESSION)/design.json: design.json $(SESSION_BENCH) scripts/eco_design.py
	@$(PYTHON) scripts/eco_design.py --design design.json --source $(SESSION) --bench-only --out $@

# Functional ECO of release 1.2 on the routed release 1.1 layout. The patches in eco/
# change a copy of the RTL, the model, the testbench and the cases under build/eco/src,
# and the frozen synthesis script synthesizes the patched RTL. The ECO stages then edit
# the release database and save a database after each step.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SYNTH := $(ECO)/synth/$(TOP).v
ECO_FLOW := $(ECO)/flow
ECO_FINAL := $(ECO_FLOW)/final
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ECO_ENV = FLOW_DIR=$(ECO_FLOW) SDC_FILE=$(SDC) NETLIST=$(ECO_SYNTH) ECO_DIR=$(ECO_FLOW)
ECO_SOURCES := $(RTL_FILES) $(wildcard model/*.py tb/*.sv tests/*.py tests/cases/*.hex)

.PHONY: eco-source eco-synth eco-layout eco-final eco-picture eco-fill-timing signoff-eco

# Patched copy of the sources, written again only where a file's content changes
eco-source: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(ECO_PATCHES) $(SESSION_PATCHED_BENCH) $(ECO_SOURCES)
	@echo "patched sources in $(ECO_SRC)"
	@rm -rf $(ECO)/patched && mkdir -p $(ECO)/patched $(ECO_SRC)
	@cp -r rtl model tb tests $(ECO)/patched/
	@for patch in $(ECO_PATCHES) $(SESSION_PATCHED_BENCH); do \
	    patch -d $(ECO)/patched -p1 --quiet --no-backup-if-mismatch < $$patch || { echo "failed: $$patch"; exit 1; }; \
	done
	@rsync -r --checksum --delete --exclude applied --exclude design.json $(ECO)/patched/ $(ECO_SRC)/
	@rm -rf $(ECO)/patched
	@cat $(ECO_RTL) | sha256sum > $(ECO)/rtl.sum.new
	@cmp -s $(ECO)/rtl.sum.new $(ECO)/rtl.sum && rm $(ECO)/rtl.sum.new || mv $(ECO)/rtl.sum.new $(ECO)/rtl.sum
	@$(PYTHON) scripts/eco_design.py --design design.json --source $(ECO_SRC) --out $(ECO_SRC)/design.json
	@touch $@

# Patched RTL through the frozen synthesis script
eco-synth: $(ECO_SYNTH)
# The patched RTL's checksum, which changes only with the RTL's content
$(ECO)/rtl.sum: $(ECO_SRC)/applied ;
$(ECO_SYNTH): $(ECO)/rtl.sum $(SDC) tools/synth.tcl
	@mkdir -p $(dir $@)
	@echo "synthesis of the patched RTL into $@"
	@$(call run,TOP=$(TOP) SYNTH_DIR=$(dir $@) RTL_FILES="$(ECO_RTL)" SDC_FILE=$(SDC) $(SYNTHESIS),$(dir $@)synth.log)
	@grep -E "^(cells|registers|area|worst slack) " $(dir $@)synth.log

# Cells to add and connections to change, from the release netlist and the patched one
$(ECO)/changes.txt: $(FINAL)/$(TOP).odb $(ECO_SYNTH) scripts/eco_changes.py
	@echo "ECO changes from $(ECO_SYNTH)"
	@$(call run,$(PYTHON) scripts/eco_changes.py --database $(FINAL)/$(TOP).v --patched $(ECO_SYNTH) \
	    $(addprefix --liberty ,$(ECO_LIBERTY)) --out $@ --report $(ECO)/changes.rpt,$(ECO)/changes.log)
	@sed -n '3,6p;/^new registers/p;/^copied gates/p;/^nets matched/p' $(ECO)/changes.rpt

# One step a database: netlist edit, placement, scan stitching, routing, timing, views
$(ECO_FLOW):
	mkdir -p $@
$(ECO_FLOW)/eco_1_netlist.odb: $(FINAL)/$(TOP).odb $(ECO)/changes.txt flow/eco_function.tcl $(FLOW_COMMON) | $(ECO_FLOW)
	@echo "ECO step netlist"
	@$(call run,$(ECO_ENV) ECO_STEP=netlist ECO_START=$(FINAL)/$(TOP).odb ECO_CHANGES=$(ECO)/changes.txt \
	    $(PLACE_AND_ROUTE) flow/eco_function.tcl,$(ECO_FLOW)/eco_1_netlist.log)
	@grep -E "^(ECO|  removed)" $(ECO_FLOW)/eco_1_netlist.log
$(ECO_FLOW)/eco_2_place.odb: $(ECO_FLOW)/eco_1_netlist.odb
$(ECO_FLOW)/eco_3_scan.odb: $(ECO_FLOW)/eco_2_place.odb
$(ECO_FLOW)/eco_4_route.odb: $(ECO_FLOW)/eco_3_scan.odb
$(ECO_FLOW)/eco_5_timing.odb: $(ECO_FLOW)/eco_4_route.odb
$(ECO_FLOW)/eco_2_place.odb $(ECO_FLOW)/eco_3_scan.odb $(ECO_FLOW)/eco_4_route.odb $(ECO_FLOW)/eco_5_timing.odb: \
    flow/eco_function.tcl $(FLOW_COMMON)
	@echo "ECO step $(word 3,$(subst _, ,$(basename $(notdir $@))))"
	@$(call run,$(ECO_ENV) ECO_STEP=$(word 3,$(subst _, ,$(basename $(notdir $@)))) \
	    $(PLACE_AND_ROUTE) flow/eco_function.tcl,$(basename $@).log)
	@grep -E "^(ECO|  )" $(basename $@).log

# Final views of the ECO, with the constraints beside them
eco-layout: $(ECO_FINAL)/$(TOP).odb
$(ECO_FINAL)/$(TOP).odb: $(ECO_FLOW)/eco_5_timing.odb
	@echo "ECO final views"
	@$(call run,$(ECO_ENV) ECO_STEP=final $(PLACE_AND_ROUTE) flow/eco_function.tcl,$(ECO_FLOW)/eco_6_final.log)
	@grep -E "^  (slow|fast)" $(ECO_FLOW)/eco_6_final.log
	cp $(SDC) $(ECO_FINAL)/$(TOP).sdc

# GDS, routing check and picture of the ECO's layout
$(ECO_FINAL)/$(TOP).gds: $(ECO_FINAL)/$(TOP).odb flow/stream_gds.py flow/fill_gds.py
	$(call stream_and_fill,$(ECO_FINAL)/$(TOP).def,$@,$(ECO_FLOW)/9)
$(ECO_FINAL)/route_check.rpt: $(ECO_FINAL)/$(TOP).odb scripts/check_routing.tcl
	@echo "routing check of the ECO layout"
	@$(call run,$(call route_check,$(ECO_FINAL)/$(TOP).def,$(ECO_FINAL)/route_check,ROUTE_FAIL=1),$(ECO_FLOW)/9_route_check.log)
	@grep -E "^Routing markers" $(ECO_FLOW)/9_route_check.log
$(ECO_FINAL)/layout.png: $(ECO_FINAL)/$(TOP).odb flow/layout_picture.tcl
	@echo "layout picture of the ECO"
	@$(call run,$(ECO_ENV) PICTURE_DEF=$(ECO_FINAL)/$(TOP).def PICTURE=$@ PICTURE_WIDTH=1000 \
	    $(VIEWER) flow/layout_picture.tcl,$(ECO_FLOW)/layout_picture.log)
eco-final: $(ECO_FINAL)/$(TOP).gds $(ECO_FINAL)/route_check.rpt $(ECO_FINAL)/layout.png

# Pictures of the ECO for the README and the run record, committed: the new cells with
# their nets, the cells by unit and the routed layout
eco-picture: $(ECO_FINAL)/$(TOP).odb flow/eco_picture.py flow/unit_picture.py flow/layout_picture.tcl
	$(PYTHON) flow/eco_picture.py --def $(ECO_FINAL)/$(TOP).def --cells $(ECO_FLOW)/new_cells.txt \
	    --out runs/$(RUN)_eco.png --title "Release 1.2 ECO, run $(RUN)"
	@$(MAKE) --no-print-directory doc-picture PICTURE_FINAL=$(ECO_FINAL) RUN=$(RUN) -o $(ECO_FINAL)/$(TOP).odb

# Fill timing of the ECO's layout, by the same rules on its own folders
ECO_FILL_TIMING := $(ECO)/fill_timing
$(eval $(call fill_timing_rules,$(ECO_FINAL),$(ECO_FILL_TIMING)))
eco-fill-timing: $(ECO_FINAL)/$(TOP).gds
	@rm -rf $(ECO_FILL_TIMING)
	@$(MAKE) --no-print-directory -j 4 $(ECO_FILL_TIMING)/fill_timing.rpt

# Sign-off of the ECO: the project's own checks, then the command
ECO_SIGNOFF_OUT := build/signoff/crete_sll_summary_eco
signoff-eco: eco-final $(ECO_SRC)/applied
	@echo "own checks on the ECO layout"
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_FINAL)/$(TOP).def --settings flow/settings.tcl \
	    --pin-order flow/pin_order.txt --chains-simulated
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(ECO_FINAL)/$(TOP).v STITCH_REPORT=$(ECO_FLOW)/eco_3_scan.log \
	    VERIFY_DIR=$(ECO)/verify
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(ECO_FINAL)/$(TOP).v VERIFY_DIR=$(ECO)/verify
	$(MAKE) --no-print-directory eco-fill-timing
	@echo "sign-off of the ECO"
	$(SIGNOFF) signoff/crete_sll_summary_eco.toml --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Spare cells of release 1.3 on the routed release 1.2 layout. The stage places gate
# clusters and flop groups on fill sites, ties their inputs, clocks and stitches the
# flops, routes the new nets, repairs the hold that the new clock loads cost, and saves
# a database after each step.
SPARE := build/spare
SPARE_FLOW := $(SPARE)/flow
SPARE_FINAL := $(SPARE_FLOW)/final
# The layout that the stage starts from and its netlist: release 1.2's, or a speed grade's,
# the clock drivers that get no flop group (none for release 1.3), and the bounds on the
# function flops' clock spread and slew with the spares, in ns (none for release 1.3)
SPARE_BASE = $(ECO_FINAL)
SPARE_NETLIST = $(ECO_SYNTH)
SPARE_SKIP_DRIVERS =
SPARE_ENV = FLOW_DIR=$(SPARE_FLOW) SDC_FILE=$(SDC) NETLIST=$(SPARE_NETLIST) SPARE_DIR=$(SPARE_FLOW) \
    SPARE_SKIP_DRIVERS="$(SPARE_SKIP_DRIVERS)" $(if $(OUTLINE),OUTLINE_SETTINGS=$(OUTLINE)) \
    $(if $(SPARE_CLOCK_LIMITS),SPARE_CLOCK_SPREAD_LIMIT=$(word 1,$(SPARE_CLOCK_LIMITS)) \
        SPARE_CLOCK_SLEW_LIMIT=$(word 2,$(SPARE_CLOCK_LIMITS)))
SPARE_STEPS := place connect route timing

# Bounds of the specification, section Spare cells: every function cell within 200 um of
# a spare of each gate kind and within 450 um of a spare flop
SPARE_GATE_BOUND := 200
SPARE_FLOP_BOUND := 450
CELL_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

.PHONY: spare-layout spare-final spare-spread spare-spread-fault spare-fill-timing spare-picture signoff-spare

$(SPARE_FLOW):
	mkdir -p $@
$(SPARE_FLOW)/spare_1_place.odb: $(SPARE_BASE)/$(TOP).odb flow/spare_cells.tcl $(FLOW_COMMON) | $(SPARE_FLOW)
	@echo "spare step place"
	@$(call run,$(SPARE_ENV) SPARE_STEP=place SPARE_START=$(SPARE_BASE)/$(TOP).odb \
	    $(PLACE_AND_ROUTE) flow/spare_cells.tcl,$(SPARE_FLOW)/spare_1_place.log)
	@grep -E "^Spares: [0-9]+ (gate|flop)" $(SPARE_FLOW)/spare_1_place.log
$(SPARE_FLOW)/spare_2_connect.odb: $(SPARE_FLOW)/spare_1_place.odb
$(SPARE_FLOW)/spare_3_route.odb: $(SPARE_FLOW)/spare_2_connect.odb $(LAYOUT_HOOKS)
$(SPARE_FLOW)/spare_4_timing.odb: $(SPARE_FLOW)/spare_3_route.odb
$(SPARE_FLOW)/spare_2_connect.odb $(SPARE_FLOW)/spare_3_route.odb $(SPARE_FLOW)/spare_4_timing.odb: \
    flow/spare_cells.tcl $(FLOW_COMMON)
	@echo "spare step $(word 3,$(subst _, ,$(basename $(notdir $@))))"
	@$(call run,$(SPARE_ENV) SPARE_STEP=$(word 3,$(subst _, ,$(basename $(notdir $@)))) \
	    $(PLACE_AND_ROUTE) flow/spare_cells.tcl,$(basename $@).log)
	@grep -E "^(Spares|  (chain|slow|fast))" $(basename $@).log

# Final views of the layout with spares, with the constraints beside them
spare-layout: $(SPARE_FINAL)/$(TOP).odb
$(SPARE_FINAL)/$(TOP).odb: $(SPARE_FLOW)/spare_4_timing.odb
	@echo "spare final views"
	@$(call run,$(SPARE_ENV) SPARE_STEP=final $(PLACE_AND_ROUTE) flow/spare_cells.tcl,$(SPARE_FLOW)/spare_5_final.log)
	$(call standalone_sdc,$(SPARE_FINAL)/$(TOP).sdc)

# GDS, routing check and picture of the layout with spares
# An outline whose routing leaves a layer under the kit's global density gives the layer
# fill strips in SPARE_FILL_STRIPS
SPARE_FILL_STRIPS ?=
$(SPARE_FINAL)/$(TOP).gds: $(SPARE_FINAL)/$(TOP).odb flow/stream_gds.py flow/fill_gds.py \
    $(if $(SPARE_FILL_STRIPS),flow/fill_strips.py)
	$(call stream_and_fill,$(SPARE_FINAL)/$(TOP).def,$@,$(SPARE_FLOW)/9,$(SPARE_FILL_STRIPS))
$(SPARE_FINAL)/route_check.rpt: $(SPARE_FINAL)/$(TOP).odb scripts/check_routing.tcl
	@echo "routing check of the layout with spares"
	@$(call run,$(call route_check,$(SPARE_FINAL)/$(TOP).def,$(SPARE_FINAL)/route_check,ROUTE_FAIL=1),$(SPARE_FLOW)/9_route_check.log)
	@grep -E "^Routing markers" $(SPARE_FLOW)/9_route_check.log
$(SPARE_FINAL)/layout.png: $(SPARE_FINAL)/$(TOP).odb flow/layout_picture.tcl
	@echo "layout picture with spares"
	@$(call run,$(SPARE_ENV) PICTURE_DEF=$(SPARE_FINAL)/$(TOP).def PICTURE=$@ PICTURE_WIDTH=1000 \
	    $(VIEWER) flow/layout_picture.tcl,$(SPARE_FLOW)/layout_picture.log)
spare-final: $(SPARE_FINAL)/$(TOP).gds $(SPARE_FINAL)/route_check.rpt $(SPARE_FINAL)/layout.png

# Distance from every function cell to the nearest spare of each kind, against the bounds
spare-spread: $(SPARE_FINAL)/$(TOP).odb scripts/spare_cells.py
	$(PYTHON) scripts/spare_cells.py --def $(SPARE_FINAL)/$(TOP).def --lef $(CELL_LEF) \
	    spread --gate-bound $(SPARE_GATE_BOUND) --flop-bound $(SPARE_FLOP_BOUND)

# The spread check on a copy of the layout without the first gate cluster that the stage
# added to meet the bound, which it must fail. Where the lattice alone met the gate bound,
# the last flop group that the stage added to meet the flop bound is left out instead: the
# cells that it was added for have no other spare flop within the bound.
SPARE_FAULT_DEF := $(SPARE)/fault/without_cover_cluster.def
spare-spread-fault: $(SPARE_FINAL)/$(TOP).odb scripts/spare_cells.py
	@mkdir -p $(dir $(SPARE_FAULT_DEF))
	@cluster=$$(awk '$$2 == "cover" && $$1 !~ /^spare_g/ { print $$1; exit }' $(SPARE_FLOW)/clusters.txt); \
	[ -n "$$cluster" ] || cluster=$$(awk '$$2 == "cover" && $$1 ~ /^spare_g/ { last = $$1 } END { print last }' \
	    $(SPARE_FLOW)/clusters.txt); \
	[ -n "$$cluster" ] || { echo "FAIL  no cluster or flop group was added to cover"; exit 1; }; \
	grep -v -E "^ *- $${cluster}_" $(SPARE_FINAL)/$(TOP).def > $(SPARE_FAULT_DEF); \
	echo "spread check without cluster $$cluster, which must fail"; \
	if $(PYTHON) scripts/spare_cells.py --def $(SPARE_FAULT_DEF) --lef $(CELL_LEF) \
	    spread --gate-bound $(SPARE_GATE_BOUND) --flop-bound $(SPARE_FLOP_BOUND); then \
	    echo "FAIL  the spread check passed a layout without cluster $$cluster"; exit 1; \
	else \
	    echo "PASS  the spread check fails without cluster $$cluster"; \
	fi

# Fill timing of the layout with spares, by the same rules on its own folders
SPARE_FILL_TIMING := $(SPARE)/fill_timing
$(eval $(call fill_timing_rules,$(SPARE_FINAL),$(SPARE_FILL_TIMING)))
spare-fill-timing: $(SPARE_FINAL)/$(TOP).gds
	@rm -rf $(SPARE_FILL_TIMING)
	@$(MAKE) --no-print-directory -j 4 $(SPARE_FILL_TIMING)/fill_timing.rpt

# Picture of the layout with the spare clusters marked, committed with the run record
spare-picture: $(SPARE_FINAL)/$(TOP).odb flow/spare_picture.py
	$(PYTHON) flow/spare_picture.py --def $(SPARE_FINAL)/$(TOP).def --lef $(CELL_LEF) --clusters $(SPARE_FLOW)/clusters.txt \
	    --out runs/$(RUN)_spares.png --title "Release 1.3 spare cells, run $(RUN)"
	@$(MAKE) --no-print-directory doc-picture PICTURE_FINAL=$(SPARE_FINAL) RUN=$(RUN) -o $(SPARE_FINAL)/$(TOP).odb

# Sign-off of the layout with spares: the project's own checks, then the command
SPARE_SIGNOFF_OUT := build/signoff/crete_sll_spare_cells
signoff-spare: spare-checks $(ECO_SRC)/applied
	@echo "sign-off of the layout with spares"
	$(SIGNOFF) signoff/crete_sll_spare_cells.toml --out $(SPARE_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# The project's own checks on the layout with spares
.PHONY: spare-checks
spare-checks: spare-final
	@echo "own checks on the layout with spares"
	$(PYTHON) scripts/check_floorplan.py --def $(SPARE_FINAL)/$(TOP).def $(FLOORPLAN_SETTINGS) \
	    --pin-order flow/pin_order.txt --chains-simulated
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(SPARE_FINAL)/$(TOP).v \
	    STITCH_REPORT=$(SPARE_FLOW)/spare_2_connect.log VERIFY_DIR=$(SPARE)/verify
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(SPARE_FINAL)/$(TOP).v VERIFY_DIR=$(SPARE)/verify
	$(MAKE) --no-print-directory spare-spread
	$(MAKE) --no-print-directory spare-spread-fault
	$(MAKE) --no-print-directory spare-fill-timing

# Change of function of release 1.4 on the spares of release 1.3: the strict-sequence
# configuration bit. The patches in eco/strict_sequence go on top of release 1.2's, in a
# copy of the sources under build/strict/src.
STRICT := build/strict
STRICT_SRC := $(STRICT)/src
STRICT_PATCHES := $(ECO_PATCHES) eco/strict_sequence/rtl.patch eco/strict_sequence/model.patch \
    eco/strict_sequence/bench.patch
STRICT_RTL := $(patsubst rtl/%,$(STRICT_SRC)/rtl/%,$(RTL_FILES))
STRICT_SYNTH := $(STRICT)/synth/$(TOP).v

.PHONY: strict-source strict-synth

# Patched copy of the sources, written again only where a file's content changes
strict-source: $(STRICT_SRC)/applied
$(STRICT_SRC)/applied: $(STRICT_PATCHES) $(SESSION_PATCHED_BENCH) $(ECO_SOURCES) scripts/eco_design.py
	@echo "patched sources in $(STRICT_SRC)"
	@rm -rf $(STRICT)/patched && mkdir -p $(STRICT)/patched $(STRICT_SRC)
	@cp -r rtl model tb tests $(STRICT)/patched/
	@for patch in $(STRICT_PATCHES) $(SESSION_PATCHED_BENCH); do \
	    patch -d $(STRICT)/patched -p1 --quiet --no-backup-if-mismatch < $$patch || { echo "failed: $$patch"; exit 1; }; \
	done
	@rsync -r --checksum --delete --exclude applied --exclude design.json $(STRICT)/patched/ $(STRICT_SRC)/
	@rm -rf $(STRICT)/patched
	@cat $(STRICT_RTL) | sha256sum > $(STRICT)/rtl.sum.new
	@cmp -s $(STRICT)/rtl.sum.new $(STRICT)/rtl.sum && rm $(STRICT)/rtl.sum.new || mv $(STRICT)/rtl.sum.new $(STRICT)/rtl.sum
	@$(PYTHON) scripts/eco_design.py --design design.json --source $(STRICT_SRC) --out $(STRICT_SRC)/design.json
	@touch $@

# Patched RTL through the frozen synthesis script
strict-synth: $(STRICT_SYNTH)
# The patched RTL's checksum, which changes only with the RTL's content
$(STRICT)/rtl.sum: $(STRICT_SRC)/applied ;
$(STRICT_SYNTH): $(STRICT)/rtl.sum $(SDC) tools/synth.tcl
	@mkdir -p $(dir $@)
	@echo "synthesis of the release 1.4 RTL into $@"
	@$(call run,TOP=$(TOP) SYNTH_DIR=$(dir $@) RTL_FILES="$(STRICT_RTL)" SDC_FILE=$(SDC) $(SYNTHESIS),$(dir $@)synth.log)
	@grep -E "^(cells|registers|area|worst slack) " $(dir $@)synth.log

# The change itself, derived from the release 1.4 netlist against the layout with spares:
# the new registers and gates, rectified where a rewired pin deeper in an existing cone
# copies fewer gates, then mapped onto the spare kinds by synthesis and onto the nearest
# free spares within the bounds of the specification, section Spare cells
STRICT_FLOW := $(STRICT)/flow
STRICT_FINAL := $(STRICT_FLOW)/final
STRICT_ENV = FLOW_DIR=$(STRICT_FLOW) SDC_FILE=$(SDC) NETLIST=$(STRICT_SYNTH) CHANGE_DIR=$(STRICT_FLOW) \
    CHANGE_EDITS=$(STRICT)/edits.txt CHANGE_HELD_NETS=$(STRICT)/held_nets.txt
SPARE_KINDS := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 \
    sg13g2_xor2_1 sg13g2_buf_4 sg13g2_tiehi sg13g2_tielo
TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# Masks that the change keeps: Metal5 and the layers above it, which carry the grid's
# straps over the SRAMs and its TopMetal1 straps
STRICT_HELD_LAYERS := Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

# The longest chain of releases 1.2 and 1.3, which the change must not exceed, so that a
# scan load keeps its 702 cycles
STRICT_LONGEST_CHAIN := 702

.PHONY: strict-change strict-layout strict-final strict-chain-fault strict-spread strict-fill-timing strict-picture signoff-strict

$(STRICT)/changes.txt: $(SPARE_FINAL)/$(TOP).odb $(STRICT_SYNTH) scripts/eco_changes.py
	@echo "change from $(STRICT_SYNTH)"
	@$(call run,$(PYTHON) scripts/eco_changes.py --database $(SPARE_FINAL)/$(TOP).v --patched $(STRICT_SYNTH) \
	    $(addprefix --liberty ,$(ECO_LIBERTY)) --ignore 'spare_*' --prefix strict_ --relations --rectify \
	    --out $@ --report $(STRICT)/changes.rpt,$(STRICT)/changes.log)
	@grep -v -E "^  .* -> |^  .* = ~" $(STRICT)/changes.rpt
$(STRICT)/change.v $(STRICT)/change_ports.txt &: $(STRICT)/changes.txt scripts/spare_patch.py
	@$(PYTHON) scripts/spare_patch.py module --changes $< $(addprefix --liberty ,$(ECO_LIBERTY)) \
	    --out $(STRICT)/change.v --ports $(STRICT)/change_ports.txt
$(STRICT)/change_mapped.v: $(STRICT)/change.v tools/map_spares.tcl
	@echo "change mapped onto the spare kinds"
	@$(call run,SPARE_CELLS="$(SPARE_KINDS)" CHANGE_TOP=spare_change CHANGE_MODULE=$< CHANGE_MAPPED=$@ \
	    $(SPARE_MAPPING),$(STRICT)/change_mapped.log)
	@grep -o "sg13g2_[a-z0-9_]*" $@ | sort | uniq -c
$(STRICT)/held_nets.txt: $(SPARE_FINAL)/$(TOP).odb scripts/changed_layers.py
	@$(PYTHON) scripts/changed_layers.py --start $(SPARE_FINAL)/$(TOP).def --lef $(TECH_LEF) \
	    --nets-on $(STRICT_HELD_LAYERS) --out $@
$(STRICT)/edits.txt: $(STRICT)/change_mapped.v $(STRICT)/change_ports.txt $(STRICT)/held_nets.txt scripts/spare_patch.py
	@echo "spares for the change"
	@$(call run,$(PYTHON) scripts/spare_patch.py assign --def $(SPARE_FINAL)/$(TOP).def --lef $(CELL_LEF) \
	    --mapped $(STRICT)/change_mapped.v --ports $(STRICT)/change_ports.txt --changes $(STRICT)/changes.txt \
	    --held-nets $(STRICT)/held_nets.txt --gate-bound $(SPARE_GATE_BOUND) --flop-bound $(SPARE_FLOP_BOUND) \
	    --out $@ --report $(STRICT)/assign.rpt,$(STRICT)/assign.log)
	@tail -1 $(STRICT)/assign.log
strict-change: $(STRICT)/edits.txt

# One step a database: the spares wired in and the used flops stitched, the touched nets
# routed, the timing on extracted parasitics, and the final views
$(STRICT_FLOW):
	mkdir -p $@
$(STRICT_FLOW)/change_1_connect.odb: $(SPARE_FINAL)/$(TOP).odb $(STRICT)/edits.txt flow/metal_change.tcl \
    $(FLOW_COMMON) | $(STRICT_FLOW)
	@echo "change step connect"
	@$(call run,$(STRICT_ENV) CHANGE_STEP=connect CHANGE_START=$(SPARE_FINAL)/$(TOP).odb \
	    $(PLACE_AND_ROUTE) flow/metal_change.tcl,$(STRICT_FLOW)/change_1_connect.log)
	@grep -E "^(Change: [0-9]|Change: .* stitched|  chain)" $(STRICT_FLOW)/change_1_connect.log
$(STRICT_FLOW)/change_2_route.odb: $(STRICT_FLOW)/change_1_connect.odb $(LAYOUT_HOOKS)
$(STRICT_FLOW)/change_3_timing.odb: $(STRICT_FLOW)/change_2_route.odb
$(STRICT_FLOW)/change_2_route.odb $(STRICT_FLOW)/change_3_timing.odb: flow/metal_change.tcl $(FLOW_COMMON)
	@echo "change step $(word 3,$(subst _, ,$(basename $(notdir $@))))"
	@$(call run,$(STRICT_ENV) CHANGE_STEP=$(word 3,$(subst _, ,$(basename $(notdir $@)))) \
	    $(PLACE_AND_ROUTE) flow/metal_change.tcl,$(basename $@).log)
	@grep -E "^Change: ([0-9]|router|wiring|worst)" $(basename $@).log

strict-layout: $(STRICT_FINAL)/$(TOP).odb
$(STRICT_FINAL)/$(TOP).odb: $(STRICT_FLOW)/change_3_timing.odb
	@echo "change final views"
	@$(call run,$(STRICT_ENV) CHANGE_STEP=final $(PLACE_AND_ROUTE) flow/metal_change.tcl,$(STRICT_FLOW)/change_4_final.log)
	cp $(SDC) $(STRICT_FINAL)/$(TOP).sdc

# Layers whose shapes differ from the layout with spares, which fails on a held layer
$(STRICT_FINAL)/changed_layers.txt: $(STRICT_FINAL)/$(TOP).odb scripts/changed_layers.py
	@echo "layers that the change touches"
	@$(PYTHON) scripts/changed_layers.py --start $(SPARE_FINAL)/$(TOP).def --final $(STRICT_FINAL)/$(TOP).def \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --held $(STRICT_HELD_LAYERS) --out $@

# GDS of the change: the metal fill is made again on the changed metal layers alone, and
# the start layout's fill of Activ and of the other layers is taken as it is
$(STRICT_FINAL)/$(TOP).gds: $(STRICT_FINAL)/$(TOP).odb $(STRICT_FINAL)/changed_layers.txt $(SPARE_FINAL)/$(TOP).gds \
    flow/stream_gds.py flow/fill_gds.py
	@echo "GDS of $(STRICT_FINAL)/$(TOP).def"
	@$(call run,FLOW_DIR=$(BUILD) STREAM_DEF=$(STRICT_FINAL)/$(TOP).def STREAM_GDS=$@ $(STREAM) flow/stream_gds.py,$(STRICT_FLOW)/9_gds.log)
	@tail -1 $(STRICT_FLOW)/9_gds.log
	@changed=" $$(tr '\n' ' ' < $(STRICT_FINAL)/changed_layers.txt) "; pids=""; \
	for layer in $(FILL_LAYERS); do \
	    case "$$changed" in \
	    *" $$layer "*) echo "fill of $$layer made again"; \
	        $(STREAM) flow/fill_gds.py -rd gds=$@ -rd layer=$$layer -rd out=$(STRICT_FINAL)/fill_$$layer.gds \
	            > $(STRICT_FLOW)/9_fill_$$layer.log 2>&1 & pids="$$pids $$!";; \
	    *) echo "fill of $$layer kept from $(SPARE_FINAL)"; \
	        cp $(SPARE_FINAL)/fill_$$layer.gds $(STRICT_FINAL)/fill_$$layer.gds || exit 1;; \
	    esac; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for layer in $(FILL_LAYERS); do [ ! -f $(STRICT_FLOW)/9_fill_$$layer.log ] || grep -h -E "density" $(STRICT_FLOW)/9_fill_$$layer.log; done; \
	if [ $$failed -ne 0 ]; then echo "failed: see $(STRICT_FLOW)/9_fill_*.log"; exit 1; fi
	@$(call run,$(STREAM) flow/fill_gds.py -rd gds=$@ -rd merge="$(foreach layer,$(FILL_LAYERS),$(STRICT_FINAL)/fill_$(layer).gds)",$(STRICT_FLOW)/9_fill_merge.log)
	@tail -1 $(STRICT_FLOW)/9_fill_merge.log

$(STRICT_FINAL)/route_check.rpt: $(STRICT_FINAL)/$(TOP).odb scripts/check_routing.tcl
	@echo "routing check of the layout of the change"
	@$(call run,$(call route_check,$(STRICT_FINAL)/$(TOP).def,$(STRICT_FINAL)/route_check,ROUTE_FAIL=1),$(STRICT_FLOW)/9_route_check.log)
	@grep -E "^Routing markers" $(STRICT_FLOW)/9_route_check.log
$(STRICT_FINAL)/layout.png: $(STRICT_FINAL)/$(TOP).odb flow/layout_picture.tcl
	@echo "layout picture of the change"
	@$(call run,$(STRICT_ENV) PICTURE_DEF=$(STRICT_FINAL)/$(TOP).def PICTURE=$@ PICTURE_WIDTH=1000 \
	    $(VIEWER) flow/layout_picture.tcl,$(STRICT_FLOW)/layout_picture.log)
strict-final: $(STRICT_FINAL)/$(TOP).gds $(STRICT_FINAL)/route_check.rpt $(STRICT_FINAL)/layout.png

# The chain-length check with one flop less allowed, which it must fail on this layout
strict-chain-fault: $(STRICT_FINAL)/$(TOP).odb scripts/scan_check.py
	@if $(PYTHON) scripts/scan_check.py --netlist $(STRICT_FINAL)/$(TOP).v --stitch-report $(STRICT_FLOW)/change_1_connect.log \
	    --cells none --srams none --simulator none --out $(STRICT)/verify/chain_fault \
	    --longest $$(($(STRICT_LONGEST_CHAIN) - 1)); then \
	    echo "FAIL  the chain-length check passed with $$(($(STRICT_LONGEST_CHAIN) - 1)) flops allowed"; exit 1; \
	else \
	    echo "PASS  the chain-length check fails with $$(($(STRICT_LONGEST_CHAIN) - 1)) flops allowed"; \
	fi

# Spread of the spares that the change leaves, recorded against the bounds
strict-spread: $(STRICT_FINAL)/$(TOP).odb scripts/spare_cells.py
	$(PYTHON) scripts/spare_cells.py --def $(STRICT_FINAL)/$(TOP).def --lef $(CELL_LEF) \
	    spread --gate-bound $(SPARE_GATE_BOUND) --flop-bound $(SPARE_FLOP_BOUND) --used $(STRICT)/edits.txt --record

# Fill timing of the layout of the change
STRICT_FILL_TIMING := $(STRICT)/fill_timing
$(eval $(call fill_timing_rules,$(STRICT_FINAL),$(STRICT_FILL_TIMING)))
strict-fill-timing: $(STRICT_FINAL)/$(TOP).gds
	@rm -rf $(STRICT_FILL_TIMING)
	@$(MAKE) --no-print-directory -j 4 $(STRICT_FILL_TIMING)/fill_timing.rpt

# Picture of the change on the layout, committed with the run record
strict-picture: $(STRICT_FINAL)/$(TOP).odb flow/eco_picture.py
	awk '$$1 == "use" { print $$2 }' $(STRICT)/edits.txt > $(STRICT)/used_spares.txt
	$(PYTHON) flow/eco_picture.py --def $(STRICT_FINAL)/$(TOP).def --cells $(STRICT)/used_spares.txt \
	    --label "used spares" --out runs/$(RUN)_change.png --title "Release 1.4 change in metal, run $(RUN)"
	@$(MAKE) --no-print-directory doc-picture PICTURE_FINAL=$(STRICT_FINAL) RUN=$(RUN) -o $(STRICT_FINAL)/$(TOP).odb

# Sign-off of the change: the project's own checks, then the command
STRICT_SIGNOFF_OUT := build/signoff/crete_sll_strict_sequence
signoff-strict: strict-final $(STRICT_SRC)/applied
	@echo "own checks on the layout of the change"
	$(PYTHON) scripts/check_floorplan.py --def $(STRICT_FINAL)/$(TOP).def --settings flow/settings.tcl \
	    --pin-order flow/pin_order.txt --chains-simulated
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(STRICT_FINAL)/$(TOP).v \
	    STITCH_REPORT=$(STRICT_FLOW)/change_1_connect.log VERIFY_DIR=$(STRICT)/verify SCAN_LONGEST=$(STRICT_LONGEST_CHAIN)
	$(MAKE) --no-print-directory strict-chain-fault
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(STRICT_FINAL)/$(TOP).v VERIFY_DIR=$(STRICT)/verify
	$(MAKE) --no-print-directory strict-spread
	$(MAKE) --no-print-directory strict-fill-timing
	@echo "sign-off of the change"
	$(SIGNOFF) signoff/crete_sll_strict_sequence.toml --out $(STRICT_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Speed grade of 7.7 ns (release 1.5): release 1.4's function in a layout of its own, from
# a new synthesis at the grade's period, on the frozen outline, pins, pin order and grid of
# the 8.5 ns grade. The grade runs the stages above with its own constraints, sources and
# build folder: synthesis to the ECO on the routed database, then the spare stage on its
# routed layout. make grade-TARGET makes TARGET of the flow with the grade's settings, such
# as grade-place, grade-final or grade-spare-final.
GRADE := build/grade_7p7
GRADE_SDC := constraints/crete_sll_7p7.sdc
GRADE_CONFIG := signoff/crete_sll_7p7.toml
GRADE_FLOW := $(GRADE)/flow
GRADE_SPARE := $(GRADE)/spare
GRADE_FINAL := $(GRADE_SPARE)/flow/final
GRADE_POWER := signoff/crete_sll_7p7.power.toml
GRADE_SIGNOFF_OUT := build/signoff/crete_sll_7p7
GRADE_VARS = BUILD=$(GRADE_FLOW) SDC=$(GRADE_SDC) RTL_FILES="$(STRICT_RTL)" SPARE=$(GRADE_SPARE) \
    SPARE_BASE=$(GRADE_FLOW)/final SPARE_NETLIST=$(GRADE_FLOW)/$(TOP).v SPARE_SKIP_DRIVERS=sg13g2_buf_1 \
    SPARE_CLOCK_LIMITS="0.20 0.25" SRAM_CLOCK_LATE_LIMIT=0.05 \
    SIGNOFF_CONFIG=$(GRADE_CONFIG) \
    SIGNOFF_EARLY_OUT=build/signoff_early_7p7

.PHONY: signoff-grade grade-power-sources
grade-%: $(STRICT_SRC)/applied
	@$(MAKE) --no-print-directory $* $(GRADE_VARS)

# Supply feed points of the grade's final layout, as for the 8.5 ns grade, and the
# workload run at the grade's period
grade-power-sources: $(GRADE_POWER)
$(GRADE_POWER): $(GRADE_FINAL)/$(TOP).odb scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $(GRADE_FINAL)/$(TOP).def --out $@ --ends --workload "test=workload +period_ns=7.7"

# The grade's bounds on the clock tree seen to fail: the tree step on a copy of the placed
# database with the macro clocks allowed to arrive 0.05 ns before their earliest
# read-data register at the latest, and the spare timing step on a copy of the routed
# spares with the function flops' clock spread bounded to 0.15 ns. Both must stop.
GRADE_FAULT := $(GRADE)/fault
.PHONY: grade-clock-faults
grade-clock-faults: $(STRICT_SRC)/applied
	@$(MAKE) --no-print-directory spare-final $(GRADE_VARS)
	@rm -rf $(GRADE_FAULT) && mkdir -p $(GRADE_FAULT)/flow $(GRADE_FAULT)/spare
	@cp $(GRADE_FLOW)/3_place.odb $(GRADE_FAULT)/flow/
	@cp $(GRADE_SPARE)/flow/spare_3_route.odb $(GRADE_SPARE)/flow/clusters.txt $(GRADE_FAULT)/spare/
	@if FLOW_DIR=$(GRADE_FAULT)/flow SDC_FILE=$(GRADE_SDC) SRAM_CLOCK_LATE_LIMIT=-0.05 \
	    $(PLACE_AND_ROUTE) flow/cts.tcl > $(GRADE_FAULT)/cts.log 2>&1; then \
	    echo "FAIL  the tree step passed with the macro clocks bounded to -0.05 ns"; exit 1; \
	fi; grep -q "after its earliest read-data register" $(GRADE_FAULT)/cts.log || \
	    { echo "FAIL  the tree step stopped for another reason: see $(GRADE_FAULT)/cts.log"; exit 1; }; \
	echo "PASS  the tree step stops with the macro clocks bounded to -0.05 ns"
	@if FLOW_DIR=$(GRADE_FAULT)/spare SDC_FILE=$(GRADE_SDC) SPARE_DIR=$(GRADE_FAULT)/spare SPARE_STEP=timing \
	    SPARE_CLOCK_SPREAD_LIMIT=0.15 $(PLACE_AND_ROUTE) flow/spare_cells.tcl > $(GRADE_FAULT)/spare_timing.log 2>&1; then \
	    echo "FAIL  the spare timing step passed with the clock spread bounded to 0.15 ns"; exit 1; \
	fi; grep -q "over the limit SPARE_CLOCK_SPREAD_LIMIT" $(GRADE_FAULT)/spare_timing.log || \
	    { echo "FAIL  the spare timing step stopped for another reason: see $(GRADE_FAULT)/spare_timing.log"; exit 1; }; \
	echo "PASS  the spare timing step stops with the clock spread bounded to 0.15 ns"

# Sign-off of the grade: the project's own checks on the final layout with spares, then
# the command, whose frozen items read release 1.4's layout
.PHONY: grade-checks signoff-grade-run
signoff-grade: grade-checks
	@$(MAKE) --no-print-directory signoff-grade-run
grade-checks: $(STRICT_SRC)/applied
	@$(MAKE) --no-print-directory spare-checks $(GRADE_VARS)
	@$(MAKE) --no-print-directory grade-clock-faults
	@$(MAKE) --no-print-directory $(GRADE_POWER)
signoff-grade-run: $(STRICT_SRC)/applied $(STRICT_FINAL)/$(TOP).odb
	@echo "sign-off of the 7.7 ns grade"
	$(SIGNOFF) $(GRADE_CONFIG) --out $(GRADE_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Pictures of the grade's layout for the run record, committed: the cells by unit with the
# spare clusters, and the routed layout
.PHONY: grade-picture
grade-picture: $(GRADE_FINAL)/$(TOP).odb flow/unit_picture.py flow/layout_picture.tcl
	$(PYTHON) flow/unit_picture.py --def $(GRADE_FINAL)/$(TOP).def --out runs/$(RUN)_units.png --width 640 \
	    --title "Crete-SLL 7.7 ns grade, cells by unit, run $(RUN)"
	@$(call run,FLOW_DIR=$(GRADE_FLOW) PICTURE_DEF=$(GRADE_FINAL)/$(TOP).def PICTURE=runs/$(RUN)_routed.png \
	    PICTURE_WIDTH=800 $(VIEWER) flow/layout_picture.tcl,$(GRADE)/grade_picture.log)

# Compact outline (release 1.6): release 1.4's function and 8.5 ns grade on a 3:2 outline of
# at most four fifths of the area, with the 1P SRAMs flush with the north edge. The
# outline runs the stages above with its own settings (flow/compact.tcl), release 1.4's
# sources and its own build folder: synthesis to the ECO on the routed database, then the
# spare stage on its routed layout. make compact-TARGET makes TARGET of the flow with the
# outline's settings, such as compact-place, compact-final or compact-spare-final.
COMPACT := build/compact
COMPACT_OUTLINE := flow/compact.tcl
COMPACT_CONFIG := signoff/crete_sll_compact.toml
COMPACT_FLOW := $(COMPACT)/flow
COMPACT_SPARE := $(COMPACT)/spare
COMPACT_FINAL := $(COMPACT_SPARE)/flow/final
COMPACT_POWER := signoff/crete_sll_compact.power.toml
COMPACT_SIGNOFF_OUT := build/signoff/crete_sll_compact
COMPACT_VARS = BUILD=$(COMPACT_FLOW) SDC=$(BLOCK_SDC) RTL_FILES="$(STRICT_RTL)" OUTLINE=$(COMPACT_OUTLINE) \
    SPARE=$(COMPACT_SPARE) SPARE_BASE=$(COMPACT_FLOW)/final SPARE_NETLIST=$(COMPACT_FLOW)/$(TOP).v \
    SPARE_SKIP_DRIVERS=sg13g2_buf_1 SPARE_CLOCK_LIMITS="0.20 0.25" SRAM_CLOCK_LATE_LIMIT=0.05 \
    SPARE_FILL_STRIPS=Metal2 SIGNOFF_CONFIG=$(COMPACT_CONFIG) SIGNOFF_EARLY_OUT=build/signoff_early_compact

.PHONY: signoff-compact compact-power-sources compact-outline-fault compact-record-pictures
compact-%: $(STRICT_SRC)/applied
	@$(MAKE) --no-print-directory $* $(COMPACT_VARS)

# Supply feed points of the outline's final layout: both ends of each TopMetal1 strap
compact-power-sources: $(COMPACT_POWER)
$(COMPACT_POWER): $(COMPACT_FINAL)/$(TOP).odb scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $(COMPACT_FINAL)/$(TOP).def --out $@ --ends

# The floorplan check with the outline's settings on release 1.4's layout, whose die is a
# quarter larger than the outline allows: the outline item must fail
compact-outline-fault: $(STRICT_FINAL)/$(TOP).odb scripts/check_floorplan.py
	@mkdir -p $(COMPACT)
	@if $(PYTHON) scripts/check_floorplan.py --def $(STRICT_FINAL)/$(TOP).def --settings flow/settings.tcl \
	    --settings $(COMPACT_OUTLINE) --pin-order flow/pin_order.txt --chains-simulated > $(COMPACT)/outline_fault.log 2>&1; then \
	    echo "FAIL  the floorplan check passed release 1.4's die under the compact outline's settings"; exit 1; \
	fi; grep -q "^FAIL  outline" $(COMPACT)/outline_fault.log || \
	    { echo "FAIL  the floorplan check failed for another reason: see $(COMPACT)/outline_fault.log"; exit 1; }; \
	grep "^FAIL  outline" $(COMPACT)/outline_fault.log; \
	echo "PASS  the floorplan check fails release 1.4's die under the compact outline's settings"

# Sign-off of the outline: the project's own checks on the final layout with spares, then
# the command, whose frozen items and the outline's fault read release 1.4's layout
.PHONY: compact-checks signoff-compact-run
signoff-compact: compact-checks
	@$(MAKE) --no-print-directory signoff-compact-run
compact-checks: $(STRICT_SRC)/applied
	@$(MAKE) --no-print-directory spare-checks $(COMPACT_VARS)
	@$(MAKE) --no-print-directory $(COMPACT_POWER)
signoff-compact-run: $(STRICT_SRC)/applied $(STRICT_FINAL)/$(TOP).odb
	@$(MAKE) --no-print-directory compact-outline-fault
	@echo "sign-off of the compact outline"
	$(SIGNOFF) $(COMPACT_CONFIG) --out $(COMPACT_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Pictures of the outline's layout for the run record, committed: the cells by unit with
# the spare clusters, and the routed layout
compact-record-pictures: $(COMPACT_FINAL)/$(TOP).odb flow/unit_picture.py flow/layout_picture.tcl
	$(PYTHON) flow/unit_picture.py --def $(COMPACT_FINAL)/$(TOP).def --out runs/$(RUN)_units.png --width 640 \
	    --title "Crete-SLL compact outline, cells by unit, run $(RUN)"
	@$(call run,FLOW_DIR=$(COMPACT_FLOW) PICTURE_DEF=$(COMPACT_FINAL)/$(TOP).def PICTURE=runs/$(RUN)_routed.png \
	    PICTURE_WIDTH=800 $(VIEWER) flow/layout_picture.tcl,$(COMPACT)/compact_picture.log)

# Power of the last sign-off run by kind and by unit
power-breakdown: $(SIGNOFF_FULL_OUT)/power/instances.tsv scripts/power_breakdown.py scripts/cell_count.py
	$(PYTHON) scripts/power_breakdown.py --instances $< --run $(RUN)

# Clock tree by corner on the last sign-off's parasitics: cells, gates, insertion and skew
CLOCK_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
clock-tree-report: $(FINAL)/$(TOP).v scripts/clock_tree_report.tcl
	@for corner in $(CLOCK_CORNERS); do \
	    CORNER=$$corner NETLIST=$(FINAL)/$(TOP).v SPEF=$(SIGNOFF_FULL_OUT)/parasitics/$$corner.spef SDC=$(SDC) \
	        sta -no_splash -exit scripts/clock_tree_report.tcl > $(BUILD)/clock_tree_$$corner.log 2>&1 || \
	        { tail -5 $(BUILD)/clock_tree_$$corner.log; exit 1; }; \
	    grep -E "^(corner|  )" $(BUILD)/clock_tree_$$corner.log; \
	done

# Hand-off views for the chip, from copies of the final layout: GDS, abstract, netlist,
# pin order, constraints by mode, and a timing view and parasitics for each corner
HANDOFF := build/handoff
HANDOFF_FINAL ?= $(FINAL)
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_ENV = $(FLOW_ENV) HANDOFF_DIR=$(HANDOFF) SIGNOFF_SPEF_DIR=$(SIGNOFF_FULL_OUT)/parasitics
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v .sdc _shift.sdc _pin_order.txt) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF)/$(TOP)_$(corner).spef)
HANDOFF_SDC_CHECKS := $(HANDOFF)/check_func.log $(HANDOFF)/check_shift.log
HANDOFF_CHECKS := $(HANDOFF)/check_abstract.log $(HANDOFF_SDC_CHECKS) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/check_$(corner).log)
ABSTRACT_READER := openroad -threads $(THREADS) -no_splash -exit
TIMING_READER := sta -no_splash -exit

# Hand-off of release 1.4: the views of the layout of the change, on its sign-off
# parasitics, with the list of spares and the used ones marked, and the views of release
# 1.3 beside them. The abstract and pin order must not change but for the antenna
# figures of evt_data[60], which release 1.4 reads for the first time, and the
# differences of the netlist and the timing views are listed.
HANDOFF_BASE := build/handoff_1_3
handoff: strict-final
	@rm -rf $(HANDOFF) $(HANDOFF_BASE)
	@$(MAKE) --no-print-directory handoff-views HANDOFF_FINAL=$(STRICT_FINAL) SIGNOFF_FULL_OUT=$(STRICT_SIGNOFF_OUT) \
	    -o $(STRICT_FINAL)/$(TOP).odb -o $(STRICT_FINAL)/$(TOP).gds
	@$(MAKE) --no-print-directory handoff-views HANDOFF=$(HANDOFF_BASE) HANDOFF_FINAL=$(SPARE_FINAL) \
	    SIGNOFF_FULL_OUT=$(SPARE_SIGNOFF_OUT) -o $(SPARE_FINAL)/$(TOP).odb -o $(SPARE_FINAL)/$(TOP).gds
	@$(PYTHON) scripts/handoff_compare.py --base $(HANDOFF_BASE) --new $(HANDOFF) --top $(TOP) --first-read "evt_data[60]"
	@$(PYTHON) scripts/spare_cells.py --def $(STRICT_FINAL)/$(TOP).def --lef $(CELL_LEF) \
	    list --out $(HANDOFF)/$(TOP)_spares.tsv --used $(STRICT)/edits.txt
	@$(MAKE) --no-print-directory handoff-grade
	@$(MAKE) --no-print-directory handoff-compact
	@$(MAKE) --no-print-directory handoff-deep
	@$(MAKE) --no-print-directory handoff-four

# Hand-off of the 7.7 ns grade (release 1.5): its views on its own sign-off parasitics and
# its spare list. Pins and pin order must equal release 1.4's, so that the chip takes either
# grade in the same place; the obstructions, antenna figures, netlist and arcs are listed.
HANDOFF_GRADE := build/handoff_7p7
.PHONY: handoff-grade
handoff-grade: $(STRICT_SRC)/applied
	@$(MAKE) --no-print-directory spare-final $(GRADE_VARS)
	@rm -rf $(HANDOFF_GRADE)
	@$(MAKE) --no-print-directory handoff-views $(GRADE_VARS) HANDOFF=$(HANDOFF_GRADE) HANDOFF_FINAL=$(GRADE_FINAL) \
	    SIGNOFF_FULL_OUT=$(GRADE_SIGNOFF_OUT) -o $(GRADE_FINAL)/$(TOP).odb -o $(GRADE_FINAL)/$(TOP).gds
	@$(PYTHON) scripts/handoff_compare.py --base $(HANDOFF) --new $(HANDOFF_GRADE) --top $(TOP) \
	    --new-layout "the grade has a placement and routing of its own"
	@$(PYTHON) scripts/spare_cells.py --def $(GRADE_FINAL)/$(TOP).def --lef $(CELL_LEF) \
	    list --out $(HANDOFF_GRADE)/$(TOP)_spares.tsv

# Hand-off of the compact outline (release 1.6): its views on its own sign-off parasitics
# and its spare list. Pin names, order, edges, layer and shapes and the pin order file
# must equal release 1.4's; the size, pin positions, straps, obstructions, antenna
# figures, netlist and arcs are listed.
HANDOFF_COMPACT := build/handoff_compact
.PHONY: handoff-compact
handoff-compact: $(STRICT_SRC)/applied
	@$(MAKE) --no-print-directory spare-final $(COMPACT_VARS)
	@rm -rf $(HANDOFF_COMPACT)
	@$(MAKE) --no-print-directory handoff-views $(COMPACT_VARS) HANDOFF=$(HANDOFF_COMPACT) HANDOFF_FINAL=$(COMPACT_FINAL) \
	    SIGNOFF_FULL_OUT=$(COMPACT_SIGNOFF_OUT) -o $(COMPACT_FINAL)/$(TOP).odb -o $(COMPACT_FINAL)/$(TOP).gds
	@$(PYTHON) scripts/handoff_compare.py --base $(HANDOFF) --new $(HANDOFF_COMPACT) --top $(TOP) \
	    --new-outline "the compact outline has a floorplan, placement and routing of its own"
	@$(PYTHON) scripts/spare_cells.py --def $(COMPACT_FINAL)/$(TOP).def --lef $(CELL_LEF) \
	    list --out $(HANDOFF_COMPACT)/$(TOP)_spares.tsv

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@echo "hand-off views in $(HANDOFF)"
	@cd $(HANDOFF) && ls -l $(notdir $(HANDOFF_VIEWS)) | awk '{ printf "  %-36s %11d bytes\n", $$9, $$5 }'
	@grep -h -E "^(Parasitics: (sign|own)|Corner )" $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/handoff_$(corner).log)
	@grep -h -E "^(PASS|FAIL) " $(HANDOFF_CHECKS)

$(HANDOFF):
	mkdir -p $@

# Copies of the final layout, netlist and pin order
$(HANDOFF)/$(TOP).odb: $(HANDOFF_FINAL)/$(TOP).odb | $(HANDOFF)
	cp -p $< $@
$(HANDOFF)/$(TOP).gds: $(HANDOFF_FINAL)/$(TOP).gds | $(HANDOFF)
	cp $< $@
$(HANDOFF)/$(TOP).v: $(HANDOFF_FINAL)/$(TOP).v | $(HANDOFF)
	cp $< $@
$(HANDOFF)/$(TOP)_pin_order.txt: flow/pin_order.txt | $(HANDOFF)
	cp $< $@

# Constraints of the timing views: write_timing_model would count a port's driving
# cell into every arc, and the chip drives the ports with its own cells
$(HANDOFF)/$(TOP)_views.sdc: $(SDC_FILES) | $(HANDOFF)
	$(call standalone_sdc,$@.all)
	sed '/set_driving_cell/d' $@.all > $@ && rm $@.all

# Timing view and parasitics, one corner per session
$(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.spef: $(HANDOFF)/$(TOP).odb $(HANDOFF)/$(TOP)_views.sdc \
    flow/handoff.tcl flow/settings.tcl $(wildcard $(SIGNOFF_FULL_OUT)/parasitics/*.spef)
	@echo "timing view, corner $*"
	@$(call run,$(HANDOFF_ENV) HANDOFF_CORNER=$* $(PLACE_AND_ROUTE) flow/handoff.tcl,$(HANDOFF)/handoff_$*.log)

# Abstract and constraints by mode, resolved at the slow corner
$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).sdc &: $(HANDOFF)/$(TOP)_slow_1p08V_125C.spef $(SDC_FILES) \
    flow/handoff.tcl flow/settings.tcl
	@echo "abstract and constraints, mode func"
	@$(call run,$(HANDOFF_ENV) HANDOFF_CORNER=slow_1p08V_125C HANDOFF_MODE=func $(PLACE_AND_ROUTE) flow/handoff.tcl,$(HANDOFF)/handoff_func.log)
$(HANDOFF)/$(TOP)_shift.sdc: $(HANDOFF)/$(TOP)_slow_1p08V_125C.spef $(SDC_FILES) flow/handoff.tcl flow/settings.tcl
	@echo "constraints, mode shift"
	@$(call run,$(HANDOFF_ENV) HANDOFF_CORNER=slow_1p08V_125C HANDOFF_MODE=shift $(PLACE_AND_ROUTE) flow/handoff.tcl,$(HANDOFF)/handoff_shift.log)

# Read the abstract back against the final DEF, the constraints onto the netlist, and
# each timing view in the timer
$(HANDOFF)/check_abstract.log: $(HANDOFF)/$(TOP).lef $(HANDOFF_FINAL)/$(TOP).def scripts/check_abstract.tcl
	@$(call run,$(FLOW_ENV) ABSTRACT_LEF=$< FINAL_DEF=$(HANDOFF_FINAL)/$(TOP).def $(ABSTRACT_READER) scripts/check_abstract.tcl,$@)
$(HANDOFF)/check_%.log: $(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP).v flow/pin_order.txt scripts/check_timing_view.tcl
	@$(call run,$(FLOW_ENV) TIMING_VIEW=$< NETLIST=$(HANDOFF)/$(TOP).v PIN_ORDER=flow/pin_order.txt \
	    $(TIMING_READER) scripts/check_timing_view.tcl,$@)
$(HANDOFF)/check_func.log: $(HANDOFF)/$(TOP).sdc
$(HANDOFF)/check_shift.log: $(HANDOFF)/$(TOP)_shift.sdc
$(HANDOFF_SDC_CHECKS): $(HANDOFF)/check_%.log: $(HANDOFF)/$(TOP).v scripts/check_constraints.tcl
	@$(call run,$(FLOW_ENV) CHECK_SDC=$(filter %.sdc,$^) NETLIST=$(HANDOFF)/$(TOP).v \
	    $(TIMING_READER) scripts/check_constraints.tcl,$@)

# Pictures for the README and the run record, committed: the cells by unit with the
# SRAMs by role, and the routed layout
RUN ?= F7
PICTURE_FINAL ?= $(FINAL)
doc-picture: $(PICTURE_FINAL)/$(TOP).odb flow/unit_picture.py flow/layout_picture.tcl
	$(PYTHON) flow/unit_picture.py --def $(PICTURE_FINAL)/$(TOP).def --out doc/layout.png --width 640 \
	    --title "Crete-SLL cells by unit, run $(RUN)"
	@$(call run,$(FLOW_ENV) PICTURE_DEF=$(PICTURE_FINAL)/$(TOP).def PICTURE=runs/$(RUN)_routed.png PICTURE_WIDTH=800 \
	    $(VIEWER) flow/layout_picture.tcl,$(BUILD)/doc_picture.log)

# Deep event buffer derivative (release 1.7): release 1.4's function with a weak-event
# buffer of 1024 words on RM_IHPSG13_1P_1024x64_c2_bm_bist, in release 1.4's outline, pins
# and straps. Its patches in eco/deep_buffer go on top of release 1.4's, in a copy of the
# sources under build/deep_buffer/src, where only the files whose content changes are
# written again, so that a new testbench case does not start the layout again.
DEEP := build/deep_buffer
DEEP_SRC := $(DEEP)/src
DEEP_PATCHES := $(STRICT_PATCHES) $(addprefix eco/deep_buffer/,rtl.patch model.patch sram_model.patch bench.patch)
DEEP_RTL := $(patsubst rtl/%,$(DEEP_SRC)/rtl/%,$(RTL_FILES))
DEEP_EVENT_BUFFER := RM_IHPSG13_1P_1024x64_c2_bm_bist

.PHONY: deep-source
deep-source: $(DEEP_SRC)/applied
$(DEEP_SRC)/applied: $(DEEP_PATCHES) $(SESSION_PATCHED_BENCH) $(ECO_SOURCES) scripts/eco_design.py
	@echo "patched sources in $(DEEP_SRC)"
	@rm -rf $(DEEP)/patched && mkdir -p $(DEEP)/patched $(DEEP_SRC)
	@cp -r rtl model tb tests $(DEEP)/patched/
	@for patch in $(DEEP_PATCHES) $(SESSION_PATCHED_BENCH); do \
	    patch -d $(DEEP)/patched -p1 --quiet --no-backup-if-mismatch < $$patch || { echo "failed: $$patch"; exit 1; }; \
	done
	@rsync -r --checksum --delete --exclude applied --exclude design.json $(DEEP)/patched/ $(DEEP_SRC)/
	@rm -rf $(DEEP)/patched
	@$(PYTHON) scripts/eco_design.py --design design.json --source $(DEEP_SRC) --out $(DEEP_SRC)/design.json \
	    --macro RM_IHPSG13_1P_512x64_c2_bm_bist=$(DEEP_EVENT_BUFFER)
	@touch $@

# The derivative runs the stages above with its own settings (flow/deep_buffer.tcl), its
# patched sources, its SRAM masters and its own build folder: synthesis to the ECO on the
# routed database, then the spare stage on its routed layout. make deep-TARGET makes
# TARGET of the flow with the derivative's settings, such as deep-place, deep-final or
# deep-spare-final.
DEEP_OUTLINE := flow/deep_buffer.tcl
DEEP_CONFIG := signoff/crete_sll_deep_buffer.toml
DEEP_FLOW := $(DEEP)/flow
DEEP_SPARE := $(DEEP)/spare
DEEP_FINAL := $(DEEP_SPARE)/flow/final
DEEP_POWER := signoff/crete_sll_deep_buffer.power.toml
DEEP_SIGNOFF_OUT := build/signoff/crete_sll_deep_buffer
DEEP_SRAM_MASTERS := RM_IHPSG13_2P_512x32_c2_bm_bist $(DEEP_EVENT_BUFFER) RM_IHPSG13_1P_256x64_c2_bm_bist
DEEP_VARS = BUILD=$(DEEP_FLOW) SDC=$(BLOCK_SDC) RTL_FILES="$(DEEP_RTL)" OUTLINE=$(DEEP_OUTLINE) \
    SRAM_MASTERS="$(DEEP_SRAM_MASTERS)" \
    SPARE=$(DEEP_SPARE) SPARE_BASE=$(DEEP_FLOW)/final SPARE_NETLIST=$(DEEP_FLOW)/$(TOP).v \
    SPARE_SKIP_DRIVERS=sg13g2_buf_1 SPARE_CLOCK_LIMITS="0.20 0.25" SRAM_CLOCK_LATE_LIMIT=0.05 \
    SIGNOFF_CONFIG=$(DEEP_CONFIG) SIGNOFF_EARLY_OUT=build/signoff_early_deep_buffer

deep-%: $(DEEP_SRC)/applied
	@$(MAKE) --no-print-directory $* $(DEEP_VARS)

# Supply feed points of the derivative's final layout: both ends of each TopMetal1 strap,
# which stand where release 1.4's do
.PHONY: deep-power-sources deep-clock-faults deep-checks signoff-deep signoff-deep-run deep-record-pictures
deep-power-sources: $(DEEP_POWER)
$(DEEP_POWER): $(DEEP_FINAL)/$(TOP).odb scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $(DEEP_FINAL)/$(TOP).def --out $@ --ends

# The derivative's bounds on the clock tree seen to fail: the tree step on a copy of the
# placed database with the event buffer's clock allowed 0 to 0.05 ns ahead of its read-data
# registers, and then required 0.25 to 0.30 ns ahead, and the spare timing step on a copy
# of the routed spares with the function flops' clock spread bounded to 0.15 ns. All three
# must stop.
DEEP_FAULT := $(DEEP)/fault
deep-clock-faults: $(DEEP_SRC)/applied
	@$(MAKE) --no-print-directory spare-final $(DEEP_VARS)
	@rm -rf $(DEEP_FAULT) && mkdir -p $(DEEP_FAULT)/flow $(DEEP_FAULT)/spare
	@cp $(DEEP_FLOW)/3_place.odb $(DEEP_FAULT)/flow/
	@cp $(DEEP_SPARE)/flow/spare_3_route.odb $(DEEP_SPARE)/flow/clusters.txt $(DEEP_FAULT)/spare/
	@{ echo "source $(DEEP_OUTLINE)"; echo "set early_clock_window {0.00 0.05}"; } > $(DEEP_FAULT)/early_limit.tcl
	@if FLOW_DIR=$(DEEP_FAULT)/flow SDC_FILE=$(BLOCK_SDC) SRAM_CLOCK_LATE_LIMIT=0.05 OUTLINE_SETTINGS=$(DEEP_FAULT)/early_limit.tcl \
	    $(PLACE_AND_ROUTE) flow/cts.tcl > $(DEEP_FAULT)/cts.log 2>&1; then \
	    echo "FAIL  the tree step passed with the event buffer's early clock bounded to 0.05 ns"; exit 1; \
	fi; grep -q "before its earliest read-data register, outside" $(DEEP_FAULT)/cts.log || \
	    { echo "FAIL  the tree step stopped for another reason: see $(DEEP_FAULT)/cts.log"; exit 1; }; \
	echo "PASS  the tree step stops with the event buffer's clock allowed 0 to 0.05 ns ahead"
	@{ echo "source $(DEEP_OUTLINE)"; echo "set early_clock_window {0.25 0.30}"; } > $(DEEP_FAULT)/early_least.tcl
	@if FLOW_DIR=$(DEEP_FAULT)/flow SDC_FILE=$(BLOCK_SDC) SRAM_CLOCK_LATE_LIMIT=0.05 OUTLINE_SETTINGS=$(DEEP_FAULT)/early_least.tcl \
	    $(PLACE_AND_ROUTE) flow/cts.tcl > $(DEEP_FAULT)/cts_least.log 2>&1; then \
	    echo "FAIL  the tree step passed with the event buffer's clock required 0.25 to 0.30 ns ahead"; exit 1; \
	fi; grep -q "before its earliest read-data register, outside" $(DEEP_FAULT)/cts_least.log || \
	    { echo "FAIL  the tree step stopped for another reason: see $(DEEP_FAULT)/cts_least.log"; exit 1; }; \
	echo "PASS  the tree step stops with the event buffer's clock required 0.25 to 0.30 ns ahead"
	@if FLOW_DIR=$(DEEP_FAULT)/spare SDC_FILE=$(BLOCK_SDC) SPARE_DIR=$(DEEP_FAULT)/spare SPARE_STEP=timing \
	    OUTLINE_SETTINGS=$(DEEP_OUTLINE) SPARE_CLOCK_SPREAD_LIMIT=0.15 \
	    $(PLACE_AND_ROUTE) flow/spare_cells.tcl > $(DEEP_FAULT)/spare_timing.log 2>&1; then \
	    echo "FAIL  the spare timing step passed with the clock spread bounded to 0.15 ns"; exit 1; \
	fi; grep -q "over the limit SPARE_CLOCK_SPREAD_LIMIT" $(DEEP_FAULT)/spare_timing.log || \
	    { echo "FAIL  the spare timing step stopped for another reason: see $(DEEP_FAULT)/spare_timing.log"; exit 1; }; \
	echo "PASS  the spare timing step stops with the clock spread bounded to 0.15 ns"

# Sign-off of the derivative: the project's own checks on the final layout with spares,
# then the command, whose frozen items read release 1.4's layout
signoff-deep: deep-checks
	@$(MAKE) --no-print-directory signoff-deep-run
deep-checks: $(DEEP_SRC)/applied
	@$(MAKE) --no-print-directory spare-checks $(DEEP_VARS)
	@$(MAKE) --no-print-directory deep-clock-faults
	@$(MAKE) --no-print-directory $(DEEP_POWER)
signoff-deep-run: $(DEEP_SRC)/applied $(STRICT_FINAL)/$(TOP).odb
	@echo "sign-off of the deep event buffer derivative"
	$(SIGNOFF) $(DEEP_CONFIG) --out $(DEEP_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Pictures of the derivative's layout for the run record, committed: the cells by unit
# with the spare clusters, and the routed layout
deep-record-pictures: $(DEEP_FINAL)/$(TOP).odb flow/unit_picture.py flow/layout_picture.tcl
	$(PYTHON) flow/unit_picture.py --def $(DEEP_FINAL)/$(TOP).def --out runs/$(RUN)_units.png --width 640 \
	    --title "Crete-SLL deep event buffer, cells by unit, run $(RUN)"
	@$(call run,FLOW_DIR=$(DEEP_FLOW) PICTURE_DEF=$(DEEP_FINAL)/$(TOP).def PICTURE=runs/$(RUN)_routed.png \
	    PICTURE_WIDTH=800 SRAM_MASTERS="$(DEEP_SRAM_MASTERS)" $(VIEWER) flow/layout_picture.tcl,$(DEEP)/deep_picture.log)

# Hand-off of the derivative (release 1.7): its views on its own sign-off parasitics and
# its spare list. Pins, pin order and size must equal release 1.4's, so that the chip
# takes it in release 1.4's place; the obstructions, antenna figures, netlist and arcs
# are listed.
HANDOFF_DEEP := build/handoff_deep_buffer
.PHONY: handoff-deep
handoff-deep: $(DEEP_SRC)/applied
	@$(MAKE) --no-print-directory spare-final $(DEEP_VARS)
	@rm -rf $(HANDOFF_DEEP)
	@$(MAKE) --no-print-directory handoff-views $(DEEP_VARS) HANDOFF=$(HANDOFF_DEEP) HANDOFF_FINAL=$(DEEP_FINAL) \
	    SIGNOFF_FULL_OUT=$(DEEP_SIGNOFF_OUT) -o $(DEEP_FINAL)/$(TOP).odb -o $(DEEP_FINAL)/$(TOP).gds
	@$(PYTHON) scripts/handoff_compare.py --base $(HANDOFF) --new $(HANDOFF_DEEP) --top $(TOP) \
	    --new-layout "the derivative has a taller event buffer and a placement and routing of its own"
	@$(PYTHON) scripts/spare_cells.py --def $(DEEP_FINAL)/$(TOP).def --lef $(CELL_LEF) \
	    list --out $(HANDOFF_DEEP)/$(TOP)_spares.tsv

# Four-lane derivative (release 1.8): release 1.4's function with four vote lanes instead
# of two, at about twice the event rate, in release 1.4's outline, pins and straps. Its
# patches in eco/four_lanes go on top of release 1.4's, in a copy of the sources under
# build/four_lanes/src, where only the files whose content changes are written again.
FOUR := build/four_lanes
FOUR_SRC := $(FOUR)/src
FOUR_PATCHES := $(STRICT_PATCHES) $(addprefix eco/four_lanes/,rtl.patch bench.patch)
FOUR_RTL := $(patsubst rtl/%,$(FOUR_SRC)/rtl/%,$(RTL_FILES))

.PHONY: four-source
four-source: $(FOUR_SRC)/applied
$(FOUR_SRC)/applied: $(FOUR_PATCHES) $(SESSION_PATCHED_BENCH) $(ECO_SOURCES) scripts/eco_design.py
	@echo "patched sources in $(FOUR_SRC)"
	@rm -rf $(FOUR)/patched && mkdir -p $(FOUR)/patched $(FOUR_SRC)
	@cp -r rtl model tb tests $(FOUR)/patched/
	@for patch in $(FOUR_PATCHES) $(SESSION_PATCHED_BENCH); do \
	    patch -d $(FOUR)/patched -p1 --quiet --no-backup-if-mismatch < $$patch || { echo "failed: $$patch"; exit 1; }; \
	done
	@rsync -r --checksum --delete --exclude applied --exclude design.json $(FOUR)/patched/ $(FOUR_SRC)/
	@rm -rf $(FOUR)/patched
	@$(PYTHON) scripts/eco_design.py --design design.json --source $(FOUR_SRC) --out $(FOUR_SRC)/design.json
	@touch $@

# The derivative runs the stages above with its own settings (flow/four_lanes.tcl), its
# patched sources and its own build folder: synthesis to the ECO on the routed database,
# then the spare stage on its routed layout. make four-TARGET makes TARGET of the flow
# with the derivative's settings, such as four-place, four-final or four-spare-final.
FOUR_OUTLINE := flow/four_lanes.tcl
FOUR_CONFIG := signoff/crete_sll_four_lanes.toml
FOUR_FLOW := $(FOUR)/flow
FOUR_SPARE := $(FOUR)/spare
FOUR_FINAL := $(FOUR_SPARE)/flow/final
FOUR_POWER := signoff/crete_sll_four_lanes.power.toml
FOUR_SIGNOFF_OUT := build/signoff/crete_sll_four_lanes
FOUR_VARS = BUILD=$(FOUR_FLOW) SDC=$(BLOCK_SDC) RTL_FILES="$(FOUR_RTL)" OUTLINE=$(FOUR_OUTLINE) \
    SPARE=$(FOUR_SPARE) SPARE_BASE=$(FOUR_FLOW)/final SPARE_NETLIST=$(FOUR_FLOW)/$(TOP).v \
    SPARE_SKIP_DRIVERS=sg13g2_buf_1 SPARE_CLOCK_LIMITS="0.20 0.25" SRAM_CLOCK_LATE_LIMIT=0.05 \
    SIGNOFF_CONFIG=$(FOUR_CONFIG) SIGNOFF_EARLY_OUT=build/signoff_early_four_lanes

four-%: $(FOUR_SRC)/applied
	@$(MAKE) --no-print-directory $* $(FOUR_VARS)

# Supply feed points of the derivative's final layout: both ends of each TopMetal1 strap,
# which stand where release 1.4's do
.PHONY: four-power-sources four-clock-faults four-checks signoff-four signoff-four-run four-record-pictures
four-power-sources: $(FOUR_POWER)
$(FOUR_POWER): $(FOUR_FINAL)/$(TOP).odb scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $(FOUR_FINAL)/$(TOP).def --out $@ --ends

# The derivative's bounds on the clock tree seen to fail, as for the 7.7 ns grade: the tree
# step on a copy of the placed database with the macro clocks allowed to arrive 0.05 ns
# before their earliest read-data register at the latest, and the spare timing step on a
# copy of the routed spares with the function flops' clock spread bounded to 0.15 ns.
# Both must stop.
FOUR_FAULT := $(FOUR)/fault
four-clock-faults: $(FOUR_SRC)/applied
	@$(MAKE) --no-print-directory spare-final $(FOUR_VARS)
	@rm -rf $(FOUR_FAULT) && mkdir -p $(FOUR_FAULT)/flow $(FOUR_FAULT)/spare
	@cp $(FOUR_FLOW)/3_place.odb $(FOUR_FAULT)/flow/
	@cp $(FOUR_SPARE)/flow/spare_3_route.odb $(FOUR_SPARE)/flow/clusters.txt $(FOUR_FAULT)/spare/
	@if FLOW_DIR=$(FOUR_FAULT)/flow SDC_FILE=$(BLOCK_SDC) SRAM_CLOCK_LATE_LIMIT=-0.05 OUTLINE_SETTINGS=$(FOUR_OUTLINE) \
	    $(PLACE_AND_ROUTE) flow/cts.tcl > $(FOUR_FAULT)/cts.log 2>&1; then \
	    echo "FAIL  the tree step passed with the macro clocks bounded to -0.05 ns"; exit 1; \
	fi; grep -q "after its earliest read-data register" $(FOUR_FAULT)/cts.log || \
	    { echo "FAIL  the tree step stopped for another reason: see $(FOUR_FAULT)/cts.log"; exit 1; }; \
	echo "PASS  the tree step stops with the macro clocks bounded to -0.05 ns"
	@if FLOW_DIR=$(FOUR_FAULT)/spare SDC_FILE=$(BLOCK_SDC) SPARE_DIR=$(FOUR_FAULT)/spare SPARE_STEP=timing \
	    OUTLINE_SETTINGS=$(FOUR_OUTLINE) SPARE_CLOCK_SPREAD_LIMIT=0.15 \
	    $(PLACE_AND_ROUTE) flow/spare_cells.tcl > $(FOUR_FAULT)/spare_timing.log 2>&1; then \
	    echo "FAIL  the spare timing step passed with the clock spread bounded to 0.15 ns"; exit 1; \
	fi; grep -q "over the limit SPARE_CLOCK_SPREAD_LIMIT" $(FOUR_FAULT)/spare_timing.log || \
	    { echo "FAIL  the spare timing step stopped for another reason: see $(FOUR_FAULT)/spare_timing.log"; exit 1; }; \
	echo "PASS  the spare timing step stops with the clock spread bounded to 0.15 ns"

# The derivative's cover points (specification, section Four-lane derivative): the bench's
# runs on the patched sources must hit each of them, and the same check must fail on the
# runs of release 1.4's two lanes, which cannot hit them
FOUR_COVERS := $(FOUR)/covers
.PHONY: four-covers
four-covers: $(FOUR_SRC)/applied $(STRICT_SRC)/applied scripts/lane_covers.py
	@rm -rf $(FOUR_COVERS)
	@signoff run $(FOUR_CONFIG) --only bench --out $(FOUR_COVERS)/four -j $(THREADS) > $(FOUR)/covers_four.log 2>&1 || \
	    { tail -5 $(FOUR)/covers_four.log; echo "FAIL  the derivative's bench"; exit 1; }
	$(PYTHON) scripts/lane_covers.py --logs $(FOUR_COVERS)/four/bench
	@signoff run signoff/crete_sll_strict_sequence.toml --only bench --out $(FOUR_COVERS)/two -j $(THREADS) \
	    > $(FOUR)/covers_two.log 2>&1 || { tail -5 $(FOUR)/covers_two.log; echo "FAIL  release 1.4's bench"; exit 1; }
	@if $(PYTHON) scripts/lane_covers.py --logs $(FOUR_COVERS)/two/bench > $(FOUR)/covers_two_check.log 2>&1; then \
	    echo "FAIL  the cover check passed release 1.4's two-lane runs"; exit 1; \
	fi; grep -q "^FAIL  lane3_wins: hit in no run" $(FOUR)/covers_two_check.log || \
	    { echo "FAIL  the cover check failed release 1.4's runs for another reason: see $(FOUR)/covers_two_check.log"; exit 1; }; \
	echo "PASS  the cover check fails release 1.4's two-lane runs"

# Sign-off of the derivative: the project's own checks on the final layout with spares,
# then the command, whose frozen items read release 1.4's layout
signoff-four: four-checks
	@$(MAKE) --no-print-directory signoff-four-run
four-checks: $(FOUR_SRC)/applied
	@$(MAKE) --no-print-directory four-covers
	@$(MAKE) --no-print-directory spare-checks $(FOUR_VARS)
	@$(MAKE) --no-print-directory four-clock-faults
	@$(MAKE) --no-print-directory $(FOUR_POWER)
signoff-four-run: $(FOUR_SRC)/applied $(STRICT_FINAL)/$(TOP).odb
	@echo "sign-off of the four-lane derivative"
	$(SIGNOFF) $(FOUR_CONFIG) --out $(FOUR_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Pictures of the derivative's layout for the run record, committed: the cells by unit
# with the spare clusters, and the routed layout
four-record-pictures: $(FOUR_FINAL)/$(TOP).odb flow/unit_picture.py flow/layout_picture.tcl
	$(PYTHON) flow/unit_picture.py --def $(FOUR_FINAL)/$(TOP).def --out runs/$(RUN)_units.png --width 640 \
	    --title "Crete-SLL four-lane derivative, cells by unit, run $(RUN)"
	@$(call run,FLOW_DIR=$(FOUR_FLOW) PICTURE_DEF=$(FOUR_FINAL)/$(TOP).def PICTURE=runs/$(RUN)_routed.png \
	    PICTURE_WIDTH=800 $(VIEWER) flow/layout_picture.tcl,$(FOUR)/four_picture.log)

# Hand-off of the derivative (release 1.8): its views on its own sign-off parasitics and
# its spare list. Pins, pin order and size must equal release 1.4's, so that the chip
# takes it in release 1.4's place; the obstructions, antenna figures, netlist and arcs
# are listed.
HANDOFF_FOUR := build/handoff_four_lanes
.PHONY: handoff-four
handoff-four: $(FOUR_SRC)/applied
	@$(MAKE) --no-print-directory spare-final $(FOUR_VARS)
	@rm -rf $(HANDOFF_FOUR)
	@$(MAKE) --no-print-directory handoff-views $(FOUR_VARS) HANDOFF=$(HANDOFF_FOUR) HANDOFF_FINAL=$(FOUR_FINAL) \
	    SIGNOFF_FULL_OUT=$(FOUR_SIGNOFF_OUT) -o $(FOUR_FINAL)/$(TOP).odb -o $(FOUR_FINAL)/$(TOP).gds
	@$(PYTHON) scripts/handoff_compare.py --base $(HANDOFF) --new $(HANDOFF_FOUR) --top $(TOP) \
	    --new-layout "the derivative has two more vote lanes and a placement and routing of its own"
	@$(PYTHON) scripts/spare_cells.py --def $(FOUR_FINAL)/$(TOP).def --lef $(CELL_LEF) \
	    list --out $(HANDOFF_FOUR)/$(TOP)_spares.tsv
