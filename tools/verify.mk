# Verification and CI targets

# Include this file after the flow's rules: it reads BUILD, RTL_FILES and the tool commands
VERIFY_THREADS ?= 4
VERIFY_DIR = $(BUILD)/verify
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLACED_NETLIST = $(VERIFY_DIR)/3_place.v

# Simulation of a netlist: poppy in four states with the kit's cell and SRAM models, no delays
SIMULATE_NETLIST := poppy sim -nospecify +define+FUNCTIONAL --threads $(VERIFY_THREADS) -f {files} --top {top} --seed {seed}
NETLIST_MODELS = --cells $(KIT_MODELS)/sg13g2_stdcell/verilog --srams $(KIT_MODELS)/sg13g2_sram/verilog \
    $(addprefix --sram ,$(SRAM_MASTERS)) --simulator "$(SIMULATE_NETLIST)"

# Constraints that name nothing: laypnr's and gatesyn's warnings
UNMATCHED_SDC := \[WARNING STA-[0-9]+\].*(not found|does nothing)|\[SDC-002\]

# Sign-off runs of CI
SIGNOFF_CONFIG := signoff/crete_sll.toml
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_CI_OUT ?= build/signoff_ci
SIGNOFF_EARLY_OUT ?= build/signoff_early

# Run a step into its log, and show the log's end if it fails
verify_run = $(1) > $(2) 2>&1 || { tail -30 $(2); echo "failed: see $(2)"; exit 1; }

.PHONY: eqcheck scan-check xcheck early check-place ci ci-model ci-signoff ci-eco ci-spare ci-strict ci-grade ci-compact ci-deep ci-four ci-place ci-eqcheck ci-early ci-check-floorplan

$(VERIFY_DIR):
	mkdir -p $@

# Netlist of the placed design, as laypnr writes it from the database
$(PLACED_NETLIST): $(BUILD)/3_place.odb scripts/write_netlist.tcl | $(VERIFY_DIR)
	@echo "netlist of $<"
	@$(call verify_run,LAYOUT=$< NETLIST_OUT=$@ $(PLACE_AND_ROUTE) scripts/write_netlist.tcl,$(VERIFY_DIR)/write_netlist.log)

# Equivalence of the placed netlist with the RTL (eqcheck, functional mode)
EQUIVALENCE_NETLIST ?= $(PLACED_NETLIST)
eqcheck: $(EQUIVALENCE_NETLIST) tools/equivalence.sh scripts/remove_ports.py
	@echo "equivalence of $(EQUIVALENCE_NETLIST) with the RTL"
	@EQUIVALENCE_THREADS=$(VERIFY_THREADS) tools/equivalence.sh $(VERIFY_DIR)/equivalence $(EQUIVALENCE_NETLIST) $(RTL_FILES)

# Scan shift through every stitched chain
SCAN_NETLIST ?= $(PLACED_NETLIST)
STITCH_REPORT ?= $(BUILD)/3_place.log
SCAN_LONGEST ?=
scan-check: $(SCAN_NETLIST) scripts/scan_check.py scripts/netlist_sim.py
	@$(PYTHON) scripts/scan_check.py --netlist $(SCAN_NETLIST) --stitch-report $(STITCH_REPORT) \
	    $(if $(SCAN_LONGEST),--longest $(SCAN_LONGEST)) \
	    $(NETLIST_MODELS) --out $(VERIFY_DIR)/scan_check

# Four-state simulation from unknown state through reset
XCHECK_NETLIST ?= $(PLACED_NETLIST)
XCHECK_CYCLES ?= 600
xcheck: $(XCHECK_NETLIST) scripts/x_check.py scripts/netlist_sim.py
	@$(PYTHON) scripts/x_check.py --netlist $(XCHECK_NETLIST) --cycles $(XCHECK_CYCLES) \
	    $(NETLIST_MODELS) --out $(VERIFY_DIR)/x_check

# Sign-off's early check of the constraints on the placed DEF
early: $(BUILD)/3_place.odb session-source
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def --out $(SIGNOFF_EARLY_OUT) -j $(VERIFY_THREADS)

# Constraints, placement, macros and supply pins of the placed design, in both modes
check-place: $(BUILD)/3_place.odb scripts/check_place.tcl | $(VERIFY_DIR)
	@for mode in func shift; do \
	    echo "placement and constraint check, mode $$mode"; \
	    $(call verify_run,FLOW_DIR=$(BUILD) SDC_FILE=$(SDC) SIGNOFF_MODE=$$mode REPORT_DIR=$(VERIFY_DIR) \
	        $(if $(OUTLINE),OUTLINE_SETTINGS=$(OUTLINE)) \
	        $(PLACE_AND_ROUTE) scripts/check_place.tcl,$(VERIFY_DIR)/check_place_$$mode.log); \
	    grep -E "^(PASS|FAIL)  " $(VERIFY_DIR)/check_place_$$mode.log; \
	done
	@logs="$(wildcard $(BUILD)/synth.log $(BUILD)/1_floorplan.log $(BUILD)/2_pdn.log $(BUILD)/3_place*.log) $(VERIFY_DIR)/check_place_func.log $(VERIFY_DIR)/check_place_shift.log"; \
	if grep -E "$(UNMATCHED_SDC)" $$logs; then \
	    echo "FAIL  constraints name objects that do not exist (lines above)"; exit 1; \
	fi; \
	echo "PASS  every constraint names existing objects (checked in $$(echo $$logs | wc -w) logs)"

# Continuous integration: each step in turn, stopping at the first failure
CI_STEPS := model signoff eco spare strict place eqcheck early check-floorplan grade compact deep four
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== ci step $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci-$$step; then \
	        passed=$$((passed + 1)); result=passed; \
	    else \
	        failed=$$((failed + 1)); result=failed; \
	    fi; \
	    echo "== ci step $$step $$result in $$(($$(date +%s) - start)) s"; \
	    [ $$result = passed ] || break; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-model:
	@if [ -f tests/test_model.py ]; then \
	    $(PYTHON) -m pytest -q tests; \
	else \
	    echo "no tests/test_model.py yet: the model tests are not run"; \
	fi

ci-signoff: session-source
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out $(SIGNOFF_CI_OUT) -j $(VERIFY_THREADS)

# The release 1.2 ECO's patched sources: model tests, then sign-off's source checks
ECO_SIGNOFF_CONFIG := signoff/crete_sll_summary_eco.toml
CI_ECO_CHECKS ?= lock,design,bench,mutants
ci-eco: eco-source
	$(PYTHON) -m pytest -q $(ECO_SRC)/tests
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(CI_ECO_CHECKS) --out $(SIGNOFF_CI_OUT)_eco -j $(VERIFY_THREADS)

# The release 1.3 configuration: its lock and design description, the rest as release 1.2's
SPARE_SIGNOFF_CONFIG := signoff/crete_sll_spare_cells.toml
ci-spare: eco-source
	signoff run $(SPARE_SIGNOFF_CONFIG) --only lock,design --out $(SIGNOFF_CI_OUT)_spare -j $(VERIFY_THREADS)

# The release 1.4 configuration: its patched sources' model tests, then sign-off's lock,
# design and bench checks
STRICT_SIGNOFF_CONFIG := signoff/crete_sll_strict_sequence.toml
ci-strict: strict-source
	$(PYTHON) -m pytest -q $(STRICT_SRC)/tests
	signoff run $(STRICT_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_CI_OUT)_strict -j $(VERIFY_THREADS)

# The 7.7 ns grade: sign-off's lock, design and bench checks on its configuration, then
# its flow through placement with the placement check, equivalence of its placed netlist
# with release 1.4's RTL, sign-off's early check and the floorplan check
ci-grade: strict-source
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(SIGNOFF_CI_OUT)_7p7 -j $(VERIFY_THREADS)
	@$(MAKE) --no-print-directory grade-place
	@$(MAKE) --no-print-directory grade-check-place
	@$(MAKE) --no-print-directory grade-eqcheck
	@$(MAKE) --no-print-directory grade-early
	@$(MAKE) --no-print-directory grade-check-floorplan

# The compact outline: sign-off's lock, design and bench checks on its configuration,
# then its flow through placement with the placement check, equivalence of its placed
# netlist with release 1.4's RTL, sign-off's early check and the floorplan check
ci-compact: strict-source
	signoff run $(COMPACT_CONFIG) --only lock,design,bench --out $(SIGNOFF_CI_OUT)_compact -j $(VERIFY_THREADS)
	@$(MAKE) --no-print-directory compact-place
	@$(MAKE) --no-print-directory compact-check-place
	@$(MAKE) --no-print-directory compact-eqcheck
	@$(MAKE) --no-print-directory compact-early
	@$(MAKE) --no-print-directory compact-check-floorplan

# The deep event buffer derivative: its patched sources' model tests, sign-off's lock,
# design and bench checks on its configuration, then its flow through placement with the
# placement check, equivalence of its placed netlist with its RTL, sign-off's early check
# and the floorplan check
ci-deep: deep-source
	$(PYTHON) -m pytest -q $(DEEP_SRC)/tests
	signoff run $(DEEP_CONFIG) --only lock,design,bench --out $(SIGNOFF_CI_OUT)_deep_buffer -j $(VERIFY_THREADS)
	@$(MAKE) --no-print-directory deep-place
	@$(MAKE) --no-print-directory deep-check-place
	@$(MAKE) --no-print-directory deep-eqcheck
	@$(MAKE) --no-print-directory deep-early
	@$(MAKE) --no-print-directory deep-check-floorplan

# The four-lane derivative: its patched sources' model tests, sign-off's lock, design and
# bench checks on its configuration with the lane cover points read from the bench's
# logs, then its flow through placement with the placement check, equivalence of its
# placed netlist with its RTL, sign-off's early check and the floorplan check
ci-four: four-source
	$(PYTHON) -m pytest -q $(FOUR_SRC)/tests
	signoff run $(FOUR_CONFIG) --only lock,design,bench --out $(SIGNOFF_CI_OUT)_four_lanes -j $(VERIFY_THREADS)
	$(PYTHON) scripts/lane_covers.py --logs $(SIGNOFF_CI_OUT)_four_lanes/bench
	@$(MAKE) --no-print-directory four-place
	@$(MAKE) --no-print-directory four-check-place
	@$(MAKE) --no-print-directory four-eqcheck
	@$(MAKE) --no-print-directory four-early
	@$(MAKE) --no-print-directory four-check-floorplan

ci-place:
	@$(MAKE) --no-print-directory place
	@$(MAKE) --no-print-directory check-place

ci-eqcheck: eqcheck
ci-early: early
ci-check-floorplan: check-floorplan
