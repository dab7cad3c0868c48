# Sign-off of every level from a clean checkout: the release 1.0 layout to GDS, ECO 1 on its routed database,
# ECO 2 in metal only on ECO 1's, the hand-off views from the last, the IHP reference netlist of the 1.2 RTL,
# the sign-off command on the four levels, and the project's own checks on the 1.2 layout. It runs outside CI;
# each failure is the next piece of work, and each open item stands in signoff/pending.

SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-layout signoff-sky130 signoff-eco signoff-eco2 signoff-ihp signoff-own signoff-own-layout

# Within make signoff, a part that fails is written to this file rather than stopping the parts that wait for it
# (empty when a target is made alone, which then fails as usual).
SIGNOFF_FAILED ?=
SIGNOFF_NOTE = $(if $(SIGNOFF_FAILED), || echo $@ >> $(SIGNOFF_FAILED))

# A sky130 level's sign-off process holds up to 12 GB, and three side by side ran out of the machine's 47 GB: the
# machine's OOM killer stopped release 1.1's sign-off when 1.2's joined it. Within make signoff, 1.2's level
# therefore waits for release 1.0's, which is ready first and ends first, and the own checks for release 1.1's.
SIGNOFF_ECO2_AFTER ?=
SIGNOFF_OWN_AFTER ?=

signoff-layout: final synth-ihp

# release 1.0; its sign-off parasitics are the ECO round's start
signoff-sky130: signoff-layout
	signoff run signoff/maelstrom_rcd.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_NOTE)

signoff-eco: $(STAMPS)/eco.done
	signoff run signoff/maelstrom_rcd_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_NOTE)

signoff-eco2: $(STAMPS)/eco2.done views | $(SIGNOFF_ECO2_AFTER)
	signoff run signoff/maelstrom_rcd_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_NOTE)

# The IHP level has no layout: the checks that a synthesized netlist can pass, its constraints by the early run,
# and its own timing before layout. Each part runs, and the target fails if any part failed.
IHP_CHECKS = lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,rebuilt,levels,goals,faults

signoff-ihp: $(ECO2_SYNTH_DIR)/ihp-sg13g2/maelstrom_rcd.def
	@fail=0; \
	signoff run signoff/maelstrom_rcd_ihp.toml --only $(IHP_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/maelstrom_rcd_ihp \
	  || fail=$$((fail + 1)); \
	signoff run signoff/maelstrom_rcd_ihp.toml --early $(ECO2_IHP_REPAIRED) || fail=$$((fail + 1)); \
	$(MAKE) --no-print-directory time-ihp $(ECO2_IHP_VARS) || fail=$$((fail + 1)); \
	echo "signoff-ihp: $$fail of 3 parts failed"; test $$fail -eq 0 $(SIGNOFF_NOTE)

signoff-own: views
	@fail=0; for check in $(ECO2_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "own check $$check: PASS"; \
	  else echo "own check $$check: FAIL"; fail=$$((fail + 1)); fi; \
	done; test $$fail -eq 0

# the own checks that read the 1.2 layout alone; eco2-check-timing reads both ECO levels' sign-off as well
signoff-own-layout: views | $(SIGNOFF_OWN_AFTER)
	@fail=0; for check in $(filter-out eco2-check-timing,$(ECO2_OWN_CHECKS)); do \
	  if $(MAKE) --no-print-directory $$check; then echo "own check $$check: PASS"; \
	  else echo "own check $$check: FAIL"; fail=$$((fail + 1)); fi; \
	done; test $$fail -eq 0 $(SIGNOFF_NOTE)

# Every part runs, and the target fails if any part failed. Release 1.0's and 1.1's levels and the IHP level start
# as soon as their inputs are built; 1.2's level starts when release 1.0's ends, and the own checks on the 1.2
# layout when release 1.1's ends. The timing check comes last, since it reads both ECO levels' sign-off.
signoff:
	@mkdir -p build/signoff; rm -f build/signoff/failed.txt; fail=0; \
	$(MAKE) --no-print-directory -k signoff-sky130 signoff-eco signoff-eco2 signoff-ihp signoff-own-layout \
	  SIGNOFF_FAILED=build/signoff/failed.txt SIGNOFF_ECO2_AFTER=signoff-sky130 SIGNOFF_OWN_AFTER=signoff-eco \
	  || fail=$$((fail + 1)); \
	test ! -s build/signoff/failed.txt || { echo "failed: $$(tr '\n' ' ' < build/signoff/failed.txt)"; fail=$$((fail + 1)); }; \
	if $(MAKE) --no-print-directory eco2-check-timing; then echo "own check eco2-check-timing: PASS"; \
	else echo "own check eco2-check-timing: FAIL"; fail=$$((fail + 1)); fi; \
	echo "make signoff: $$fail of 3 steps failed (the four levels and the own checks on the layout, their parts' failures, the timing check)"; \
	test $$fail -eq 0
