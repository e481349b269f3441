# Crete-SLL build

include tools/tools.mk

TOP := crete_sll
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC := constraints/crete_sll.sdc
BUILD ?= build/flow
FLOW_ENV = FLOW_DIR=$(BUILD) SDC_FILE=$(SDC) NETLIST=$(BUILD)/$(TOP).v
FLOW_COMMON = flow/settings.tcl flow/libraries.tcl $(SDC)

# Run a step into its log, and show the log's end if it fails
run = $(1) > $(2) 2>&1 || { tail -30 $(2); echo "failed: see $(2)"; exit 1; }

.PHONY: all synth floorplan pdn place picture check-floorplan cts groute route fill eco eco-signoff final gds \
    layout-picture power-sources signoff-layout signoff-physical clean-flow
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
$(BUILD)/$(TOP).v: $(RTL_FILES) $(SDC) tools/synth.tcl | $(BUILD)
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
$(BUILD)/3_place.odb: $(BUILD)/2_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON)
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
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/3_place.def --settings flow/settings.tcl \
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

# Fill cells and the routed timing on extracted wires
fill: $(BUILD)/7_fill.odb
$(BUILD)/7_fill.odb: $(BUILD)/6_route.odb flow/fill.tcl flow/report.tcl $(FLOW_COMMON)
	@echo "fill"
	@$(call run,$(FLOW_ENV) $(PLACE_AND_ROUTE) flow/fill.tcl,$(BUILD)/7_fill.log)
	@grep -E "^  (slow|fast)" $(BUILD)/7_fill.log

# ECO on the routed database: repairs what the extracted timing or the sign-off
# parasitics still show, and otherwise passes the database on unchanged
FINAL := $(BUILD)/final
eco: $(FINAL)/$(TOP).odb
$(FINAL)/$(TOP).odb: $(BUILD)/7_fill.odb flow/eco.tcl flow/report.tcl $(LAYOUT_HOOKS) $(FLOW_COMMON) | $(FINAL)
	@echo "ECO"
	@$(call run,$(FLOW_ENV) SIGNOFF_SPEF_DIR=$(SIGNOFF_OUT)/parasitics $(PLACE_AND_ROUTE) flow/eco.tcl,$(BUILD)/8_eco.log)
	@grep -E "^ECO|^  (slow|fast)" $(BUILD)/8_eco.log
	cp $(SDC) $(FINAL)/$(TOP).sdc

# Run the ECO again on the sign-off parasitics of the last sign-off run, then stream
eco-signoff:
	rm -f $(FINAL)/$(TOP).odb
	$(MAKE) gds layout-picture power-sources

$(FINAL):
	mkdir -p $@

# GDS streamed by KLayout from the final DEF, with the kit's layer map and cell layouts
gds: $(FINAL)/$(TOP).gds
$(FINAL)/$(TOP).gds: $(FINAL)/$(TOP).odb flow/stream_gds.py
	@echo "GDS"
	@$(call run,FLOW_DIR=$(BUILD) $(STREAM) flow/stream_gds.py,$(BUILD)/9_gds.log)
	@tail -3 $(BUILD)/9_gds.log

final: gds layout-picture

# Picture of the routed layout
layout-picture: $(FINAL)/layout.png
$(FINAL)/layout.png: $(FINAL)/$(TOP).odb flow/layout_picture.tcl
	@echo "layout picture"
	@$(call run,$(FLOW_ENV) PICTURE_DEF=$(FINAL)/$(TOP).def PICTURE=$@ PICTURE_WIDTH=1000 \
	    $(VIEWER) flow/layout_picture.tcl,$(BUILD)/layout_picture.log)

# Supply feed points for the static IR drop analysis
power-sources: signoff/$(TOP).power.toml
signoff/$(TOP).power.toml: $(FINAL)/$(TOP).odb scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $(FINAL)/$(TOP).def --out $@

# Sign-off of the layout groups, without power, drop and the decks
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_LAYOUT := placement,macros,grid,routing,antenna,slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics
signoff-layout: $(FINAL)/$(TOP).gds signoff/$(TOP).power.toml
	$(SIGNOFF) signoff/$(TOP).toml --only $(SIGNOFF_LAYOUT) --out $(SIGNOFF_OUT)

# The same with power, static drop, DRC and LVS, which take about ten minutes more
signoff-physical: $(FINAL)/$(TOP).gds signoff/$(TOP).power.toml
	$(SIGNOFF) signoff/$(TOP).toml --only $(SIGNOFF_LAYOUT),power,ir,drc,lvs --out $(SIGNOFF_OUT)

clean-flow:
	rm -rf $(BUILD)

# Own checks and the CI sequence
include tools/verify.mk
