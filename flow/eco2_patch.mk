# Metal-only patches on the release 1.1 layout, mapped onto its spare cells by scripts/spare_patch.py

# The targets read the netlists and layouts as they stand and name no rule for them, since a rebuild of the
# ECO 1 tree or layout must never start from here. A missing input stops the tool.
SPARE_PATCH = $(PYTHON) scripts/spare_patch.py --liberty $(ECO_LIBERTY)
ECO2_LAYOUT = $(ECO_RESULTS)/6_final
ECO2_TIES = u_regfile.g_revision*
ECO2_PATCH_DIR = $(ECO2_DIR)/patch
ECO2_PATCH_TRIAL_DIR = $(ECO2_DIR)/patch_trial
ECO2_PATCH_BAD_DIR = $(ECO2_DIR)/patch_bad

.PHONY: eco2-patch eco2-patch-trial eco2-patch-bad eco2-patch-bad-register eco2-patch-bad-kind \
  eco2-patch-bad-reach

# release 1.2: the revision register
eco2-patch:
	mkdir -p $(ECO2_PATCH_DIR)
	$(SPARE_PATCH) --old $(ECO_NETLIST) --new $(ECO2_NETLIST) --layout $(ECO2_LAYOUT).v --def $(ECO2_LAYOUT).def \
	  --tie '$(ECO2_TIES)' --tcl $(ECO2_PATCH_DIR)/patch.tcl --netlist $(ECO2_PATCH_DIR)/patched.v \
	  --report $(ECO2_PATCH_DIR)/report.txt

# run 023's trial change, the ID word read as 'RCD2', against its hand-written patch of 13 gates
eco2-patch-trial:
	mkdir -p $(ECO2_PATCH_TRIAL_DIR)
	$(SPARE_PATCH) --old $(ECO_NETLIST) --new $(METAL_NETLIST) --layout $(ECO2_LAYOUT).v --def $(ECO2_LAYOUT).def \
	  --tcl $(ECO2_PATCH_TRIAL_DIR)/patch.tcl --netlist $(ECO2_PATCH_TRIAL_DIR)/patched.v \
	  --report $(ECO2_PATCH_TRIAL_DIR)/report.txt

# Changes that no metal-only patch can make. Each must stop with its own reason.
eco2-patch-bad: eco2-patch-bad-register eco2-patch-bad-kind eco2-patch-bad-reach

# ECO 1's own change on the release 1.0 layout, which needs new registers
eco2-patch-bad-register:
	mkdir -p $(ECO2_PATCH_BAD_DIR)/register
	@$(call EXPECT_FAIL,$(SPARE_PATCH) --old $(SYNTH_DIR)/sky130hd/maelstrom_rcd.v --new $(ECO_NETLIST) \
	  --layout $(ORFS_RESULTS)/6_final.v --def $(ORFS_RESULTS)/6_final.def --tcl $(ECO2_PATCH_BAD_DIR)/register/patch.tcl \
	  --netlist $(ECO2_PATCH_BAD_DIR)/register/patched.v --report $(ECO2_PATCH_BAD_DIR)/register/report.txt,$(ECO2_PATCH_BAD_DIR)/register.log)
	@grep -q 'FAIL, the patch needs a register' $(ECO2_PATCH_BAD_DIR)/register.log || { echo "$@: failed for another reason"; exit 1; }

# the 1.2 change with revision bit 0 held in a latch
eco2-patch-bad-kind:
	mkdir -p $(ECO2_PATCH_BAD_DIR)/kind
	$(PYTHON) tests/cases/revision_latch.py $(ECO2_NETLIST) $(ECO2_PATCH_BAD_DIR)/kind/new.v
	@$(call EXPECT_FAIL,$(SPARE_PATCH) --old $(ECO_NETLIST) --new $(ECO2_PATCH_BAD_DIR)/kind/new.v \
	  --layout $(ECO2_LAYOUT).v --def $(ECO2_LAYOUT).def --tie '$(ECO2_TIES)' --tcl $(ECO2_PATCH_BAD_DIR)/kind/patch.tcl \
	  --netlist $(ECO2_PATCH_BAD_DIR)/kind/patched.v --report $(ECO2_PATCH_BAD_DIR)/kind/report.txt,$(ECO2_PATCH_BAD_DIR)/kind.log)
	@grep -q 'FAIL, the patch needs a latch' $(ECO2_PATCH_BAD_DIR)/kind.log || { echo "$@: failed for another reason"; exit 1; }

# the 1.2 change with the counters' inputs inverted, more inverters than stand near the register file
eco2-patch-bad-reach:
	mkdir -p $(ECO2_PATCH_BAD_DIR)/reach
	$(PYTHON) tests/cases/counters_inverted.py $(ECO2_NETLIST) $(ECO2_PATCH_BAD_DIR)/reach/new.v
	@$(call EXPECT_FAIL,$(SPARE_PATCH) --old $(ECO_NETLIST) --new $(ECO2_PATCH_BAD_DIR)/reach/new.v \
	  --layout $(ECO2_LAYOUT).v --def $(ECO2_LAYOUT).def --tie '$(ECO2_TIES)' --tcl $(ECO2_PATCH_BAD_DIR)/reach/patch.tcl \
	  --netlist $(ECO2_PATCH_BAD_DIR)/reach/patched.v --report $(ECO2_PATCH_BAD_DIR)/reach/report.txt,$(ECO2_PATCH_BAD_DIR)/reach.log)
	@grep -q 'FAIL, the patch needs more .* spares than stand within' $(ECO2_PATCH_BAD_DIR)/reach.log || \
	  { echo "$@: failed for another reason"; exit 1; }
