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

.PHONY: all synth floorplan pdn place picture check-floorplan cts route final clean-flow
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

# Later stages are not written yet
cts route final:
	@echo "make $@: this stage is not written yet (the flow ends at detailed placement)"
	@exit 1

clean-flow:
	rm -rf $(BUILD)
