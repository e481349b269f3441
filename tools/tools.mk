# Tool commands

# Pin every thread count so runs repeat exactly
THREADS := 8

# Synthesis: gatesyn runs tools/synth.tcl, which reads TOP, SYNTH_DIR, RTL_FILES and SDC_FILE
SYNTHESIS := gatesyn tools/synth.tcl

# Place and route: laypnr runs one stage script in OpenROAD Tcl and exits
PLACE_AND_ROUTE := laypnr -threads $(THREADS) -no_splash -exit

# Pictures: openroad draws offscreen from a DEF
VIEWER := QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# Checks
PYTHON := python3
