# Sign-off of every level from a clean checkout: the layout to GDS with its views, the IHP reference netlist,
# the sign-off command on both levels, and the project's own checks. It runs outside CI; each failure is
# the next piece of work, and each open item stands in signoff/pending.

SIGNOFF_JOBS ?= 8
OWN_CHECKS = check-floorplan check-clocks check-scan check-reset-x compare-kits check-latency check-density

.PHONY: signoff signoff-layout signoff-sky130 signoff-ihp signoff-own

signoff-layout: final views synth-ihp

signoff-sky130: signoff-layout
	signoff run signoff/maelstrom_rcd.toml -j $(SIGNOFF_JOBS)

# The IHP level has no layout: the checks that a synthesized netlist can pass, its constraints by the early run,
# and its own timing before layout. Each part runs, and the target fails if any part failed.
IHP_CHECKS = lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,rebuilt,levels,goals,faults

signoff-ihp: signoff-layout $(IHP_DEF)
	@fail=0; \
	signoff run signoff/maelstrom_rcd_ihp.toml --only $(IHP_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/maelstrom_rcd_ihp \
	  || fail=$$((fail + 1)); \
	signoff run signoff/maelstrom_rcd_ihp.toml --early $(IHP_NETLIST) || fail=$$((fail + 1)); \
	$(MAKE) --no-print-directory time-ihp || fail=$$((fail + 1)); \
	echo "signoff-ihp: $$fail of 3 parts failed"; test $$fail -eq 0

signoff-own: signoff-layout
	@fail=0; for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "own check $$check: PASS"; \
	  else echo "own check $$check: FAIL"; fail=$$((fail + 1)); fi; \
	done; test $$fail -eq 0

# every part runs, and the target fails if any part failed
signoff:
	@fail=0; for part in signoff-sky130 signoff-ihp signoff-own; do \
	  $(MAKE) --no-print-directory $$part || fail=$$((fail + 1)); \
	done; echo "make signoff: $$fail of 3 parts failed"; test $$fail -eq 0
