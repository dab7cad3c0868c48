# Sign-off of every level from a clean checkout: the release 1.0 layout to GDS, ECO 1 on its routed database,
# ECO 2 in metal only on ECO 1's, the hand-off views from the last, the IHP reference netlist of the 1.2 RTL,
# the sign-off command on the four levels, and the project's own checks on the 1.2 layout. It runs outside CI;
# each failure is the next piece of work, and each open item stands in signoff/pending.

SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-layout signoff-sky130 signoff-eco signoff-eco2 signoff-ihp signoff-own

signoff-layout: final synth-ihp

# release 1.0; its sign-off parasitics are the ECO round's start
signoff-sky130: signoff-layout
	signoff run signoff/maelstrom_rcd.toml -j $(SIGNOFF_JOBS)

signoff-eco: $(STAMPS)/eco.done
	signoff run signoff/maelstrom_rcd_eco.toml -j $(SIGNOFF_JOBS)

signoff-eco2: $(STAMPS)/eco2.done views
	signoff run signoff/maelstrom_rcd_eco2.toml -j $(SIGNOFF_JOBS)

# The IHP level has no layout: the checks that a synthesized netlist can pass, its constraints by the early run,
# and its own timing before layout. Each part runs, and the target fails if any part failed.
IHP_CHECKS = lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,rebuilt,levels,goals,faults

signoff-ihp: $(ECO2_SYNTH_DIR)/ihp-sg13g2/maelstrom_rcd.def
	@fail=0; \
	signoff run signoff/maelstrom_rcd_ihp.toml --only $(IHP_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/maelstrom_rcd_ihp \
	  || fail=$$((fail + 1)); \
	signoff run signoff/maelstrom_rcd_ihp.toml --early $(ECO2_IHP_REPAIRED) || fail=$$((fail + 1)); \
	$(MAKE) --no-print-directory time-ihp $(ECO2_IHP_VARS) || fail=$$((fail + 1)); \
	echo "signoff-ihp: $$fail of 3 parts failed"; test $$fail -eq 0

signoff-own: views
	@fail=0; for check in $(ECO2_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "own check $$check: PASS"; \
	  else echo "own check $$check: FAIL"; fail=$$((fail + 1)); fi; \
	done; test $$fail -eq 0

# Every part runs, and the target fails if any part failed. The four levels run side by side as make -j allows;
# the own checks come after them, since the 1.2 timing targets read both ECO levels' sign-off.
signoff:
	@fail=0; \
	$(MAKE) --no-print-directory -k signoff-sky130 signoff-eco signoff-eco2 signoff-ihp || fail=$$((fail + 1)); \
	$(MAKE) --no-print-directory signoff-own || fail=$$((fail + 1)); \
	echo "make signoff: $$fail of 2 steps failed (the four levels, then the own checks)"; test $$fail -eq 0
