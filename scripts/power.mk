# Power by group, unit and kind of cell, the clock tree's share and each SRAM port's duty, from a level's
# sign-off folder (run the level's sign-off first)
POWER_DIR = build/power
POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py

.PHONY: power-breakdown-1.2

power-breakdown-1.2:
	mkdir -p $(POWER_DIR)
	$(POWER_BREAKDOWN) build/signoff/maelstrom_rcd_eco2 --netlist $(ECO2_FINAL_NETLIST) \
	  --label "maelstrom_rcd_eco2 (release 1.2)" --out $(POWER_DIR)/release_1.2.txt --tsv $(POWER_DIR)/release_1.2.tsv

.PHONY: power-breakdown power-compare

power-breakdown:
	mkdir -p $(POWER_DIR)
	$(POWER_BREAKDOWN) build/signoff/maelstrom_rcd_lp --netlist $(LP_RESULTS)/6_final.v \
	  --label "maelstrom_rcd_lp (release 2.2)" --out $(POWER_DIR)/release_2.2.txt --tsv $(POWER_DIR)/release_2.2.tsv

# release 1.2 against 2.2, as a table for the run record
power-compare: power-breakdown-1.2 power-breakdown
	$(PYTHON) scripts/compare_levels.py --labels "Release 1.2" "Release 2.2" \
	  --before build/signoff/maelstrom_rcd_eco2 $(POWER_DIR)/release_1.2.tsv \
	  --after build/signoff/maelstrom_rcd_lp $(POWER_DIR)/release_2.2.tsv > $(POWER_DIR)/compare.rst
	cat $(POWER_DIR)/compare.rst
