# Checks of our own beside sign-off: scan shift, four-state reset, the two kits' netlists, read-to-LLR latency.
# Each has a -bad target that passes only when its check fails on the bad input with its own FAIL line.

include tools/checks_tools.mk

PYTHON ?= python3
CHECKS_DIR = build/checks
CHECK_THREADS ?= 4
CHECK_FINAL_NETLIST = build/flow/results/sky130hd/maelstrom_rcd/base/6_final.v
CHECK_SCAN_REPORT = build/flow/reports/sky130hd/maelstrom_rcd/base/scan_chains.txt
CHECK_IHP_NETLIST = build/synth/ihp-sg13g2/maelstrom_rcd_repaired.v

CHECK_SCAN = $(PYTHON) scripts/check_scan.py --chains $(CHECK_SCAN_REPORT) --threads $(CHECK_THREADS)
CHECK_RESET_X = $(PYTHON) scripts/check_reset_x.py --simulator '$(CHECK_FOUR_STATE_SIM)'
COMPARE_KITS = $(PYTHON) scripts/compare_kits.py --threads $(CHECK_THREADS)
CHECK_LATENCY = $(PYTHON) scripts/check_latency.py --threads $(CHECK_THREADS)

# $(1): the check's command, $(2): its log
EXPECT_FAIL = mkdir -p $(CHECKS_DIR); \
  if $(1) > $(2) 2>&1; then cat $(2); echo "$@: the bad input passed"; exit 1; \
  elif grep -q ': FAIL, ' $(2); then echo "$@: caught, $$(grep -m1 ': FAIL, ' $(2))"; \
  else tail -5 $(2); echo "$@: the check stopped before it judged the bad input"; exit 1; fi

.PHONY: check-scan check-scan-bad check-reset-x check-reset-x-bad compare-kits compare-kits-bad \
  check-latency check-latency-bad

check-scan:
	$(CHECK_SCAN) --netlist $(CHECK_FINAL_NETLIST) --out $(CHECKS_DIR)/scan

check-scan-bad:
	mkdir -p $(CHECKS_DIR)/scan_bad
	$(PYTHON) tests/cases/scan_cut_link.py $(CHECK_FINAL_NETLIST) $(CHECKS_DIR)/scan_bad/netlist.v
	@$(call EXPECT_FAIL,$(CHECK_SCAN) --netlist $(CHECKS_DIR)/scan_bad/netlist.v --out $(CHECKS_DIR)/scan_bad,$(CHECKS_DIR)/scan_bad.log)

check-reset-x:
	$(CHECK_RESET_X) --out $(CHECKS_DIR)/reset_x

check-reset-x-bad:
	@$(call EXPECT_FAIL,$(CHECK_RESET_X) --patch tests/cases/reset_x_no_llr_last_reset.patch --out $(CHECKS_DIR)/reset_x_bad,$(CHECKS_DIR)/reset_x_bad.log)

compare-kits:
	$(COMPARE_KITS) --sky130 $(CHECK_FINAL_NETLIST) --ihp $(CHECK_IHP_NETLIST) --out $(CHECKS_DIR)/kits

compare-kits-bad:
	mkdir -p $(CHECKS_DIR)/kits_bad
	$(PYTHON) tests/cases/llr_bit_inverted.py $(CHECK_FINAL_NETLIST) $(CHECKS_DIR)/kits_bad/netlist.v
	@$(call EXPECT_FAIL,$(COMPARE_KITS) --sky130 $(CHECKS_DIR)/kits_bad/netlist.v --ihp $(CHECK_IHP_NETLIST) --out $(CHECKS_DIR)/kits_bad,$(CHECKS_DIR)/kits_bad.log)

check-latency:
	$(CHECK_LATENCY) --out $(CHECKS_DIR)/latency

check-latency-bad:
	@$(call EXPECT_FAIL,$(CHECK_LATENCY) --patch tests/cases/latency_extra_stage.patch --out $(CHECKS_DIR)/latency_bad,$(CHECKS_DIR)/latency_bad.log)

# the chains' flops in shift order, for the tester, traced from the final netlist
SCAN_ORDER = $(PYTHON) scripts/scan_order.py
SCAN_ORDER_FILE = $(VIEWS_DIR)/maelstrom_rcd_sky130hd_scan_order.txt

.PHONY: scan-order scan-order-bad
scan-order:
	mkdir -p $(dir $(SCAN_ORDER_FILE))
	$(SCAN_ORDER) $(CHECK_FINAL_NETLIST) --out $(SCAN_ORDER_FILE)

scan-order-bad:
	mkdir -p $(CHECKS_DIR)/scan_order_bad
	$(PYTHON) tests/cases/scan_cut_link.py $(CHECK_FINAL_NETLIST) $(CHECKS_DIR)/scan_order_bad/netlist.v
	@$(call EXPECT_FAIL,$(SCAN_ORDER) $(CHECKS_DIR)/scan_order_bad/netlist.v --out $(CHECKS_DIR)/scan_order_bad/order.txt,$(CHECKS_DIR)/scan_order_bad.log)

# metal density of the final GDS by the kit's own density deck; the sign-off's deck does not code these rules
CHECK_GDS = build/flow/results/sky130hd/maelstrom_rcd/base/6_final.gds
CHECK_DENSITY = $(PYTHON) scripts/check_density.py

.PHONY: check-density check-density-bad
check-density:
	$(CHECK_DENSITY) $(CHECK_GDS) --out $(CHECKS_DIR)/density

check-density-bad:
	mkdir -p $(CHECKS_DIR)/density_bad
	$(PYTHON_EXE) tests/cases/dense_metal.py $(CHECKS_DIR)/density_bad/dense.gds
	@$(call EXPECT_FAIL,$(CHECK_DENSITY) $(CHECKS_DIR)/density_bad/dense.gds --out $(CHECKS_DIR)/density_bad,$(CHECKS_DIR)/density_bad.log)

# Worst paths of a sign-off run and the slack of each group at risk, as a table for its run record. The
# router cannot read the sign-off's layout database, so a group missing from the reports is timed again in
# the timer that the sign-off itself ran.
SIGNOFF_OUT ?= build/signoff/maelstrom_rcd
WORST_PATHS_DIR ?= $(CHECKS_DIR)/paths
WORST_PATHS_TIMER ?= openroad -no_splash -no_init -threads 2 -exit
WORST_PATHS = $(PYTHON) scripts/worst_paths.py --sta '$(WORST_PATHS_TIMER)'

.PHONY: worst-paths worst-paths-bad
worst-paths:
	$(WORST_PATHS) $(SIGNOFF_OUT) --out $(WORST_PATHS_DIR)

# the same sign-off output without the hold slacks of the fast corner
worst-paths-bad:
	$(PYTHON) tests/cases/signoff_without_rows.py $(SIGNOFF_OUT) $(WORST_PATHS_DIR)/bad/signoff \
	  --corner ff_n40C_1v95 --drop '^slack\tmin\t'
	@$(call EXPECT_FAIL,$(WORST_PATHS) $(WORST_PATHS_DIR)/bad/signoff --out $(WORST_PATHS_DIR)/bad,$(WORST_PATHS_DIR)/bad.log)
