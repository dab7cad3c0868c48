# Kit set-up, synthesis and the layout flow through placement. Each stage reruns when the content of its inputs
# changes (scripts/stamp.py), never on dates alone.

PYTHON ?= python3
STAMP = $(PYTHON) scripts/stamp.py
SYNTH_DIR = build/synth
FLOW_DIR = build/flow
STAMPS = build/stamps
KIT_DIR = build/kit

# the RTL's own file lists once every file they name exists, else the flow's stand-in under build/
SOURCES = $(shell grep -v -e '^\s*\#' -e '^\s*//' -e '^\s*$$' $(1) 2>/dev/null)
COMPLETE = $(if $(wildcard $(1)),$(if $(filter-out $(wildcard $(call SOURCES,$(1))),$(call SOURCES,$(1))),,$(1)))
FILES_sky130hd ?= $(firstword $(call COMPLETE,rtl/files_sky130.f) $(FLOW_DIR)/stub/files_sky130.f)
FILES_ihp-sg13g2 ?= $(firstword $(call COMPLETE,rtl/files_ihp.f) $(FLOW_DIR)/stub/files_ihp.f)
KIT_SDC_sky130hd = constraints/kit_sky130hd.sdc
KIT_SDC_ihp-sg13g2 = constraints/kit_ihp_sg13g2.sdc

ORFS_RESULTS = $(CURDIR)/$(FLOW_DIR)/results/sky130hd/maelstrom_rcd/base
ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) OPENROAD_EXE=$(LAYOUT_EXE)
PLACED_DEF = $(FLOW_DIR)/maelstrom_rcd_placed.def
PLACED_NETLIST = $(FLOW_DIR)/maelstrom_rcd_placed.v

.PHONY: kit synth synth-ihp floorplan place cts grt route final views check-floorplan check-floorplan-bad check-place-bad check-clocks check-clocks-bad picture paths early equivalence FORCE
FORCE:
.SECONDARY:

# kit views, rewritten only where they change
kit:
	$(PYTHON) kit/prepare_kit.py --out $(KIT_DIR)

# constraints for synthesis and the layout flow: kit names, the flow mode, the shared body
$(FLOW_DIR)/sdc/flow_%.sdc: FORCE
	@$(STAMP) --concat $@ $(KIT_SDC_$*) constraints/mode_flow.sdc constraints/maelstrom_rcd.sdc

# synthesis
$(STAMPS)/synth_%.sha: FORCE kit $(FLOW_DIR)/sdc/flow_%.sdc
	@$(STAMP) $@ tools/synth.tcl $(FILES_$*) $(call SOURCES,$(FILES_$*)) $(FLOW_DIR)/sdc/flow_$*.sdc $(KIT_DIR)/$*/dont_use.txt \
	  $(wildcard $(KIT_DIR)/$*/lef/*.lef $(KIT_DIR)/$*/lib/*.lib)

$(SYNTH_DIR)/%/maelstrom_rcd.v: $(STAMPS)/synth_%.sha
	mkdir -p $(SYNTH_DIR)/$*
	$(call SYNTHESIZE,$*,$(FILES_$*),$(FLOW_DIR)/sdc/flow_$*.sdc)
	$(PYTHON) scripts/count_cells.py $@ --report $(SYNTH_DIR)/$*/cell_count.txt

synth: $(SYNTH_DIR)/sky130hd/maelstrom_rcd.v
synth-ihp: $(SYNTH_DIR)/ihp-sg13g2/maelstrom_rcd.v

# floorplan: netlist into the flow, die, macros, pins, taps, grid and the scan flops
$(STAMPS)/floorplan.sha: FORCE $(SYNTH_DIR)/sky130hd/maelstrom_rcd.v
	@$(STAMP) $@ $(SYNTH_DIR)/sky130hd/maelstrom_rcd.v $(FLOW_DIR)/sdc/flow_sky130hd.sdc flow/config.mk \
	  flow/macros.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl flow/fastroute.tcl flow/scan_swap.tcl \
	  $(wildcard $(KIT_DIR)/sky130hd/lef/*.lef $(KIT_DIR)/sky130hd/lib/*.lib) --text "FLOW_HOME=$(FLOW_HOME)"

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sha
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_DIR)/sky130hd/maelstrom_rcd.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_DIR)/sdc/flow_sky130hd.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	touch $@

floorplan: $(STAMPS)/floorplan.done

# placement, with the scan chains stitched after global placement
$(STAMPS)/place.sha: FORCE $(STAMPS)/floorplan.done
	@$(STAMP) $@ $(ORFS_RESULTS)/2_floorplan.odb flow/place.mk flow/scan_stitch.tcl flow/padding.tcl flow/export.tcl

$(STAMPS)/place.done: $(STAMPS)/place.sha
	$(ORFS) do-place
	RCD_PLACED_DEF=$(CURDIR)/$(PLACED_DEF) RCD_PLACED_NETLIST=$(CURDIR)/$(PLACED_NETLIST) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/export.tcl RUN_LOG_NAME_STEM=3_export
	cat $(FLOW_DIR)/reports/sky130hd/maelstrom_rcd/base/3_place_timing.txt
	touch $@

# constraints of both modes, macros and supplies of the placed design
PLACE_CHECK = RCD_CHECK_DB=$(ORFS_RESULTS)/3_place.odb $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl
PLACE_FAULTS = unconstrained_output unmatched_constraint macro_overlap macro_in_notch macro_off_grid open_supply_pin

$(STAMPS)/place_checks.done: $(STAMPS)/place.done flow/checks.tcl flow/place_checks.tcl $(wildcard constraints/*.sdc)
	RCD_CHECK_MODE=func $(PLACE_CHECK) RUN_LOG_NAME_STEM=3_checks_func
	RCD_CHECK_MODE=shift $(PLACE_CHECK) RUN_LOG_NAME_STEM=3_checks_shift
	touch $@

place: $(STAMPS)/place_checks.done

# the same checks, each seen to fail on a seeded fault
check-place-bad: $(STAMPS)/place.done
	@for fault in $(PLACE_FAULTS); do \
	  log=$(FLOW_DIR)/check_fault_$$fault.log; \
	  if RCD_CHECK_FAULT=$$fault RCD_CHECK_MODE=func $(PLACE_CHECK) RUN_LOG_NAME_STEM=3_fault_$$fault > $$log 2>&1; then \
	    echo "check-place-bad: $$fault passed the checks"; exit 1; \
	  elif grep -q '^FAIL: ' $$log; then echo "check-place-bad: $$fault was caught: $$(grep -m1 '^FAIL: ' $$log)"; \
	  else echo "check-place-bad: $$fault stopped the checks before they judged it"; tail -5 $$log; exit 1; fi; \
	done

# the worst setup paths of the placed design at the slow corner
paths: $(STAMPS)/place.done
	RCD_STAGE=3_place $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/paths.tcl RUN_LOG_NAME_STEM=3_paths
	grep -A3 'Startpoint\|^Endpoint\|slack' $(FLOW_REPORTS)/3_place_paths.txt | head -80

# Later stages each restart from the database of the one before, and save a DEF with a timing summary.
CTS_DEF = $(FLOW_DIR)/maelstrom_rcd_cts.def
GRT_DEF = $(FLOW_DIR)/maelstrom_rcd_grt.def
ROUTED_DEF = $(FLOW_DIR)/maelstrom_rcd_routed.def
FINAL_DEF = $(FLOW_DIR)/maelstrom_rcd_final.def
FINAL_GDS = $(ORFS_RESULTS)/6_final.gds
FLOW_REPORTS = $(FLOW_DIR)/reports/sky130hd/maelstrom_rcd/base
FLOW_LOGS = $(FLOW_DIR)/logs/sky130hd/maelstrom_rcd/base
SAVE_STAGE = RCD_STAGE=$(1) RCD_STAGE_DEF=$(CURDIR)/$(2) RCD_PARASITICS=$(3) \
  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage.tcl RUN_LOG_NAME_STEM=$(1)_stage \
  && cat $(FLOW_REPORTS)/$(1)_timing.txt

# clock trees, then setup and hold repair on the built tree
$(STAMPS)/cts.sha: FORCE $(STAMPS)/place_checks.done
	@$(STAMP) $@ $(ORFS_RESULTS)/3_place.odb flow/cts.mk flow/padding.tcl flow/post_cts.tcl flow/memory_clocks.tcl \
	  flow/stage.tcl $(RCD_ESTIMATE_TCL)

$(STAMPS)/cts.done: $(STAMPS)/cts.sha
	$(ORFS) do-cts
	$(call SAVE_STAGE,4_cts,$(CTS_DEF),placement)
	touch $@

cts: $(STAMPS)/cts.done

# global route, repair on its wires, antenna diodes; overflow stops it
$(STAMPS)/grt.sha: FORCE $(STAMPS)/cts.done
	@$(STAMP) $@ $(ORFS_RESULTS)/4_cts.odb flow/route.mk flow/fastroute.tcl flow/pre_global_route.tcl \
	  flow/post_global_route.tcl flow/padding.tcl

$(STAMPS)/grt.done: $(STAMPS)/grt.sha
	$(ORFS) do-5_1_grt
	$(call SAVE_STAGE,5_1_grt,$(GRT_DEF),global_routing)
	touch $@

grt: $(STAMPS)/grt.done

# detailed route and fill cells
$(STAMPS)/route.sha: FORCE $(STAMPS)/grt.done
	@$(STAMP) $@ $(ORFS_RESULTS)/5_1_grt.odb flow/route.mk

$(STAMPS)/route.done: $(STAMPS)/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call SAVE_STAGE,5_route,$(ROUTED_DEF),extracted)
	touch $@

route: $(STAMPS)/route.done

# final database, DEF, netlist and GDS, with the pin shapes copied onto the drawing layers
$(STAMPS)/final.sha: FORCE $(STAMPS)/route.done
	@$(STAMP) $@ $(ORFS_RESULTS)/5_route.odb flow/final.mk flow/gds_pins.py

$(STAMPS)/final.done: $(STAMPS)/final.sha
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(PYTHON_EXE) flow/gds_pins.py $(FINAL_GDS)
	cp $(ORFS_RESULTS)/6_final.def $(FINAL_DEF)
	touch $@

final: $(STAMPS)/final.done

# Sign-off corners, each read in a session of its own, with the kit's extraction rules (slow: max, fast: min)
CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
MEMORY_LIBS = $(wildcard $(KIT_DIR)/sky130hd/lib/*.lib)
MEMORY_LEFS = $(wildcard $(KIT_DIR)/sky130hd/lef/*.lef)
RCX_RULES_ss_100C_1v60 = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RCX_RULES_tt_025C_1v80 = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
RCX_RULES_ff_n40C_1v95 = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
FUNC_SDC = constraints/kit_sky130hd.sdc constraints/mode_func.sdc constraints/maelstrom_rcd.sdc

define newline


endef

# hand-off views under build/views, each file named after its kit
VIEWS_DIR = build/views
SKY130_VIEWS = $(VIEWS_DIR)/maelstrom_rcd_sky130hd
IHP_VIEWS = $(VIEWS_DIR)/maelstrom_rcd_ihp_sg13g2
ABSTRACT_DIR = $(FLOW_DIR)/abstract
RAW_ABSTRACT = $(ABSTRACT_DIR)/maelstrom_rcd_box.lef
TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
FINAL_LAYOUT_DEF = $(ORFS_RESULTS)/6_final.def

# each mode's constraints as the flow reads them; a release may write its own (VIEWS_SDC)
VIEWS_SDC = $(foreach mode,func shift,$(STAMP) --concat $(SKY130_VIEWS)_$(mode).sdc \
    $(KIT_SDC_sky130hd) constraints/mode_$(mode).sdc constraints/maelstrom_rcd.sdc$(newline)) \
  $(foreach mode,func shift,$(STAMP) --concat $(IHP_VIEWS)_$(mode).sdc \
    $(KIT_SDC_ihp-sg13g2) constraints/mode_$(mode).sdc constraints/maelstrom_rcd.sdc$(newline))

views: $(STAMPS)/final.done $(SYNTH_DIR)/ihp-sg13g2/maelstrom_rcd_repaired.v
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR) $(ABSTRACT_DIR)
	$(foreach corner,$(CORNERS),RCD_LIBS="$(CELL_LIBS)/sky130_fd_sc_hd__$(corner).lib $(MEMORY_LIBS)" \
	  RCD_DB=$(ORFS_RESULTS)/6_final.odb RCD_SDC="$(FUNC_SDC)" RCD_CORNER=$(corner) RCD_VIEW_STEM=$(SKY130_VIEWS) \
	  RCD_RCX_RULES=$(RCX_RULES_$(corner)) $(if $(filter tt_%,$(corner)),RCD_ABSTRACT=$(RAW_ABSTRACT)) \
	  $(LAYOUT_RUN) flow/views.tcl > $(VIEWS_DIR)/$(corner).log 2>&1 || { tail -5 $(VIEWS_DIR)/$(corner).log; exit 1; }$(newline))
	$(PYTHON) scripts/abstract_obstructions.py $(RAW_ABSTRACT) $(SKY130_VIEWS).lef --def $(FINAL_LAYOUT_DEF) --tech-lef $(TECH_LEF)
	cp $(FINAL_GDS) $(SKY130_VIEWS).gds
	cp $(ORFS_RESULTS)/6_final.v $(SKY130_VIEWS).v
	cp $(SYNTH_DIR)/ihp-sg13g2/maelstrom_rcd_repaired.v $(IHP_VIEWS).v
	$(VIEWS_SDC)
	$(CHECK_ABSTRACT) $(SKY130_VIEWS).lef
	$(SCAN_ORDER) $(ORFS_RESULTS)/6_final.v --out $(SKY130_VIEWS)_scan_order.txt
	ls -l $(VIEWS_DIR)

# the abstract against the die outline: a free notch, notch pins open towards it, a whole cover elsewhere
.PHONY: check-abstract check-abstract-bad
CHECK_ABSTRACT = $(PYTHON_EXE) scripts/check_abstract.py --def $(FINAL_LAYOUT_DEF) --config flow/config.mk \
  --tech-lef $(TECH_LEF) --notch-port m_llr_ --notch-port s_res_

check-abstract:
	$(CHECK_ABSTRACT) $(SKY130_VIEWS).lef

# the same check on the tool's own abstract and on the redrawn one with a notch pin closed again
check-abstract-bad:
	$(PYTHON) tests/cases/abstract_closed_pin.py $(SKY130_VIEWS).lef $(ABSTRACT_DIR)/closed_pin.lef m_llr_valid
	@for case in $(RAW_ABSTRACT):notch $(RAW_ABSTRACT):blocked $(ABSTRACT_DIR)/closed_pin.lef:blocked; do \
	  lef=$${case%:*}; fault=$${case##*:}; log=$(ABSTRACT_DIR)/bad_$$(basename $$lef .lef)_$$fault.log; \
	  if $(CHECK_ABSTRACT) $$lef > $$log 2>&1; then \
	    echo "check-abstract-bad: $$lef passed"; exit 1; \
	  elif grep -q "^FAIL: $$fault: " $$log; then echo "check-abstract-bad: $$lef caught, $$(grep -m1 "^FAIL: $$fault: " $$log)"; \
	  else tail -5 $$log; echo "check-abstract-bad: $$lef failed, but not on $$fault"; exit 1; fi; \
	done

# clock arrivals at each corner, on the final layout once there is one, else on the tree
CLOCK_STAMP = $(if $(wildcard $(STAMPS)/final.done),final,cts)
CLOCK_STAGE = $(if $(filter final,$(CLOCK_STAMP)),6_final,4_cts)
CLOCK_DIR = $(FLOW_DIR)/clocks

check-clocks: $(STAMPS)/$(CLOCK_STAMP).done
	mkdir -p $(CLOCK_DIR)
	$(foreach corner,$(CORNERS),RCD_LIBS="$(CELL_LIBS)/sky130_fd_sc_hd__$(corner).lib $(MEMORY_LIBS)" \
	  RCD_DB=$(ORFS_RESULTS)/$(CLOCK_STAGE).odb RCD_SDC="$(FUNC_SDC)" RCD_WIRE_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	  RCD_RCX_RULES=$(RCX_RULES_$(corner)) RCD_PARASITICS=$(if $(filter 6_final,$(CLOCK_STAGE)),extracted,placement) \
	  RCD_CORNER=$(corner) RCD_OUT=$(CLOCK_DIR)/$(corner).tsv $(LAYOUT_RUN) scripts/clock_arrivals.tcl \
	  > $(CLOCK_DIR)/$(corner).log 2>&1 || { tail -5 $(CLOCK_DIR)/$(corner).log; exit 1; }$(newline))
	$(PYTHON) scripts/check_clocks.py $(addprefix $(CLOCK_DIR)/,$(addsuffix .tsv,$(CORNERS))) \
	  --report $(CLOCK_DIR)/$(CLOCK_STAGE)_clocks.txt

# the judge on arrivals with a sink off the mean, a late capture register and a missing corner
check-clocks-bad:
	@for case in scripts/cases/clocks_*.tsv; do \
	  if $(PYTHON) scripts/check_clocks.py $$case > /dev/null; then \
	    echo "check-clocks-bad: $$case passed"; exit 1; \
	  else echo "check-clocks-bad: $$case was caught"; fi; \
	done

# the final layout without wires, its cells coloured by unit
# The caption names the commit, or the run given as PICTURE_LABEL.
PICTURE_LABEL ?= commit $(shell git describe --always --dirty)
UNITS_PICTURE = doc/figures/units.png

.PHONY: picture-units
picture-units: $(STAMPS)/final.done
	mkdir -p $(dir $(UNITS_PICTURE))
	$(PYTHON_EXE) scripts/unit_picture.py $(UNITS_PICTURE) --def $(FINAL_LAYOUT_DEF) --netlist $(ORFS_RESULTS)/6_final.v \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(MEMORY_LEFS) --label "$(PICTURE_LABEL)"

# a picture of the routed block once there is one, else of the placed design
picture: $(STAMPS)/$(if $(wildcard $(STAMPS)/final.done),final,place).done
	mkdir -p doc/figures
	$(PYTHON_EXE) scripts/picture.py doc/figures/layout.png $(if $(wildcard $(STAMPS)/final.done), \
	  --gds $(FINAL_GDS) --layers $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp, \
	  --def $(PLACED_DEF) --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(MEMORY_LEFS))

# the placed design against the floorplan and scan targets, and the same check seen to fail on a bad case
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --config flow/config.mk --place-settings flow/place.mk \
  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(wildcard $(KIT_DIR)/sky130hd/lef/*.lef) --
check-floorplan: $(STAMPS)/place.done
	$(CHECK_FLOORPLAN) $(PLACED_DEF)

check-floorplan-bad:
	@if $(CHECK_FLOORPLAN) tests/cases/bad_floorplan.def; then \
	  echo "check-floorplan-bad: the bad case passed"; exit 1; \
	else echo "check-floorplan-bad: the bad case was caught"; fi

# constraints and taps before routing
early: $(STAMPS)/place.done $(SYNTH_DIR)/ihp-sg13g2/maelstrom_rcd.v
	signoff run signoff/maelstrom_rcd.toml --early $(PLACED_DEF)
	signoff run signoff/maelstrom_rcd_ihp.toml --early $(SYNTH_DIR)/ihp-sg13g2/maelstrom_rcd.v
