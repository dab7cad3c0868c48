# Sign-off of every level from a clean checkout: the release 1.0 layout to GDS, ECO 1 on its routed database,
# ECO 2 in metal only on ECO 1's, release 2.2's layout, the hand-off views of 1.2 and 2.2, the IHP reference netlist
# of the 2.2 RTL, the sign-off command on the five levels, and the project's own checks on the 1.2 and 2.2 layouts.
# It runs outside CI; each failure is the next piece of work, and each open item stands in signoff/pending.

SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-layout signoff-sky130 signoff-eco signoff-eco2 signoff-lp signoff-ihp signoff-own signoff-own-layout \
  signoff-own-lp-layout signoff-flow-checks

# Within make signoff, a part that fails is written to this file rather than stopping the parts that wait for it
# (empty when a target is made alone, which then fails as usual).
SIGNOFF_FAILED ?=
SIGNOFF_NOTE = $(if $(SIGNOFF_FAILED), || echo $@ >> $(SIGNOFF_FAILED))

# A sky130 level's sign-off process holds up to 12 GB, and three side by side ran out of the machine's 47 GB: the
# machine's OOM killer stopped release 1.1's sign-off when 1.2's joined it. Within make signoff, 1.2's level
# therefore waits for release 1.0's, which is ready first and ends first, and 2.2's for release 1.1's. The own
# checks on the 1.2 layout wait for release 1.1's level too, and each later batch of own checks for the one before,
# so that at most two levels' sign-off and one batch run at a time.
SIGNOFF_ECO2_AFTER ?=
SIGNOFF_LP_AFTER ?=
SIGNOFF_OWN_AFTER ?=
SIGNOFF_OWN_LP_AFTER ?=
SIGNOFF_FLOW_AFTER ?=

signoff-layout: final synth-ihp

# release 1.0; its sign-off parasitics are the ECO round's start
signoff-sky130: signoff-layout
	signoff run signoff/maelstrom_rcd.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_NOTE)

signoff-eco: $(STAMPS)/eco.done
	signoff run signoff/maelstrom_rcd_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_NOTE)

signoff-eco2: $(STAMPS)/eco2.done views-1.2 | $(SIGNOFF_ECO2_AFTER)
	signoff run signoff/maelstrom_rcd_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_NOTE)

# release 2.2; its frozen check reads the 1.2 layout
signoff-lp: $(STAMPS)/lp_final.done $(ECO2_FINAL_DEF) | $(SIGNOFF_LP_AFTER)
	signoff run signoff/maelstrom_rcd_lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_NOTE)

# The IHP level has no layout: the checks that a synthesized netlist can pass, its constraints by the early run,
# and its own timing before layout. Each part runs, and the target fails if any part failed.
IHP_CHECKS = lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,rebuilt,levels,goals,faults

signoff-ihp: $(LP_IHP_DEF)
	@fail=0; \
	signoff run signoff/maelstrom_rcd_ihp.toml --only $(IHP_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/maelstrom_rcd_ihp \
	  || fail=$$((fail + 1)); \
	signoff run signoff/maelstrom_rcd_ihp.toml --early $(LP_IHP_REPAIRED) || fail=$$((fail + 1)); \
	$(MAKE) --no-print-directory time-ihp $(LP_IHP_VARS) || fail=$$((fail + 1)); \
	echo "signoff-ihp: $$fail of 3 parts failed"; test $$fail -eq 0 $(SIGNOFF_NOTE)

# The 1.2 checks read the 1.2 views, which views-1.2 writes apart from the 2.2 ones.
ECO2_OWN_VARS = VIEWS_DIR=$(VIEWS_1_2_DIR)

signoff-own: views-1.2
	@fail=0; for check in $(ECO2_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO2_OWN_VARS); then echo "own check $$check: PASS"; \
	  else echo "own check $$check: FAIL"; fail=$$((fail + 1)); fi; \
	done; test $$fail -eq 0

# the own checks that read the 1.2 layout alone; eco2-check-timing reads both ECO levels' sign-off as well
signoff-own-layout: views-1.2 | $(SIGNOFF_OWN_AFTER)
	@fail=0; for check in $(filter-out eco2-check-timing,$(ECO2_OWN_CHECKS)); do \
	  if $(MAKE) --no-print-directory $$check $(ECO2_OWN_VARS); then echo "own check $$check: PASS"; \
	  else echo "own check $$check: FAIL"; fail=$$((fail + 1)); fi; \
	done; test $$fail -eq 0 $(SIGNOFF_NOTE)

# release 1.2's own checks on the 2.2 layout
signoff-own-lp-layout: views | $(SIGNOFF_OWN_LP_AFTER)
	@fail=0; for check in $(LP_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "own check $$check: PASS"; \
	  else echo "own check $$check: FAIL"; fail=$$((fail + 1)); fi; \
	done; test $$fail -eq 0 $(SIGNOFF_NOTE)

# the release 1.0 flow's checks that CI ran until it moved to the lp design
SIGNOFF_FLOW_CHECKS = check-floorplan check-place-bad early equivalence

signoff-flow-checks: signoff-layout | $(SIGNOFF_FLOW_AFTER)
	@fail=0; for check in $(SIGNOFF_FLOW_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "flow check $$check: PASS"; \
	  else echo "flow check $$check: FAIL"; fail=$$((fail + 1)); fi; \
	done; test $$fail -eq 0 $(SIGNOFF_NOTE)

# Every part runs, and the target fails if any part failed. Release 1.0's and 1.1's levels and the IHP level start
# as soon as their inputs are built. 1.2's level starts when release 1.0's ends and 2.2's when 1.1's ends. The own
# checks on the 1.2 layout start when release 1.1's level ends, those on the 2.2 layout after them, and the
# release flow's checks last. The timing checks come at the end, since they read the levels' sign-off.
SIGNOFF_PARTS = signoff-sky130 signoff-eco signoff-eco2 signoff-lp signoff-ihp signoff-own-layout \
  signoff-own-lp-layout signoff-flow-checks
SIGNOFF_TIMING_CHECKS = eco2-check-timing lp-check-timing

signoff:
	@mkdir -p build/signoff; rm -f build/signoff/failed.txt; fail=0; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_PARTS) SIGNOFF_FAILED=build/signoff/failed.txt \
	  SIGNOFF_ECO2_AFTER=signoff-sky130 SIGNOFF_LP_AFTER=signoff-eco SIGNOFF_OWN_AFTER=signoff-eco \
	  SIGNOFF_OWN_LP_AFTER=signoff-own-layout SIGNOFF_FLOW_AFTER=signoff-own-lp-layout \
	  || fail=$$((fail + 1)); \
	test ! -s build/signoff/failed.txt || { echo "failed: $$(tr '\n' ' ' < build/signoff/failed.txt)"; fail=$$((fail + 1)); }; \
	for check in $(SIGNOFF_TIMING_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "own check $$check: PASS"; \
	  else echo "own check $$check: FAIL"; fail=$$((fail + 1)); fi; \
	done; \
	echo "make signoff: $$fail of 4 steps failed (the five levels, the own and flow checks, their parts' failures, the two timing checks)"; \
	test $$fail -eq 0
