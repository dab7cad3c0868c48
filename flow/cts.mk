# Clock tree settings of the layout flow

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(RCD_FLOW)/padding.tcl
export POST_CTS_TCL = $(RCD_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15

# The skew bound covers the memories' clock pins too. memory_clocks.tcl then levels each memory with its capture
# registers, since the read data allows at most 0.5 ns of lag.
export CTS_ARGS = -max_skew 0.3 -apply_ndr half

# Estimates after the tree follow the kit's slow-corner extraction rules where the placer can read them.
export RCD_ESTIMATE_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
