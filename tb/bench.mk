# Testbench: vectors from the reference model, runs in Verilator and in four states

BENCH_DIR     := build/bench
BENCH_THREADS ?= 4
BENCH_RTL     ?= rtl/files_sky130.f
BENCH_TOP     := maelstrom_rcd_tb
BENCH_PERIOD  := 13.333
BENCH_TESTS   := singles pairs triples backpressure results evict malformed core_reset fabric_reset \
                 fabric_reset_15ns ahb workload
BENCH_SOURCES := tb/rcd_tb_pkg.sv tb/maelstrom_rcd_tb.sv
BENCH_CELLS   := tb/kit_cells.sv
BENCH_MACROS  := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
BENCH_KIT_RAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog

# Runs with more than +test=NAME, as the design's bench plusargs list them
BENCH_ARGS_singles           := +test=singles +hclk_offset_ns=2.2
BENCH_ARGS_core_reset        := +test=core_reset +hclk_offset_ns=5.9
BENCH_ARGS_fabric_reset_15ns := +test=fabric_reset +hclk_period_ns=15
BENCH_ARGS_ahb               := +test=ahb +hclk_offset_ns=0.6
bench_runs = $(foreach run,$(BENCH_TESTS),'$(run) $(or $(BENCH_ARGS_$(run)),+test=$(run))')

-include tools/bench.mk

.PHONY: model-vectors model-test bench bench-build bench-four-state

model-vectors:
	python3 model/gen_vectors.py

model-test:
	python3 -m pytest -q tests/test_model.py

# Kit RAM models with their message on every access turned off
$(BENCH_DIR)/ram/%.v: $(BENCH_KIT_RAM)/%.v
	@mkdir -p $(@D)
	sed -e 's/VERBOSE = 1/VERBOSE = 0/' $< > $@

$(BENCH_DIR)/files.f: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CELLS) $(BENCH_MACROS:%=$(BENCH_DIR)/ram/%.v)
	@mkdir -p $(@D)
	{ for f in $(BENCH_MACROS:%=$(BENCH_DIR)/ram/%.v) $(BENCH_CELLS); do echo $$f; done; \
	  grep -v '^\s*$$' $(BENCH_RTL); for f in $(BENCH_SOURCES); do echo $$f; done; } > $@

$(BENCH_DIR)/verilator/bench: $(BENCH_DIR)/files.f $(shell cat $(BENCH_RTL) 2>/dev/null)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -f $(BENCH_DIR)/files.f \
	  --Mdir $(BENCH_DIR)/verilator -o bench > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { grep -m 20 '%Error' $(BENCH_DIR)/verilator.log; exit 1; }

bench-build: $(BENCH_DIR)/verilator/bench

# One run per test, BENCH_THREADS at a time. A run passes when its last line
# is BENCH PASS and nothing failed on the way.
bench: $(BENCH_DIR)/verilator/bench
	@mkdir -p $(BENCH_DIR)/logs
	@printf '%s\n' $(bench_runs) | xargs -P $(BENCH_THREADS) -L 1 sh -c \
	  'run=$$0; timeout 120 $(BENCH_DIR)/verilator/bench "$$@" +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$$run.log 2>&1; echo $$? > $(BENCH_DIR)/logs/$$run.rc'
	@$(SHELL) tb/verdict.sh $(BENCH_DIR)/logs $(BENCH_TESTS)

bench-four-state: $(BENCH_DIR)/files.f
	@test -n '$(call FOUR_STATE_SIM,x,x,x,x)' || { echo 'FOUR_STATE_SIM is not defined (tools/bench.mk)'; exit 1; }
	@mkdir -p $(BENCH_DIR)/four_state
	@printf '%s\n' $(bench_runs) | xargs -P $(BENCH_THREADS) -L 1 sh -c \
	  'run=$$0; $(call FOUR_STATE_SIM,$(BENCH_DIR)/files.f,$(BENCH_TOP),1,"$$@" +period_ns=$(BENCH_PERIOD)) > $(BENCH_DIR)/four_state/$$run.log 2>&1; echo $$? > $(BENCH_DIR)/four_state/$$run.rc'
	@VERDICT_SKIP='$(FOUR_STATE_CLOSING)' $(SHELL) tb/verdict.sh $(BENCH_DIR)/four_state $(BENCH_TESTS)
