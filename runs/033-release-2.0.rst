Run 033: release 2.0
====================

A fresh clone of commit ``340935e`` with an empty build folder ran
``make -j3 signoff SIGNOFF_JOBS=5`` from 17:50 to 19:00 UTC on 2026-12-22
(1 hour 10 minutes; run 027 took 2 hours on the machine before). It rebuilt
the kit views, release 1.0 to GDS, ECO 1 on its routed database, ECO 2's
spare patch and metal-only stage on ECO 1's database, release 2.0 from
``lp/rtl`` to GDS (with its power recovery stage), the IHP netlist of the
2.0 RTL and the hand-off views of both, and ran the sign-off command on
the four sky130 levels and the IHP level, our own checks on the 1.2 and
2.0 layouts, the release 1.0 flow's checks that left CI, and the two
timing checks last. Every part passed and ``make signoff`` ended with exit
status 0. This is the release run of release 2.0 (tag ``release-2.0`` at
``340935e``).

Verdicts and own checks, from the run's log. Left out are the
``SIGNOFF PARTIAL`` lines of release 1.0's and 1.1's levels (a first run of
one check each, and release 1.0's early run, which shows below as
``flow check early: PASS``), and the lists of checks not run are cut:

.. code-block:: none

   spares: 89 groups (80 on 400 um tiles, 9 round the register file and AHB slave), 890 cells
   eco: spares: 79 groups, 790 cells
   SIGNOFF PARTIAL maelstrom_rcd_ihp (not signed off): 11 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PARTIAL maelstrom_rcd_ihp (not signed off): 4 passed; not applicable: placement
   time-ihp: 0 of 4 runs failed, reports in build/lp/ihp_timing
   signoff-ihp: 0 of 3 parts failed
   SIGNOFF PASS maelstrom_rcd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maelstrom_rcd_eco: 31 passed; not applicable: rebuilt, levels, faults
   own check eco2-metal-check: PASS
   own check eco2-check-floorplan: PASS
   own check eco2-check-clocks: PASS
   check-scan: PASS, 8 chains of 7565 flops, every pattern out after exactly its chain's length (308 s)
   own check eco2-check-scan: PASS
   own check eco2-check-reset-x: PASS
   compare-kits: PASS, LLR ports equal in all 22788 cycles after reset, 13696 beats taken (373 s)
   own check eco2-compare-kits: PASS
   own check eco2-check-latency: PASS
   own check eco2-check-density: PASS
   own check eco2-check-abstract: PASS
   own check eco2-ports: PASS
   own check eco2-check-ready: PASS
   own check lp-check-floorplan: PASS
   own check lp-check-clocks: PASS
   SIGNOFF PASS maelstrom_rcd_eco2: 31 passed; not applicable: rebuilt, levels, faults
   check-scan: PASS, 8 chains of 7582 flops, every pattern out after exactly its chain's length (276 s)
   own check lp-check-scan: PASS
   own check lp-check-reset-x: PASS
   SIGNOFF PASS maelstrom_rcd_lp: 31 passed; not applicable: rebuilt, levels, faults
   compare-kits: PASS, LLR ports equal in all 22788 cycles after reset, 13696 beats taken (278 s)
   own check lp-compare-kits: PASS
   own check lp-check-latency: PASS
   own check lp-check-density: PASS
   own check lp-check-abstract: PASS
   spare-reach: 89 groups, 801 gates; of 53775 standard cells the farthest lies 376 um from a group's centre in a straight line, 522 um along x and y
   own check lp-spare-reach: PASS
   own check lp-ports: PASS
   own check lp-check-ready: PASS
   flow check check-floorplan: PASS
   flow check check-place-bad: PASS
   SIGNOFF PARTIAL maelstrom_rcd_ihp (not signed off): 4 passed; not applicable: placement
   flow check early: PASS
   flow check equivalence: PASS
   check-eco-timing: PASS, every group within 50 ps of the release or better, and m_llr_ready at +3.595 ns
   own check eco2-check-timing: PASS
   check-lp-timing: PASS, setup +0.362 ns, hold met, unit clock-gate enables at +5.444 ns
   own check lp-check-timing: PASS
   make signoff: 0 of 4 steps failed (the five levels, the own and flow checks, their parts' failures, the two timing checks)

Release 2.0's figures
---------------------

Every figure of ``maelstrom_rcd_lp`` equals run 031's, which signed off the
layout of commit ``1277ec7``; the flow rebuilt it to the same layout (the
README's commit changed only documents). The sign-off's ``record`` check,
which run 031 did not yet have rows for, passed its 16 items against
``runs/signoff.csv``, so this run has 31 checks against run 031's 30.

- Power on the sustained workload 91.997 mW (goal at most 110.0; release
  1.2 130.0 mW in this run too); both are estimates on the SRAM's
  typical-only views. Macros 55.0 mW, registers 10.5 mW, logic 19.8 mW,
  clock tree 6.7 mW.
- Setup +0.362 ns at ss_100C_1v60 (``u_scheduler.busy``, in
  ``033-excerpts/lp/worst_setup_path.txt``); hold +0.133 ns at
  ff_n40C_1v95; 48 of 48 slack items in both modes; IR drop 0.24%; clock
  skew 0.420 ns; utilization 41.4%.
- Coverage 99.81% of lines (1048 of 1050) and 97.23% of branches (457 of
  470), below release 1.2's 98.7%: the miss stays in ``signoff/pending``
  (``lp-coverage``). Mutants 28 of 30 (3 proved equivalent) and 20 of 20.
- Frozen against release 1.2's final layout: 4 of 4 items, no change to
  ports, pins, pin order or outline. equiv 6 of 6, rtl 7 of 7, DRC, LVS
  and antenna clean.
- The unit gates' enables +5.444 ns (target at least +1.962 ns); the 44
  other gates' enables from +6.320 to +10.619 ns (``make lp-check-timing``
  in the log).
- Own checks on the 2.0 layout, all passed: floorplan, clocks, scan through
  8 chains of 7,582 flops, four-state reset, kits comparison in 22,788
  cycles, latency of 8 cycles, density, abstract, spare reach (89 groups,
  801 gates, farthest cell 376 um), ports against release 1.2,
  ``m_llr_ready`` into 60 register pins, and the timing check.
- The IHP level from the 2.0 RTL: 11 sign-off checks (28 of 30 and 20 of
  20 mutants; 99.81% of lines and 97.22% of branches), its early run, and
  ``make time-ihp`` with setup +4.544 ns on ``clk`` and +9.395 ns on
  ``hclk``, hold +0.051 ns.

Releases 1.0, 1.1 and 1.2 gave run 027's verdicts and figures again: setup
+0.645, +0.643 and +0.643 ns, hold +0.117, +0.115 and +0.115 ns,
``eco2-check-timing`` passed with ``m_llr_ready`` at +3.595 ns.

Excerpts
--------

``033-excerpts/`` holds each sky130 level's checks and worst setup path
(``release``, ``eco``, ``eco2``, ``lp``; written by
``scripts/report_excerpts.py`` from each sign-off's report), and
``power_compare.rst``, the table of release 1.2 against 2.0 by group, unit,
clock tree cells, clock gates, cells and slack (``make power-compare`` on
this run's sign-off folders).

What was not run
----------------

``signoff run --release`` was not run on any level. The CI checks ran
separately on a clean clone of the same commit (15 of 15 steps passed in
8 minutes 19 seconds); they are not part of ``make signoff``.
