# Maelstrom-RCD: build steps. tools/tools.mk says which tool runs each one.

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include ci.mk
