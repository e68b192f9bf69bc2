# TOOLS
SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
VIEWER := openroad

# COMMANDS
# synthesis: $(SYNTHESIZE) LEVEL OUT_DIR SOURCES..
SYNTHESIZE = $(SYNTHESIS) tools/synth.tcl
LAYOUT_RUN = FLOW_HOOKS=tools/layout_hooks.tcl $(LAYOUT) -exit
# The viewer draws without a display.
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit
