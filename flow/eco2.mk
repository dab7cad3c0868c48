# ECO 2 (release 1.2): the revision register, a metal-only change on the ECO 1 layout. Its RTL and bench
# changes are the patches in eco/eco2/, applied on top of ECO 1's in a copy under build/eco2.

ECO2_DIR = build/eco2
ECO2_TREE = $(ECO2_DIR)/tree
ECO2_RTL_PATCH = eco/eco2/rtl.patch
ECO2_BENCH_PATCH = $(wildcard eco/eco2/bench.patch)
ECO2_SYNTH_DIR = $(ECO2_DIR)/synth
ECO2_NETLIST = $(ECO2_SYNTH_DIR)/sky130hd/maelstrom_rcd.v
ECO2_IHP_NETLIST = $(ECO2_SYNTH_DIR)/ihp-sg13g2/maelstrom_rcd.v

.PHONY: eco2-tree eco2-synth eco2-synth-ihp

# the ECO 1 tree with the ECO 2 patches
$(STAMPS)/eco2_tree.sha: FORCE $(STAMPS)/eco_tree.done
	@$(STAMP) $@ $(ECO2_RTL_PATCH) $(ECO2_BENCH_PATCH) $(shell find $(ECO_TREE) -type f | sort)

$(STAMPS)/eco2_tree.done: $(STAMPS)/eco2_tree.sha
	rm -rf $(ECO2_TREE)
	mkdir -p $(ECO2_TREE)
	cp -r $(addprefix $(ECO_TREE)/,$(ECO_COPIED)) $(ECO2_TREE)/
	for patch in $(ECO2_RTL_PATCH) $(ECO2_BENCH_PATCH); do patch -s -d $(ECO2_TREE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed 's|^\([a-z]\)|$(ECO2_TREE)/\1|' $(ECO2_TREE)/rtl/files_sky130.f > $(ECO2_DIR)/files_sky130.f
	sed 's|^\([a-z]\)|$(ECO2_TREE)/\1|' $(ECO2_TREE)/rtl/files_ihp.f > $(ECO2_DIR)/files_ihp.f
	touch $@

eco2-tree: $(STAMPS)/eco2_tree.done

# synthesis of the 1.2 RTL, with the release's script and constraints
$(STAMPS)/eco2_synth_%.sha: FORCE $(STAMPS)/eco2_tree.done kit $(FLOW_DIR)/sdc/flow_%.sdc
	@$(STAMP) $@ tools/synth.tcl $(ECO2_DIR)/files_$(if $(filter sky130hd,$*),sky130,ihp).f \
	  $(shell cat $(ECO2_DIR)/files_$(if $(filter sky130hd,$*),sky130,ihp).f 2>/dev/null) $(FLOW_DIR)/sdc/flow_$*.sdc

$(ECO2_SYNTH_DIR)/%/maelstrom_rcd.v: $(STAMPS)/eco2_synth_%.sha
	mkdir -p $(ECO2_SYNTH_DIR)/$*
	$(call SYNTHESIZE,$*,$(ECO2_DIR)/files_$(if $(filter sky130hd,$*),sky130,ihp).f,$(FLOW_DIR)/sdc/flow_$*.sdc,$(ECO2_SYNTH_DIR)/$*)
	$(PYTHON) scripts/count_cells.py $@ --report $(ECO2_SYNTH_DIR)/$*/cell_count.txt

eco2-synth: $(ECO2_NETLIST)
eco2-synth-ihp: $(ECO2_IHP_NETLIST)

# The metal-only round on a copy of the ECO 1 database. Its untouched nets are timed with the ECO 1 level's
# sign-off parasitics (METAL_SPEF, from flow/eco.mk). The patch comes from the patch tool (eco2-patch).
ECO2_VARIANT = eco2
ECO2_RESULTS = $(CURDIR)/$(FLOW_DIR)/results/sky130hd/maelstrom_rcd/$(ECO2_VARIANT)
ECO2_REPORTS = $(FLOW_DIR)/reports/sky130hd/maelstrom_rcd/$(ECO2_VARIANT)
ECO2_FINAL_DEF = $(FLOW_DIR)/maelstrom_rcd_eco2_final.def
ECO2_FINAL_GDS = $(ECO2_RESULTS)/6_final.gds
ECO2_FINAL_NETLIST = $(ECO2_RESULTS)/6_final.v
ECO2_PATCH = $(ECO2_DIR)/patch/patch.tcl
ECO2_ORFS = $(ORFS) FLOW_VARIANT=$(ECO2_VARIANT)

.PHONY: eco2

$(STAMPS)/eco2_patch.sha: FORCE $(STAMPS)/eco.done $(ECO2_NETLIST)
	@$(STAMP) $@ $(ECO_NETLIST) $(ECO2_NETLIST) $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.def \
	  scripts/spare_patch.py scripts/spare_drive.py scripts/eco_patch.py

$(ECO2_PATCH): $(STAMPS)/eco2_patch.sha
	$(MAKE) --no-print-directory eco2-patch

$(STAMPS)/eco2.sha: FORCE $(STAMPS)/eco.done $(STAMPS)/metal_parasitics.done $(ECO2_PATCH)
	@$(STAMP) $@ $(ECO_RESULTS)/6_final.odb $(ECO2_PATCH) flow/eco_metal.tcl $(RCD_METAL_ROUTE_TCL) \
	  $(filter %.spef,$(METAL_SPEF))

$(STAMPS)/eco2.done: $(STAMPS)/eco2.sha
	rm -rf $(ECO2_RESULTS) $(ECO2_REPORTS) $(FLOW_DIR)/logs/sky130hd/maelstrom_rcd/$(ECO2_VARIANT)
	mkdir -p $(ECO2_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(ECO2_RESULTS)/5_route_release.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_route_release.sdc
	RCD_ECO_PATCH=$(CURDIR)/$(ECO2_PATCH) RCD_ECO_SPEF="$(METAL_SPEF)" \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=5_eco
	$(ECO2_ORFS) do-6_final.sdc do-6_report
	$(ECO2_ORFS) do-gds
	$(PYTHON_EXE) flow/gds_pins.py $(ECO2_FINAL_GDS)
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL_DEF)
	touch $@

eco2: $(STAMPS)/eco2.done

$(ECO2_FINAL_DEF): $(STAMPS)/eco2.done

# the IHP reference from the 1.2 RTL: the release's repair and timing steps on other files
ECO2_IHP_REPAIRED = $(ECO2_SYNTH_DIR)/ihp-sg13g2/maelstrom_rcd_repaired.v
ECO2_IHP_VARS = IHP_SYNTH_NETLIST=$(ECO2_IHP_NETLIST) IHP_NETLIST=$(ECO2_IHP_REPAIRED) \
  IHP_DEF=$(ECO2_SYNTH_DIR)/ihp-sg13g2/maelstrom_rcd.def IHP_TIMING_DIR=$(ECO2_DIR)/ihp_timing \
  IHP_TIMING_SYNTH_DIR=$(ECO2_DIR)/ihp_timing_synth IHP_TIMING_BAD_DIR=$(ECO2_DIR)/ihp_timing_bad

$(ECO2_IHP_REPAIRED) $(ECO2_SYNTH_DIR)/ihp-sg13g2/maelstrom_rcd.def: $(ECO2_IHP_NETLIST)
	$(MAKE) --no-print-directory $@ $(ECO2_IHP_VARS)

# Hand-off views come from the 1.2 database. These settings come after ECO 1's for the same target and
# replace them; the recipe stays the release's in flow/flow.mk.
views: private ORFS_RESULTS = $(ECO2_RESULTS)
views: private FINAL_GDS = $(ECO2_FINAL_GDS)
views: private FINAL_LAYOUT_DEF = $(ECO2_RESULTS)/6_final.def
views: private SYNTH_DIR = $(ECO2_SYNTH_DIR)
views: $(STAMPS)/eco2.done $(ECO2_IHP_REPAIRED)

# Only met1 to met4 and their vias may differ from the 1.1 layout, every cell in its place.
eco2-metal-check:
	$(CHECK_METAL_ONLY) --before $(ECO_RESULTS)/6_final.def $(ECO_FINAL_GDS) \
	  --after $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL_GDS) --out $(ECO2_DIR)/metal_check

# Own checks of release 1.1, on the 1.2 layout and RTL
ECO2_CHECKS_DIR = $(ECO2_DIR)/checks
ECO2_CLOCK_DIR = $(ECO2_DIR)/clocks
ECO2_CELLS = $(ECO2_TREE)/tb/kit_cells.sv
ECO2_OWN_CHECKS = eco2-metal-check eco2-check-floorplan eco2-check-clocks eco2-check-scan eco2-check-reset-x \
  eco2-compare-kits eco2-check-latency eco2-check-density eco2-check-abstract eco2-ports eco2-check-ready \
  eco2-check-timing

.PHONY: eco2-metal-check $(ECO2_OWN_CHECKS) eco2-check-timing-bad

eco2-check-floorplan:
	$(CHECK_FLOORPLAN) $(ECO2_RESULTS)/6_final.def

# The chains are ECO 1's, which a metal-only change leaves as they are, so their lengths come from its report.
eco2-check-scan:
	$(MAKE) --no-print-directory check-scan CHECK_FINAL_NETLIST=$(ECO2_FINAL_NETLIST) \
	  CHECK_SCAN_REPORT=$(ECO_REPORTS)/scan_chains.txt CHECKS_DIR=$(ECO2_CHECKS_DIR)

eco2-check-reset-x: $(STAMPS)/eco2_tree.done
	$(CHECK_RESET_X) --rtl $(ECO2_DIR)/files_sky130.f --cells $(ECO2_CELLS) --out $(ECO2_CHECKS_DIR)/reset_x

eco2-check-latency: $(STAMPS)/eco2_tree.done
	$(CHECK_LATENCY) --rtl $(ECO2_DIR)/files_sky130.f --cells $(ECO2_CELLS) --out $(ECO2_CHECKS_DIR)/latency

eco2-compare-kits: $(ECO2_IHP_REPAIRED)
	$(COMPARE_KITS) --sky130 $(ECO2_FINAL_NETLIST) --ihp $(ECO2_IHP_REPAIRED) --out $(ECO2_CHECKS_DIR)/kits

eco2-check-density:
	$(CHECK_DENSITY) $(ECO2_FINAL_GDS) --out $(ECO2_CHECKS_DIR)/density

eco2-check-abstract:
	$(MAKE) --no-print-directory check-abstract FINAL_LAYOUT_DEF=$(ECO2_RESULTS)/6_final.def

eco2-check-clocks:
	mkdir -p $(ECO2_CLOCK_DIR)
	$(foreach corner,$(CORNERS),RCD_LIBS="$(CELL_LIBS)/sky130_fd_sc_hd__$(corner).lib $(MEMORY_LIBS)" \
	  RCD_DB=$(ECO2_RESULTS)/6_final.odb RCD_SDC="$(FUNC_SDC)" RCD_WIRE_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	  RCD_RCX_RULES=$(RCX_RULES_$(corner)) RCD_PARASITICS=extracted \
	  RCD_CORNER=$(corner) RCD_OUT=$(ECO2_CLOCK_DIR)/$(corner).tsv $(LAYOUT_RUN) scripts/clock_arrivals.tcl \
	  > $(ECO2_CLOCK_DIR)/$(corner).log 2>&1 || { tail -5 $(ECO2_CLOCK_DIR)/$(corner).log; exit 1; }$(newline))
	$(PYTHON) scripts/check_clocks.py $(addprefix $(ECO2_CLOCK_DIR)/,$(addsuffix .tsv,$(CORNERS))) \
	  --report $(ECO2_CLOCK_DIR)/6_final_clocks.txt

eco2-check-ready:
	$(CHECK_READY) $(ECO2_FINAL_NETLIST) --liberty $(ECO_LIBERTY)

# Every group, m_llr_ready's included, within 50 ps of release 1.1 or better, from both levels' sign-off
ECO2_SIGNOFF_OUT = build/signoff/maelstrom_rcd_eco2

eco2-check-timing:
	$(WORST_PATHS) $(ECO_SIGNOFF_OUT) --out $(ECO2_CHECKS_DIR)/paths_release
	$(WORST_PATHS) $(ECO2_SIGNOFF_OUT) --out $(ECO2_CHECKS_DIR)/paths
	$(CHECK_ECO_TIMING) $(ECO_SIGNOFF_OUT) $(ECO2_SIGNOFF_OUT) --paths $(ECO2_CHECKS_DIR)/paths/worst_paths.json \
	  --release-paths $(ECO2_CHECKS_DIR)/paths_release/worst_paths.json

# the same check with release 1.0 in place of 1.1, whose m_llr_ready path is far slower
eco2-check-timing-bad:
	$(WORST_PATHS) build/signoff/maelstrom_rcd --out $(ECO2_CHECKS_DIR)/paths_bad
	@$(call EXPECT_FAIL,$(CHECK_ECO_TIMING) $(ECO_SIGNOFF_OUT) build/signoff/maelstrom_rcd \
	  --paths $(ECO2_CHECKS_DIR)/paths_bad/worst_paths.json --release-paths $(ECO2_CHECKS_DIR)/paths_release/worst_paths.json,$(ECO2_CHECKS_DIR)/timing_bad.log)

# Every mutant of the revision logic caught by the revision run or by the port comparison with release 1.1,
# and a mutant that changes nothing seen to survive
REVISION_MUTANTS = $(PYTHON) scripts/revision_mutants.py --tree $(ECO2_TREE) \
  --release-bench $(ECO2_DIR)/bench_release/verilator/bench

.PHONY: eco2-mutants eco2-mutants-bad

eco2-mutants: $(STAMPS)/eco2_tree.done
	$(MAKE) --no-print-directory bench-build BENCH_DIR=$(ECO2_DIR)/bench_release BENCH_RTL=$(ECO_DIR)/files_sky130.f \
	  $(ECO2_BENCH_VARS)
	$(REVISION_MUTANTS) --out $(ECO2_DIR)/mutants

eco2-mutants-bad: $(STAMPS)/eco2_tree.done
	$(MAKE) --no-print-directory bench-build BENCH_DIR=$(ECO2_DIR)/bench_release BENCH_RTL=$(ECO_DIR)/files_sky130.f \
	  $(ECO2_BENCH_VARS)
	@$(call EXPECT_FAIL,$(REVISION_MUTANTS) --out $(ECO2_DIR)/mutants_bad --harmless --only harmless,$(ECO2_DIR)/mutants_bad.log)

# A metal revision on the 1.2 layout, in no release: REVISION reads 0x22. Its hand-written patch moves the tie
# inputs of bits 0 and 1 to the other pins of their groups' ties (eco/eco2/bump/patch.tcl).
BUMP_DIR = $(ECO2_DIR)/bump
BUMP_TREE = $(BUMP_DIR)/tree
BUMP_RTL_PATCH = eco/eco2/bump/rtl.patch
BUMP_PATCH = eco/eco2/bump/patch.tcl
BUMP_SYNTH_DIR = $(BUMP_DIR)/synth
BUMP_NETLIST = $(BUMP_SYNTH_DIR)/sky130hd/maelstrom_rcd.v
BUMP_VARIANT = eco2_bump
BUMP_RESULTS = $(CURDIR)/$(FLOW_DIR)/results/sky130hd/maelstrom_rcd/$(BUMP_VARIANT)
BUMP_ORFS = $(ORFS) FLOW_VARIANT=$(BUMP_VARIANT)

.PHONY: eco2-bump-trial eco2-bump-check

$(STAMPS)/bump_tree.sha: FORCE $(STAMPS)/eco2_tree.done
	@$(STAMP) $@ $(BUMP_RTL_PATCH) $(shell find $(ECO2_TREE)/rtl -type f | sort)

$(STAMPS)/bump_tree.done: $(STAMPS)/bump_tree.sha
	rm -rf $(BUMP_TREE)
	mkdir -p $(BUMP_TREE)
	cp -r $(ECO2_TREE)/rtl $(BUMP_TREE)/
	patch -s -d $(BUMP_TREE) -p1 --no-backup-if-mismatch < $(BUMP_RTL_PATCH)
	sed 's|^\([a-z]\)|$(BUMP_TREE)/\1|' $(BUMP_TREE)/rtl/files_sky130.f > $(BUMP_DIR)/files_sky130.f
	touch $@

$(STAMPS)/bump_synth.sha: FORCE $(STAMPS)/bump_tree.done kit $(FLOW_DIR)/sdc/flow_sky130hd.sdc
	@$(STAMP) $@ tools/synth.tcl $(BUMP_DIR)/files_sky130.f $(shell cat $(BUMP_DIR)/files_sky130.f 2>/dev/null) \
	  $(FLOW_DIR)/sdc/flow_sky130hd.sdc

$(BUMP_NETLIST): $(STAMPS)/bump_synth.sha
	mkdir -p $(BUMP_SYNTH_DIR)/sky130hd
	$(call SYNTHESIZE,sky130hd,$(BUMP_DIR)/files_sky130.f,$(FLOW_DIR)/sdc/flow_sky130hd.sdc,$(BUMP_SYNTH_DIR)/sky130hd)

$(STAMPS)/bump.sha: FORCE $(STAMPS)/eco2.done $(STAMPS)/metal_parasitics.done
	@$(STAMP) $@ $(ECO2_RESULTS)/6_final.odb $(BUMP_PATCH) flow/eco_metal.tcl $(RCD_METAL_ROUTE_TCL)

$(STAMPS)/bump.done: $(STAMPS)/bump.sha
	rm -rf $(BUMP_RESULTS) $(FLOW_DIR)/reports/sky130hd/maelstrom_rcd/$(BUMP_VARIANT) \
	  $(FLOW_DIR)/logs/sky130hd/maelstrom_rcd/$(BUMP_VARIANT)
	mkdir -p $(BUMP_RESULTS)
	cp $(ECO2_RESULTS)/6_final.odb $(BUMP_RESULTS)/5_route_release.odb
	cp $(ECO2_RESULTS)/6_final.sdc $(BUMP_RESULTS)/5_route_release.sdc
	RCD_ECO_PATCH=$(CURDIR)/$(BUMP_PATCH) RCD_ECO_SPEF="$(METAL_SPEF)" \
	  $(BUMP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=5_eco
	$(BUMP_ORFS) do-6_final.sdc do-6_report
	$(BUMP_ORFS) do-gds
	$(PYTHON_EXE) flow/gds_pins.py $(BUMP_RESULTS)/6_final.gds
	touch $@

eco2-bump-trial: $(STAMPS)/bump.done $(BUMP_NETLIST)
	$(MAKE) --no-print-directory eco2-bump-check

eco2-bump-check:
	$(CHECK_METAL_ONLY) --before $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL_GDS) \
	  --after $(BUMP_RESULTS)/6_final.def $(BUMP_RESULTS)/6_final.gds --out $(BUMP_DIR)/check
