# IHP reference netlist: timing before layout, and the netlist as a database for the sign-off

IHP_SYNTH_NETLIST = $(SYNTH_DIR)/ihp-sg13g2/maelstrom_rcd.v
IHP_NETLIST = $(SYNTH_DIR)/ihp-sg13g2/maelstrom_rcd_repaired.v
IHP_DEF = $(SYNTH_DIR)/ihp-sg13g2/maelstrom_rcd.def
IHP_TIMING_DIR = build/ihp/timing
IHP_TIMING_SYNTH_DIR = build/ihp/timing_synth
IHP_TIMING_BAD_DIR = build/ihp/timing_bad

# kit views
IHP_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
IHP_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IHP_MEMORIES = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
IHP_LEFS = $(IHP_CELLS)/lef/sg13g2_tech.lef $(IHP_CELLS)/lef/sg13g2_stdcell.lef \
  $(foreach memory,$(IHP_MEMORIES),$(IHP_SRAM)/lef/$(memory).lef)

# The kit has the memories' fast view at -55 C only, and it stands in for the cells' -40 C.
IHP_MEMORY_CORNER_slow_1p08V_125C = slow_1p08V_125C
IHP_MEMORY_CORNER_fast_1p32V_m40C = fast_1p32V_m55C
IHP_LIBS = $(IHP_CELLS)/lib/sg13g2_stdcell_$(1).lib \
  $(foreach memory,$(IHP_MEMORIES),$(IHP_SRAM)/lib/$(memory)_$(IHP_MEMORY_CORNER_$(1)).lib)

# Setup at the slow corner and hold at the fast one, in both modes: MODE:CORNER:CHECK
IHP_TIMING_RUNS = func:slow_1p08V_125C:setup shift:slow_1p08V_125C:setup \
  func:fast_1p32V_m40C:hold shift:fast_1p32V_m40C:hold

# $(1): MODE:CORNER:CHECK, $(2): output folder, $(3): mode file. The run's summary lines are printed, and it
# passes only with exit 0 and its own PASS line, so a crash or a cut report counts as failed.
IHP_RUN_PART = $(word $(2),$(subst :, ,$(1)))
IHP_RUN_NAME = $(2)/$(subst :,_,$(1))
TIME_IHP_RUN = RCD_MODE=$(call IHP_RUN_PART,$(1),1) RCD_CORNER=$(call IHP_RUN_PART,$(1),2) RCD_CHECK=$(call IHP_RUN_PART,$(1),3) \
  RCD_CLOCKS="clk hclk" RCD_LIBS="$(call IHP_LIBS,$(call IHP_RUN_PART,$(1),2))" RCD_LEFS="$(IHP_LEFS)" \
  RCD_NETLIST=$(or $(4),$(IHP_NETLIST)) RCD_SDC="constraints/kit_ihp_sg13g2.sdc $(3) constraints/maelstrom_rcd.sdc" \
  RCD_REPORT=$(IHP_RUN_NAME).rpt $(LAYOUT_RUN) scripts/time_ihp.tcl > $(IHP_RUN_NAME).log 2>&1; status=$$?; \
  grep '^time-ihp ' $(IHP_RUN_NAME).log || tail -5 $(IHP_RUN_NAME).log; \
  [ $$status -eq 0 ] && grep -q '^time-ihp $(subst :, ,$(1)): PASS, ' $(IHP_RUN_NAME).log || fail=$$((fail + 1));

.PHONY: time-ihp time-ihp-synth time-ihp-bad

# reset buffer trees and memory hold buffers, with ideal wires, on both corners and the flow's constraints
$(IHP_NETLIST): $(IHP_SYNTH_NETLIST) flow/ihp_repair.tcl
	RCD_SLOW_LIBS="$(call IHP_LIBS,slow_1p08V_125C)" RCD_FAST_LIBS="$(call IHP_LIBS,fast_1p32V_m40C)" \
	  RCD_LEFS="$(IHP_LEFS)" RCD_NETLIST=$< RCD_OUT=$@ \
	  RCD_SDC="constraints/kit_ihp_sg13g2.sdc constraints/mode_flow.sdc constraints/maelstrom_rcd.sdc" \
	  $(LAYOUT_RUN) flow/ihp_repair.tcl > $(@:.v=.log) 2>&1 || { tail -5 $(@:.v=.log); exit 1; }

time-ihp: $(IHP_NETLIST)
	@mkdir -p $(IHP_TIMING_DIR); fail=0; \
	$(foreach run,$(IHP_TIMING_RUNS),$(call TIME_IHP_RUN,$(run),$(IHP_TIMING_DIR),constraints/mode_$(firstword $(subst :, ,$(run))).sdc)) \
	echo "time-ihp: $$fail of $(words $(IHP_TIMING_RUNS)) runs failed, reports in $(IHP_TIMING_DIR)"; test $$fail -eq 0

# the synthesized netlist before the repair, for the record: it misses on the reset tree and the memories' hold
time-ihp-synth: $(IHP_SYNTH_NETLIST)
	@mkdir -p $(IHP_TIMING_SYNTH_DIR); fail=0; \
	$(foreach run,$(IHP_TIMING_RUNS),$(call TIME_IHP_RUN,$(run),$(IHP_TIMING_SYNTH_DIR),constraints/mode_$(firstword $(subst :, ,$(run))).sdc,$(IHP_SYNTH_NETLIST))) \
	echo "time-ihp-synth: $$fail of $(words $(IHP_TIMING_RUNS)) runs failed, reports in $(IHP_TIMING_SYNTH_DIR)"; test $$fail -eq 0

# The fabric clock at 10 ns in place of 20 must fail setup on hclk at the slow corner with its own line.
time-ihp-bad: $(IHP_NETLIST)
	@mkdir -p $(IHP_TIMING_BAD_DIR); fail=0; \
	sed 's/^set ::rcd_hclk_period .*/set ::rcd_hclk_period 10.0/' constraints/mode_func.sdc > $(IHP_TIMING_BAD_DIR)/mode_func_hclk_10ns.sdc; \
	$(call TIME_IHP_RUN,func:slow_1p08V_125C:setup,$(IHP_TIMING_BAD_DIR),$(IHP_TIMING_BAD_DIR)/mode_func_hclk_10ns.sdc) \
	if grep -q '^time-ihp func slow_1p08V_125C setup hclk: FAIL, ' $(IHP_TIMING_BAD_DIR)/func_slow_1p08V_125C_setup.log; \
	then echo "time-ihp-bad: caught, $$(grep -m1 ' hclk: FAIL, ' $(IHP_TIMING_BAD_DIR)/func_slow_1p08V_125C_setup.log)"; \
	else echo "time-ihp-bad: the shortened hclk period passed"; exit 1; fi

# the netlist as an unplaced DEF, the sign-off's final netlist of this level
$(IHP_DEF): $(IHP_NETLIST) scripts/time_ihp.tcl
	RCD_CHECK=database RCD_LIBS="$(call IHP_LIBS,slow_1p08V_125C)" RCD_LEFS="$(IHP_LEFS)" RCD_NETLIST=$< RCD_DEF=$@ \
	  $(LAYOUT_RUN) scripts/time_ihp.tcl > $(@:.def=_def.log) 2>&1 || { tail -5 $(@:.def=_def.log); exit 1; }
