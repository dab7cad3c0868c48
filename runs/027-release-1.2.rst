Run 027: release 1.2
====================

A fresh clone of commit ``e338f51`` with an empty build folder ran
``make -j3 signoff SIGNOFF_JOBS=5`` from 01:03 to 03:03 UTC (2 hours). It
rebuilt the kit views, release 1.0 to GDS, ECO 1 on its routed database,
the 1.2 RTL's two netlists, the spare patch and ECO 2's metal-only stage on
ECO 1's database, the hand-off views from the 1.2 database and the IHP
level, and ran the sign-off command on the four levels and the project's
own checks on the 1.2 layout. As ``make signoff`` now orders them,
release 1.0's and 1.1's sign-off ran side by side (with the IHP level),
1.2's started when release 1.0's had ended, the own checks on the 1.2
layout when release 1.1's had ended, and ``eco2-check-timing`` last. It
repeats run 026, whose release 1.1 sign-off the OOM killer had stopped
(``026-release-run-out-of-memory.rst``).

Verdicts, from the run's log:

.. code-block:: none

   SIGNOFF PASS maelstrom_rcd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maelstrom_rcd_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS maelstrom_rcd_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PARTIAL maelstrom_rcd_ihp (not signed off): 11 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PARTIAL maelstrom_rcd_ihp (not signed off): 4 passed (early: lock, sdc, constrained, exceptions)
   time-ihp: 0 of 4 runs failed
   signoff-ihp: 0 of 3 parts failed
   spare-patch: PASS, 23 spare gates for 8 endpoints
   check-metal-only: PASS, 470311 cells in place and unchanged, only met1 to met4 and their vias differ
   own check eco2-metal-check: PASS
   own check eco2-check-floorplan: PASS
   own check eco2-check-clocks: PASS
   check-scan: PASS, 8 chains of 7565 flops, every pattern out after exactly its chain's length (435 s)
   own check eco2-check-scan: PASS
   check-reset-x: PASS, no unknown control output at any of 331 clock edges after the reset release (0 s)
   own check eco2-check-reset-x: PASS
   compare-kits: PASS, LLR ports equal in all 22788 cycles after reset, 13696 beats taken (588 s)
   own check eco2-compare-kits: PASS
   check-latency: PASS, read-to-LLR latency 8 cycles, within the specification's 8 (28 s)
   own check eco2-check-latency: PASS
   check-density: PASS, the kit's density deck reports no marker on .../eco2/6_final.gds
   own check eco2-check-density: PASS
   own check eco2-check-abstract: PASS
   eco2-bench-release: PASS, the other runs pass and revision fails at its first read of 018
   compare-ports: PASS, 12 runs equal in every port and cycle but for the reads allowed
   own check eco2-ports: PASS
   check-ready-fanout: PASS, m_llr_ready reaches 60 register pins, all of the output register
   own check eco2-check-ready: PASS
   ok   worst setup path from m_llr_ready, func, ss_100C_1v60: +3.595 ns (at least +3.549)
   check-eco-timing: PASS, every group within 50 ps of the release or better, and m_llr_ready at +3.595 ns
   own check eco2-check-timing: PASS
   make signoff: 0 of 3 steps failed (the four levels and the own checks on the layout, their parts' failures, the timing check)

``make signoff`` ended with exit status 0. The verdict lines and the worst
setup path of the three sky130 levels are in ``027-excerpts/``, written by
``scripts/report_excerpts.py`` from this run's reports; apart from the
header lines and the checks' times they are line for line those of runs
022 (releases 1.0 and 1.1) and 024 (release 1.2).

The three levels in this run
----------------------------

- ``maelstrom_rcd`` (release 1.0): every figure of runs 007 and 022 (setup
  +0.645 ns, hold +0.117 ns, ``synth_cells`` 40,596, cell area
  591,382 um2, wire 3,304,224 um, power 129.8 mW, drop 0.34%), and the
  record check passed against ``runs/signoff.csv``.
- ``maelstrom_rcd_eco`` (release 1.1): every figure of run 022 (setup
  +0.643 ns, hold +0.115 ns, cell area 606,399 um2, wire 3,458,963 um,
  power 130.0 mW, drop 0.34%, clock skew 0.327 ns; frozen: 3,782 cells
  added, 1,387 removed, none resized or moved, 8,597 nets rerouted).
- ``maelstrom_rcd_eco2`` (release 1.2): every figure of run 024 (setup
  +0.643 ns, hold +0.115 ns, ``synth_cells`` 40,892, cell area
  606,399 um2, wire 3,465,607 um, 500,290 vias, no router violation,
  power 130.0 mW, drop 0.34%, clock skew 0.328 ns, 28 of 30 and 20 of 20
  mutants, 99.8% of lines and 98.67% of branches; frozen with base layers:
  0 cells added, removed, moved or resized, 55 nets rerouted).
- ``maelstrom_rcd_ihp`` from the 1.2 RTL: 11 checks passed (28 of 30 and
  20 of 20 mutants), the early run passed, ``make time-ihp`` gave setup
  +4.257 ns (``clk``) and +9.126 ns (``hclk``), hold +0.051 ns and
  +0.053 ns.

The final DEFs of the three layouts are byte for byte those of runs 026
and 024, and the spare patch equals run 024's but for the build path in
its header line. The patch tool noted three nets over its own slew
estimate's limit (0.72 to 0.75 ns estimated against 0.6 ns), as in run
024; the sign-off's electrical check passes on them.

Release 1.1's own target, after the run
---------------------------------------

``make signoff`` runs the own checks on the 1.2 layout, whose timing
check compares against release 1.1. After the run, ``make
eco-check-timing`` on this run's build compared release 1.1 with release
1.0 again, and missed the same one target as in run 022, with the same
figures:

.. code-block:: none

   MISS func ss_100C_1v60 setup to no clock: +2.012 ns before, +1.228 ns after
   check-eco-timing: FAIL, 1 targets missed

That miss stays in ``signoff/pending``. In release 1.2 the group reads
+1.227 ns (``eco2-check-timing``: ``+1.228 ns before, +1.227 ns after``).

Memory
------

A logger read ``free`` every 30 seconds. The most memory in use was
42.5 GB of 47 GB (5.8 GB available) at 01:37, while release 1.0's and
1.1's sign-off ran side by side (their main processes at 10 and 11 GB),
with release 1.1's parasitics run and the 1.2 layout being built. Two
sky130 levels at once therefore fit on this machine with little room; the
README lists it.

Not run
-------

``make eco2-mutants``, ``make eco2-patch-bad``, ``make eco2-patch-trial``
and the metal revision trial (run 024 and 025 ran them; they are not part
of ``make signoff``); any corner of the SRAM macros but the typical one;
the SRAM macros' insides in DRC and LVS (black boxes); a top-level route
into the notch pins; the IHP netlist with wires.
