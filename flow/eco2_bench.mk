# Release 1.2 testbench: its runs on the 1.2 RTL, the same runs on the 1.1 RTL, and the port comparison of the two

# The ahb run reads 0x018, where release 1.2 reads REVISION. The revision run takes its place: the ahb script
# with REVISION at 0x018, then REVISION around both resets. Its steps are not a run of their own because
# sign-off takes twelve runs at most.
ECO2_BENCH_TESTS = $(patsubst ahb,revision,$(BENCH_TESTS))
BENCH_ARGS_revision = +test=revision +hclk_offset_ns=0.6
ECO2_BENCH_VARS = BENCH_SOURCES="$(ECO2_TREE)/tb/rcd_tb_pkg.sv $(ECO2_TREE)/tb/maelstrom_rcd_tb.sv" \
  BENCH_CELLS=$(ECO2_TREE)/tb/kit_cells.sv BENCH_TESTS="$(ECO2_BENCH_TESTS)"
ECO2_BENCH_DIR = $(ECO2_DIR)/bench
ECO2_RELEASE_DIR = $(ECO2_DIR)/bench_release

.PHONY: eco2-bench eco2-bench-release eco2-bench-release-check eco2-ports eco2-ports-bad

eco2-bench: $(STAMPS)/eco2_tree.done
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO2_BENCH_DIR) BENCH_RTL=$(ECO2_DIR)/files_sky130.f $(ECO2_BENCH_VARS)

# The 1.2 bench on the 1.1 RTL. The revision run must stop at its first read of 0x018, which gives zero
# there, and every other run must pass.
ECO2_RELEASE_FAILS = revision
ECO2_RELEASE_LOGS = $(ECO2_RELEASE_DIR)/logs

eco2-bench-release: $(STAMPS)/eco2_tree.done
	rm -rf $(ECO2_RELEASE_LOGS) && mkdir -p $(ECO2_RELEASE_DIR)
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO2_RELEASE_DIR) BENCH_RTL=$(ECO_DIR)/files_sky130.f \
	  $(ECO2_BENCH_VARS) > $(ECO2_RELEASE_DIR)/bench.log 2>&1 || true
	$(MAKE) --no-print-directory eco2-bench-release-check

eco2-bench-release-check:
	@$(SHELL) tb/verdict.sh $(ECO2_RELEASE_LOGS) $(ECO2_BENCH_TESTS) | awk -v fails=' $(ECO2_RELEASE_FAILS) ' ' \
	  /^(PASS|FAIL) / { \
	    must = index(fails, " " $$2 " ") > 0; \
	    if (must && !($$1 == "FAIL" && index($$0, "AHB read of 018 gave 00000000, expected 00000021"))) wrong = wrong " " $$2; \
	    if (!must && $$1 != "PASS") wrong = wrong " " $$2; \
	    judged++ } \
	  { print } \
	  END { \
	    if (judged == 0) { print "eco2-bench-release: FAIL, no run judged"; exit 1 } \
	    if (wrong != "") { print "eco2-bench-release: FAIL, not as 1.1 must be:" wrong; exit 1 } \
	    print "eco2-bench-release: PASS, the other runs pass and" fails "fails at its first read of 018" }'

# Every port in every cycle of every run, the 1.1 RTL against the 1.2 RTL under the 1.2 bench. The 1.1 side
# plays the revision run's script with the zero that release 1.1 reads at 0x018, so both sides pass, and
# ahb_hrdata may differ only while it holds the word of a read of 0x018.
ECO2_COMPARE = $(PYTHON) scripts/compare_ports.py --design designs/maelstrom_rcd_eco2.json --threads $(CHECK_THREADS) \
  --before-test revision=revision_eco --allow-read 0x018

eco2-ports: eco2-bench eco2-bench-release
	$(ECO2_COMPARE) --before $(ECO2_RELEASE_DIR)/verilator/bench --after $(ECO2_BENCH_DIR)/verilator/bench \
	  --out $(ECO2_DIR)/ports

# the same comparison against the 1.2 RTL with 0x01C decoded as REVISION too, which must differ
ECO2_BAD_DIR = $(ECO2_DIR)/bench_bad
ECO2_BAD_TREE = $(ECO2_BAD_DIR)/tree

eco2-ports-bad: $(STAMPS)/eco2_tree.done
	$(MAKE) --no-print-directory bench-build BENCH_DIR=$(ECO2_RELEASE_DIR) BENCH_RTL=$(ECO_DIR)/files_sky130.f \
	  $(ECO2_BENCH_VARS)
	rm -rf $(ECO2_BAD_TREE) && mkdir -p $(ECO2_BAD_TREE) && cp -r $(ECO2_TREE)/rtl $(ECO2_BAD_TREE)/
	patch -s -d $(ECO2_BAD_TREE) -p1 < tests/cases/eco2_revision_alias.patch
	sed 's|^\([a-z]\)|$(ECO2_BAD_TREE)/\1|' $(ECO2_BAD_TREE)/rtl/files_sky130.f > $(ECO2_BAD_DIR)/files_sky130.f
	$(MAKE) --no-print-directory bench-build BENCH_DIR=$(ECO2_BAD_DIR) BENCH_RTL=$(ECO2_BAD_DIR)/files_sky130.f \
	  $(ECO2_BENCH_VARS)
	@$(call EXPECT_FAIL,$(ECO2_COMPARE) --before $(ECO2_RELEASE_DIR)/verilator/bench \
	  --after $(ECO2_BAD_DIR)/verilator/bench --out $(ECO2_DIR)/ports_bad,$(ECO2_DIR)/ports_bad.log)
