# Tool commands

# Pin every thread count so runs repeat exactly
THREADS := 8

# Synthesis: gatesyn runs tools/synth.tcl, which reads TOP, SYNTH_DIR, RTL_FILES and SDC_FILE
SYNTHESIS := gatesyn tools/synth.tcl

# Place and route: laypnr runs one stage script in OpenROAD Tcl and exits. The
# stages after placement source the hooks for what goes beyond OpenROAD's commands.
LAYOUT_HOOKS := tools/pnr_hooks.tcl
PLACE_AND_ROUTE := PNR_HOOKS=$(LAYOUT_HOOKS) laypnr -threads $(THREADS) -no_splash -exit

# Pictures: openroad draws offscreen from a DEF
VIEWER := QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# Checks
PYTHON := python3

# GDS stream: KLayout runs a Python script in batch mode
STREAM := klayout -b -r

# Sign-off, at low priority and with the same thread count
SIGNOFF := nice -n 10 signoff run -j $(THREADS)

# A change of function mapped onto the spare kinds: gatesyn runs tools/map_spares.tcl,
# which reads SPARE_CELLS, CHANGE_TOP, CHANGE_MODULE and CHANGE_MAPPED
SPARE_MAPPING := gatesyn tools/map_spares.tcl
