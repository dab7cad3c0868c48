# The checks that run on every landing (.ci/run). Each step is a make target of its own, so a failing step
# does not hide the others; the last line counts them.

CI_OUT = build/ci
CI_STEPS = model-test function function-eco function-eco2 function-lp function-ihp lp-check-reset-pulse \
  lp-check-reset-pulse-bad lp-place lp-check-place-bad lp-check-floorplan-placed check-floorplan-bad check-clocks-bad \
  check-density-bad lp-early lp-early-ihp lp-equivalence
CI_JOBS ?= 8

.PHONY: ci function function-eco function-eco2 function-lp function-ihp

ci:
	@pass=0; fail=0; failed=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step CI_STEP=$$step; then \
	    pass=$$((pass + 1)); echo "== $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    fail=$$((fail + 1)); failed="$$failed $$step"; echo "== $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || echo "failed:$$failed"; \
	echo "ci: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# release 1.0: testbench, design description and lock, judged by the sign-off command
function:
	signoff run signoff/maelstrom_rcd.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/function

# the ECO level: the patches applied to a copy of the checkout, its lock, design and bench
function-eco: eco-tree
	signoff run signoff/maelstrom_rcd_eco.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/function_eco

# the 1.2 level: ECO 2's patches on top of ECO 1's, its lock, design and bench
function-eco2: eco2-tree
	signoff run signoff/maelstrom_rcd_eco2.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/function_eco2

# The release handed off: the RTL of lp/rtl under release 1.2's bench, which the 1.2 tree holds. Its lock, design,
# bench, coverage and mutants, once the design description names the files of lp/rtl's list.
function-lp: eco2-tree lp-check-files
	signoff run signoff/maelstrom_rcd_lp.toml --only $(FUNCTION_CHECKS) -j $(CI_JOBS) --out $(CI_OUT)/function_lp
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# the IHP reference level: its bench on the 2.0 RTL with the IHP wrappers, and its size
function-ihp: eco2-tree lp-check-files-ihp lp-synth-ihp
	signoff run signoff/maelstrom_rcd_ihp.toml --only lock,design,bench,size -j $(CI_JOBS) --out $(CI_OUT)/function_ihp
