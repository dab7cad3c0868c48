# ECO 1 on the routed release database. The release's RTL, bench and flow stay as they are: the changes are
# patches in eco/, applied to a copy under build/eco, synthesized there, and brought into a copy of the
# release database by flow/eco.tcl as its own flow variant.

ECO_DIR = build/eco
ECO_TREE = $(ECO_DIR)/tree
ECO_BENCH_TREE = $(ECO_DIR)/release_bench
ECO_RTL_PATCH = eco/rtl.patch
ECO_BENCH_PATCH = eco/bench.patch
ECO_COPIED = rtl tb designs
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/sky130hd/maelstrom_rcd.v
ECO_IHP_NETLIST = $(ECO_SYNTH_DIR)/ihp-sg13g2/maelstrom_rcd.v
ECO_VARIANT = eco
ECO_RESULTS = $(CURDIR)/$(FLOW_DIR)/results/sky130hd/maelstrom_rcd/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_DIR)/reports/sky130hd/maelstrom_rcd/$(ECO_VARIANT)
ECO_FINAL_DEF = $(FLOW_DIR)/maelstrom_rcd_eco_final.def
ECO_FINAL_GDS = $(ECO_RESULTS)/6_final.gds
# The release's sign-off parasitics, which the ECO round times the untouched nets with. They come from a
# sign-off run of the parasitics check alone, in a folder of its own, so that the ECO need not wait for the
# release's whole sign-off.
ECO_PARASITICS_OUT = build/signoff/maelstrom_rcd_parasitics
ECO_SPEF_DIR = $(ECO_PARASITICS_OUT)/parasitics
ECO_SPEF = slow $(ECO_SPEF_DIR)/ss_100C_1v60.spef fast $(ECO_SPEF_DIR)/ff_n40C_1v95.spef
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco-tree eco-synth eco-synth-ihp eco eco-bench eco-bench-release eco-ports eco-ports-bad

# copies of the checkout: with both patches, and with the bench patch alone on the release RTL
$(STAMPS)/eco_tree.sha: FORCE
	@mkdir -p $(STAMPS)
	@$(STAMP) $@ $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(shell find $(ECO_COPIED) -type f | sort)

$(STAMPS)/eco_tree.done: $(STAMPS)/eco_tree.sha
	rm -rf $(ECO_TREE) $(ECO_BENCH_TREE)
	mkdir -p $(ECO_TREE) $(ECO_BENCH_TREE)
	cp -r $(ECO_COPIED) $(ECO_TREE)/
	cp -r $(ECO_COPIED) $(ECO_BENCH_TREE)/
	for patch in $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH); do patch -s -d $(ECO_TREE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	for patch in $(ECO_BENCH_PATCH); do patch -s -d $(ECO_BENCH_TREE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed 's|^\([a-z]\)|$(ECO_TREE)/\1|' $(ECO_TREE)/rtl/files_sky130.f > $(ECO_DIR)/files_sky130.f
	sed 's|^\([a-z]\)|$(ECO_TREE)/\1|' $(ECO_TREE)/rtl/files_ihp.f > $(ECO_DIR)/files_ihp.f
	touch $@

eco-tree: $(STAMPS)/eco_tree.done

# synthesis of the patched RTL, with the release's script and constraints
$(STAMPS)/eco_synth_%.sha: FORCE $(STAMPS)/eco_tree.done kit $(FLOW_DIR)/sdc/flow_%.sdc
	@$(STAMP) $@ tools/synth.tcl $(ECO_DIR)/files_$(if $(filter sky130hd,$*),sky130,ihp).f \
	  $(shell cat $(ECO_DIR)/files_$(if $(filter sky130hd,$*),sky130,ihp).f 2>/dev/null) $(FLOW_DIR)/sdc/flow_$*.sdc

$(ECO_SYNTH_DIR)/%/maelstrom_rcd.v: $(STAMPS)/eco_synth_%.sha
	mkdir -p $(ECO_SYNTH_DIR)/$*
	$(call SYNTHESIZE,$*,$(ECO_DIR)/files_$(if $(filter sky130hd,$*),sky130,ihp).f,$(FLOW_DIR)/sdc/flow_$*.sdc,$(ECO_SYNTH_DIR)/$*)
	$(PYTHON) scripts/count_cells.py $@ --report $(ECO_SYNTH_DIR)/$*/cell_count.txt

eco-synth: $(ECO_NETLIST)
eco-synth-ihp: $(ECO_IHP_NETLIST)

# the patch between the two netlists, and the round on a copy of the release database
ECO_LIBERTY = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(MEMORY_LIBS)

# Registers whose cones the patch copies whole although their function is unchanged: the solver's product
# register, whose multiplier the new synthesis builds otherwise than the release's, so that the sign-off's
# proof could not decide 13 of its bits against the release's gates (run 018).
ECO_COPY = u_solver.prod_high*

$(STAMPS)/eco_parasitics.done: $(STAMPS)/final.done
	signoff run signoff/maelstrom_rcd.toml --only parasitics -j 3 --out $(ECO_PARASITICS_OUT)
	@test -f $(ECO_SPEF_DIR)/ss_100C_1v60.spef -a -f $(ECO_SPEF_DIR)/ff_n40C_1v95.spef || \
	  { echo "eco: the sign-off wrote no parasitics in $(ECO_SPEF_DIR)"; exit 1; }
	touch $@

$(STAMPS)/eco.sha: FORCE $(STAMPS)/final.done $(STAMPS)/eco_parasitics.done $(ECO_NETLIST)
	@$(STAMP) $@ $(ORFS_RESULTS)/6_final.odb $(SYNTH_DIR)/sky130hd/maelstrom_rcd.v $(ECO_NETLIST) \
	  scripts/eco_patch.py flow/eco.tcl $(filter %.spef,$(ECO_SPEF)) --text "copy $(ECO_COPY)"

$(STAMPS)/eco.done: $(STAMPS)/eco.sha
	$(PYTHON) scripts/eco_patch.py --old $(SYNTH_DIR)/sky130hd/maelstrom_rcd.v --new $(ECO_NETLIST) \
	  --liberty $(ECO_LIBERTY) --layout $(ORFS_RESULTS)/6_final.v $(foreach pattern,$(ECO_COPY),--copy '$(pattern)') \
	  --tcl $(ECO_DIR)/patch.tcl --report $(ECO_DIR)/patch.txt
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(FLOW_DIR)/logs/sky130hd/maelstrom_rcd/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS)
	cp $(ORFS_RESULTS)/6_final.odb $(ECO_RESULTS)/5_route_release.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route_release.sdc
	cp $(ORFS_RESULTS)/6_final.def $(ECO_RESULTS)/5_route_release.def
	RCD_ECO_PATCH=$(CURDIR)/$(ECO_DIR)/patch.tcl RCD_ECO_SPEF="$(ECO_SPEF)" RCD_ECO_PREFIX=eco1_ \
	  RCD_ECO_FROZEN=$(CURDIR)/$(ECO_DIR)/frozen_except.toml \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	$(PYTHON_EXE) flow/gds_pins.py $(ECO_FINAL_GDS)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DEF)
	touch $@

eco: $(STAMPS)/eco.done

# the ECO's DEF for sign-off, named like the release's
$(ECO_FINAL_DEF): $(STAMPS)/eco.done

# Hand-off views come from the ECO database. The release's recipe in flow/flow.mk reads these variables,
# and private keeps them from the stages that the views depend on.
views: private ORFS_RESULTS = $(ECO_RESULTS)
views: private FINAL_GDS = $(ECO_FINAL_GDS)
views: private FINAL_LAYOUT_DEF = $(ECO_RESULTS)/6_final.def
views: private SYNTH_DIR = $(ECO_SYNTH_DIR)
views: $(STAMPS)/eco.done $(ECO_SYNTH_DIR)/ihp-sg13g2/maelstrom_rcd_repaired.v

# the IHP reference from the patched RTL: the release's repair and timing steps on other files
ECO_IHP_VARS = IHP_SYNTH_NETLIST=$(ECO_IHP_NETLIST) IHP_NETLIST=$(ECO_SYNTH_DIR)/ihp-sg13g2/maelstrom_rcd_repaired.v \
  IHP_DEF=$(ECO_SYNTH_DIR)/ihp-sg13g2/maelstrom_rcd.def IHP_TIMING_DIR=$(ECO_DIR)/ihp_timing \
  IHP_TIMING_SYNTH_DIR=$(ECO_DIR)/ihp_timing_synth IHP_TIMING_BAD_DIR=$(ECO_DIR)/ihp_timing_bad

$(ECO_SYNTH_DIR)/ihp-sg13g2/maelstrom_rcd_repaired.v $(ECO_SYNTH_DIR)/ihp-sg13g2/maelstrom_rcd.def: $(ECO_IHP_NETLIST)
	$(MAKE) --no-print-directory $@ $(ECO_IHP_VARS)

# The bench on the patched RTL, and the release RTL under the patched bench: every port in every cycle of
# every run must be the same in both.
ECO_BENCH_TESTS = $(BENCH_TESTS)
ECO_BENCH_VARS = BENCH_SOURCES="$(ECO_TREE)/tb/rcd_tb_pkg.sv $(ECO_TREE)/tb/maelstrom_rcd_tb.sv" \
  BENCH_CELLS=$(ECO_TREE)/tb/kit_cells.sv BENCH_TESTS="$(ECO_BENCH_TESTS)"

eco-bench: $(STAMPS)/eco_tree.done
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_DIR)/bench BENCH_RTL=$(ECO_DIR)/files_sky130.f $(ECO_BENCH_VARS)

eco-bench-release: $(STAMPS)/eco_tree.done
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_DIR)/bench_release BENCH_RTL=rtl/files_sky130.f $(ECO_BENCH_VARS)

eco-ports: eco-bench eco-bench-release
	$(PYTHON) scripts/compare_ports.py --before $(ECO_DIR)/bench_release/verilator/bench \
	  --after $(ECO_DIR)/bench/verilator/bench --design designs/maelstrom_rcd_eco.json --out $(ECO_DIR)/ports \
	  --threads $(CHECK_THREADS)

# the same comparison against a bench built from RTL with the seeded fault, which must differ
eco-ports-bad: eco-bench
	rm -rf $(ECO_DIR)/bad_tree && mkdir -p $(ECO_DIR)/bad_tree && cp -r $(ECO_TREE)/rtl $(ECO_DIR)/bad_tree/
	patch -s -d $(ECO_DIR)/bad_tree -p1 < tests/cases/eco_late_tick.patch
	sed 's|^\([a-z]\)|$(ECO_DIR)/bad_tree/\1|' $(ECO_DIR)/bad_tree/rtl/files_sky130.f > $(ECO_DIR)/files_bad.f
	$(MAKE) --no-print-directory bench-build BENCH_DIR=$(ECO_DIR)/bench_bad BENCH_RTL=$(ECO_DIR)/files_bad.f $(ECO_BENCH_VARS)
	@$(call EXPECT_FAIL,$(PYTHON) scripts/compare_ports.py --before $(ECO_DIR)/bench/verilator/bench \
	  --after $(ECO_DIR)/bench_bad/verilator/bench --design designs/maelstrom_rcd_eco.json --out $(ECO_DIR)/ports_bad \
	  --threads $(CHECK_THREADS),$(ECO_DIR)/ports_bad.log)

# Own checks of release 1.0, on the ECO layout and the patched RTL
ECO_CHECKS_DIR = $(ECO_DIR)/checks
ECO_FINAL_NETLIST = $(ECO_RESULTS)/6_final.v
ECO_IHP_REPAIRED = $(ECO_SYNTH_DIR)/ihp-sg13g2/maelstrom_rcd_repaired.v
ECO_CLOCK_DIR = $(ECO_DIR)/clocks
ECO_OWN_CHECKS = eco-check-floorplan eco-check-clocks eco-check-scan eco-check-reset-x eco-compare-kits \
  eco-check-latency eco-check-density eco-check-abstract eco-ports eco-check-ready eco-check-timing

.PHONY: $(ECO_OWN_CHECKS)

# The floorplan check on the routed ECO layout: utilization without fill, halos, channels, pins on their
# edges, and the chains traced through buffers and inverter pairs
eco-check-floorplan:
	$(CHECK_FLOORPLAN) $(ECO_RESULTS)/6_final.def

eco-check-scan:
	$(MAKE) --no-print-directory check-scan CHECK_FINAL_NETLIST=$(ECO_FINAL_NETLIST) \
	  CHECK_SCAN_REPORT=$(ECO_REPORTS)/scan_chains.txt CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-check-reset-x: $(STAMPS)/eco_tree.done
	$(CHECK_RESET_X) --rtl $(ECO_DIR)/files_sky130.f --out $(ECO_CHECKS_DIR)/reset_x

eco-check-latency: $(STAMPS)/eco_tree.done
	$(CHECK_LATENCY) --rtl $(ECO_DIR)/files_sky130.f --out $(ECO_CHECKS_DIR)/latency

eco-compare-kits: $(ECO_IHP_REPAIRED)
	$(COMPARE_KITS) --sky130 $(ECO_FINAL_NETLIST) --ihp $(ECO_IHP_REPAIRED) --out $(ECO_CHECKS_DIR)/kits

eco-check-density:
	$(CHECK_DENSITY) $(ECO_FINAL_GDS) --out $(ECO_CHECKS_DIR)/density

eco-check-abstract:
	$(MAKE) --no-print-directory check-abstract FINAL_LAYOUT_DEF=$(ECO_RESULTS)/6_final.def

eco-check-clocks:
	mkdir -p $(ECO_CLOCK_DIR)
	$(foreach corner,$(CORNERS),RCD_LIBS="$(CELL_LIBS)/sky130_fd_sc_hd__$(corner).lib $(MEMORY_LIBS)" \
	  RCD_DB=$(ECO_RESULTS)/6_final.odb RCD_SDC="$(FUNC_SDC)" RCD_WIRE_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	  RCD_RCX_RULES=$(RCX_RULES_$(corner)) RCD_PARASITICS=extracted \
	  RCD_CORNER=$(corner) RCD_OUT=$(ECO_CLOCK_DIR)/$(corner).tsv $(LAYOUT_RUN) scripts/clock_arrivals.tcl \
	  > $(ECO_CLOCK_DIR)/$(corner).log 2>&1 || { tail -5 $(ECO_CLOCK_DIR)/$(corner).log; exit 1; }$(newline))
	$(PYTHON) scripts/check_clocks.py $(addprefix $(ECO_CLOCK_DIR)/,$(addsuffix .tsv,$(CORNERS))) \
	  --report $(ECO_CLOCK_DIR)/6_final_clocks.txt

# The ECO's timing targets from the sign-off reports of both levels: m_llr_ready at +3.0 ns or more, and
# every other group within 50 ps of the release or better
ECO_SIGNOFF_OUT = build/signoff/maelstrom_rcd_eco
CHECK_ECO_TIMING = $(PYTHON) scripts/check_eco_timing.py

eco-check-timing:
	$(WORST_PATHS) $(ECO_SIGNOFF_OUT) --out $(ECO_CHECKS_DIR)/paths
	$(CHECK_ECO_TIMING) build/signoff/maelstrom_rcd $(ECO_SIGNOFF_OUT) --paths $(ECO_CHECKS_DIR)/paths/worst_paths.json

# the same check with the release in place of the ECO, whose m_llr_ready path misses the target
eco-check-timing-bad:
	$(WORST_PATHS) build/signoff/maelstrom_rcd --out $(ECO_CHECKS_DIR)/paths_release
	@$(call EXPECT_FAIL,$(CHECK_ECO_TIMING) build/signoff/maelstrom_rcd build/signoff/maelstrom_rcd \
	  --paths $(ECO_CHECKS_DIR)/paths_release/worst_paths.json,$(ECO_CHECKS_DIR)/eco_timing_bad.log)

# doc/figures/eco.png: what the ECO changed, over the release's cells (scripts/eco_picture.py)
.PHONY: picture-eco
picture-eco: $(STAMPS)/eco.done
	mkdir -p doc/figures
	$(PYTHON) scripts/eco_picture.py doc/figures/eco.png --release $(ORFS_RESULTS)/6_final.def \
	  --eco $(ECO_RESULTS)/6_final.def --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(MEMORY_LEFS)

# how far the farthest standard cell lies from a spare group (a figure for the plan, not a pass or fail)
.PHONY: eco-spare-reach
eco-spare-reach:
	$(PYTHON) scripts/spare_reach.py $(ECO_RESULTS)/6_final.def

# the frozen check's exceptions as the ECO stage wrote them, into the level's configuration
eco-frozen: $(STAMPS)/eco.done
	cp $(ECO_DIR)/frozen_except.toml signoff/maelstrom_rcd_eco_frozen.toml

# m_llr_ready reaches only the output register in the ECO's final netlist; the release netlist fails it
CHECK_READY = $(PYTHON) scripts/check_ready_fanout.py

eco-check-ready:
	$(CHECK_READY) $(ECO_FINAL_NETLIST) --liberty $(ECO_LIBERTY)

eco-check-ready-bad:
	@$(call EXPECT_FAIL,$(CHECK_READY) $(ORFS_RESULTS)/6_final.v --liberty $(ECO_LIBERTY),$(ECO_CHECKS_DIR)/ready_bad.log)

# Metal-only trial on the ECO 1 layout. The stage's metal-only mode takes every gate of a patch from the spare
# groups and reroutes only the nets whose pins change; this trial runs it on one small change, the register
# file's ID word read as 'RCD2' (eco/metal_trial/rtl.patch), whose patch is written by hand in the spares'
# kinds (eco/metal_trial/patch.tcl). It is not part of any release and make signoff does not run it.
METAL_DIR = $(ECO_DIR)/metal_trial
METAL_TREE = $(METAL_DIR)/tree
METAL_RTL_PATCH = eco/metal_trial/rtl.patch
METAL_PATCH = eco/metal_trial/patch.tcl
METAL_SYNTH_DIR = $(METAL_DIR)/synth
METAL_NETLIST = $(METAL_SYNTH_DIR)/sky130hd/maelstrom_rcd.v
METAL_VARIANT = eco_metal
METAL_RESULTS = $(CURDIR)/$(FLOW_DIR)/results/sky130hd/maelstrom_rcd/$(METAL_VARIANT)
METAL_ORFS = $(ORFS) FLOW_VARIANT=$(METAL_VARIANT)
# The trial starts from the ECO layout, so its untouched nets are timed with the ECO level's own sign-off
# parasitics, from a sign-off run of that check alone.
METAL_PARASITICS_OUT = build/signoff/maelstrom_rcd_eco_parasitics
METAL_SPEF = slow $(METAL_PARASITICS_OUT)/parasitics/ss_100C_1v60.spef fast $(METAL_PARASITICS_OUT)/parasitics/ff_n40C_1v95.spef

.PHONY: eco-metal-trial eco-metal-check eco-metal-check-bad

$(STAMPS)/metal_tree.sha: FORCE $(STAMPS)/eco_tree.done
	@$(STAMP) $@ $(METAL_RTL_PATCH) $(ECO_DIR)/files_sky130.f $(shell find $(ECO_TREE)/rtl -type f | sort)

$(STAMPS)/metal_tree.done: $(STAMPS)/metal_tree.sha
	rm -rf $(METAL_TREE)
	mkdir -p $(METAL_TREE)
	cp -r $(ECO_TREE)/rtl $(METAL_TREE)/
	patch -s -d $(METAL_TREE) -p1 --no-backup-if-mismatch < $(METAL_RTL_PATCH)
	sed 's|^\([a-z]\)|$(METAL_TREE)/\1|' $(METAL_TREE)/rtl/files_sky130.f > $(METAL_DIR)/files_sky130.f
	touch $@

$(STAMPS)/metal_synth.sha: FORCE $(STAMPS)/metal_tree.done kit $(FLOW_DIR)/sdc/flow_sky130hd.sdc
	@$(STAMP) $@ tools/synth.tcl $(METAL_DIR)/files_sky130.f $(shell cat $(METAL_DIR)/files_sky130.f 2>/dev/null) \
	  $(FLOW_DIR)/sdc/flow_sky130hd.sdc

$(METAL_NETLIST): $(STAMPS)/metal_synth.sha
	mkdir -p $(METAL_SYNTH_DIR)/sky130hd
	$(call SYNTHESIZE,sky130hd,$(METAL_DIR)/files_sky130.f,$(FLOW_DIR)/sdc/flow_sky130hd.sdc,$(METAL_SYNTH_DIR)/sky130hd)

$(STAMPS)/metal_parasitics.done: $(STAMPS)/eco.done
	signoff run signoff/maelstrom_rcd_eco.toml --only parasitics -j 3 --out $(METAL_PARASITICS_OUT)
	@test -f $(METAL_PARASITICS_OUT)/parasitics/ss_100C_1v60.spef -a -f $(METAL_PARASITICS_OUT)/parasitics/ff_n40C_1v95.spef || \
	  { echo "eco-metal: the sign-off wrote no parasitics in $(METAL_PARASITICS_OUT)/parasitics"; exit 1; }
	touch $@

$(STAMPS)/metal_trial.sha: FORCE $(STAMPS)/eco.done $(STAMPS)/metal_parasitics.done
	@$(STAMP) $@ $(ECO_RESULTS)/6_final.odb $(METAL_PATCH) flow/eco.tcl $(RCD_METAL_ROUTE_TCL) $(filter %.spef,$(METAL_SPEF))

$(STAMPS)/metal_trial.done: $(STAMPS)/metal_trial.sha
	rm -rf $(METAL_RESULTS) $(FLOW_DIR)/reports/sky130hd/maelstrom_rcd/$(METAL_VARIANT) \
	  $(FLOW_DIR)/logs/sky130hd/maelstrom_rcd/$(METAL_VARIANT)
	mkdir -p $(METAL_RESULTS) $(METAL_DIR)
	cp $(ECO_RESULTS)/6_final.odb $(METAL_RESULTS)/5_route_release.odb
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/5_route_release.sdc
	RCD_ECO_METAL_ONLY=1 RCD_ECO_PATCH=$(CURDIR)/$(METAL_PATCH) RCD_ECO_SPEF="$(METAL_SPEF)" RCD_ECO_PREFIX=eco2_ \
	  RCD_ECO_FROZEN=$(CURDIR)/$(METAL_DIR)/frozen_except.toml \
	  $(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco
	$(METAL_ORFS) do-finish
	$(METAL_ORFS) do-gds
	$(PYTHON_EXE) flow/gds_pins.py $(METAL_RESULTS)/6_final.gds
	touch $@

# The trial to GDS, then the check that it changed wires and vias only
eco-metal-trial: $(STAMPS)/metal_trial.done $(METAL_NETLIST)
	$(MAKE) --no-print-directory eco-metal-check

# Cells, their places and every layer below met1 of the trial equal the ECO layout's, and only met1 to met4
# and their vias differ. The same check between the release and the ECO layout, which added cells, must fail.
CHECK_METAL_ONLY = $(PYTHON_EXE) scripts/check_metal_only.py

eco-metal-check:
	$(CHECK_METAL_ONLY) --before $(ECO_RESULTS)/6_final.def $(ECO_FINAL_GDS) \
	  --after $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.gds --out $(METAL_DIR)/check

eco-metal-check-bad:
	@$(call EXPECT_FAIL,$(CHECK_METAL_ONLY) --before $(ORFS_RESULTS)/6_final.def $(FINAL_GDS) \
	  --after $(ECO_RESULTS)/6_final.def $(ECO_FINAL_GDS) --out $(METAL_DIR)/check_bad,$(METAL_DIR)/check_bad.log)
