# Tools behind each step (tools/README.rst); the layout flow and constraints name none of them.

SYNTHESIZE = gatesyn tools/synth.tcl $(1) $(2) $(3) $(SYNTH_DIR)/$(1) > $(SYNTH_DIR)/$(1)/synth.log 2>&1 \
  || { tail -20 $(SYNTH_DIR)/$(1)/synth.log; exit 1; }
LAYOUT_EXE = $(shell command -v laypnr)
LAYOUT_RUN = $(LAYOUT_EXE) -exit
EQUIV_REFERENCE = gatesyn ref --top maelstrom_rcd --names verilog -o $(1) -f $(2)
EQUIV_PROVE = eqcheck --config $(1)
