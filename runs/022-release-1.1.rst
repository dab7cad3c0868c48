Run 022: release 1.1
====================

A fresh clone of commit ``d1675fc`` with an empty build folder, on a new
machine, ran ``make -j3 signoff SIGNOFF_JOBS=5`` from 13:07 to 14:52 UTC
(1 hour 45 minutes). It rebuilt the kit views, the release 1.0 layout to
GDS, the patched RTL and its two netlists, the IHP repair, the ECO stage on
the routed release database and the hand-off views from the ECO database,
ran the sign-off command on the three levels side by side, and then the
project's own checks on the ECO layout. It repeats run 021, which the
machine's shutdown had cut off during the own checks
(``021-release-run-cut-off.rst``); every sign-off figure that run 021 had
reached is the same here, and ``make picture-eco`` on this run's DEFs gives
a picture byte for byte equal to run 021's.

Verdicts, from the run's log:

.. code-block:: none

   SIGNOFF PASS maelstrom_rcd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maelstrom_rcd_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PARTIAL maelstrom_rcd_ihp (not signed off): 11 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PARTIAL maelstrom_rcd_ihp (not signed off): 4 passed (early: lock, sdc, constrained, exceptions)
   time-ihp: 0 of 4 runs failed
   signoff-ihp: 0 of 3 parts failed
   own check eco-check-floorplan: PASS
   own check eco-check-clocks: PASS
   check-scan: PASS, 8 chains of 7565 flops, every pattern out after exactly its chain's length (321 s)
   check-reset-x: PASS, no unknown control output at any of 331 clock edges after the reset release (1 s)
   compare-kits: PASS, LLR ports equal in all 22788 cycles after reset, 13696 beats taken (503 s)
   check-latency: PASS, read-to-LLR latency 8 cycles, within the specification's 8 (26 s)
   check-density: PASS, the kit's density deck reports no marker on .../eco/6_final.gds
   own check eco-check-abstract: PASS
   compare-ports: PASS, 12 runs equal in every port and cycle
   check-ready-fanout: PASS, m_llr_ready reaches 60 register pins, all of the output register
   ok   worst setup path from m_llr_ready, func, ss_100C_1v60: +3.599 ns (at least +3.000)
   MISS func ss_100C_1v60 setup to no clock: +2.012 ns before, +1.228 ns after
   check-eco-timing: FAIL, 1 targets missed
   own check eco-check-timing: FAIL
   make signoff: 1 of 2 steps failed (the three levels, then the own checks)

``make signoff`` therefore ends with exit status 2: the three levels pass,
and of the eleven own checks on the ECO layout ten pass and
``eco-check-timing`` misses one target, the clock gates' enables. That miss
stands in ``signoff/pending``. The verdict lines and the worst setup path
of both sky130 levels are in ``022-excerpts/``, written by
``scripts/report_excerpts.py`` from this run's reports.

Release 1.0 in this run
-----------------------

The level ``maelstrom_rcd`` came out with every figure of run 007: setup
+0.645 ns, hold +0.117 ns, ``synth_cells`` 40,596, cell area 591,382 um2,
wire 3,304,224 um, power 129.8 mW, drop 0.34%, and the record check passed
against the rows that run 007 recorded.

ECO 1 in this run
-----------------

The ECO stage's own lines: a patch of 2,032 cells for 1,944 changed
endpoints, 16 new or replaced registers and 15 removed; 1,079 endpoints
served through 57 kept buffer branches; 1,372 cells swept that drove
nothing; 79 spare groups of 790 cells; no unchanged cell moved by
placement, repair or antenna repair; 4,922 nets routed again. After
routing and extraction the stage's own timing read setup +0.546 ns, hold
+0.135 ns and +3.559 ns from ``m_llr_ready``; the sign-off, with its own
extraction, read setup +0.643 ns and hold +0.115 ns.

The sign-off figures of ``maelstrom_rcd_eco``: ``synth_cells`` 40,832
(40,372 logic cells, 7,565 registers), 55,846 placed cells, cell area
606,399 um2, wire 3,458,963 um, 499,913 vias, no router violation, power
130.0 mW, drop 0.34% (VPWR) and 0.31% (VGND), clock skew 0.327 ns (release
1.0: 0.283 ns), 28 of 30 and 20 of 20 mutants, 99.8% of lines and 98.65% of
branches. The frozen check against the release DEF: 3,782 cells added, 1,387
removed (each one of the listed exceptions), none resized, none moved, 8,597
nets rerouted; ports, pins, pin order and outline unchanged.

``make eco-spare-reach`` on this run's layout: 79 groups, 711 gates; of
55,056 standard cells the farthest lies 340 um from a group's centre in a
straight line and 462 um along x and y. ``make eco-check-clocks``: at
ss_100C_1v60 the ``clk`` sinks' arrivals span 1.695 to 2.202 ns (0.507 ns),
each within the 0.5 ns that the check allows from the mean.

Timing against release 1.0
--------------------------

``make eco-check-timing`` compares each path group of the sign-off's
reports of both levels. Every group is within 50 ps of release 1.0 or
better but one:

.. code-block:: none

   ok   func ss_100C_1v60 output setup to clk: +3.726 ns before, +3.943 ns after
   ok   func ss_100C_1v60 recovery to clk: +7.410 ns before, +7.386 ns after
   ok   func ss_100C_1v60 setup to clk: +0.645 ns before, +0.643 ns after
   MISS func ss_100C_1v60 setup to no clock: +2.012 ns before, +1.228 ns after
   ok   func ff_n40C_1v95 hold to clk: +0.117 ns before, +0.115 ns after
   ok   shift ss_100C_1v60 recovery to clk: +17.005 ns before, +16.967 ns after
   ok   shift ss_100C_1v60 setup to no clock: +15.699 ns before, +19.083 ns after

(seven of its 28 group lines; the other 21 differ by 13 ps or less.)

The sign-off keeps the worst path of each endpoint in each group, so its
report gives ``m_llr_ready`` at +3.599 ns to ``u_combiner.out_toggle`` D, on
the 3 endpoints whose worst path starts there. We also ran OpenSTA by hand
on the sign-off's database, parasitics, libraries and constraints of both
levels at ss_100C_1v60 (``report_checks -from m_llr_ready`` and
``-to`` each clock gate's enable pin); those paths are in
``008-eco1.rst``. The worst path from the pin over every endpoint is
+3.561 ns, to ``u_combiner.m_llr_data[13]`` D, through the output
register's load enable; release 1.0 has +1.032 ns to
``u_combiner.m_llr_data[31]`` D.

The clock gates' enables, gate by gate, from the same runs by hand:

.. list-table::
   :header-rows: 1

   * - Gate
     - Release 1.0
     - Release 1.1
   * - Scheduler's gate (``u_scheduler_gate``)
     - +1.720 ns, from ``m_llr_ready``
     - +1.228 ns, from ``u_scheduler.open[14]`` through 22 cells, 16 of
       them new
   * - Combiner's gate (``u_combiner.u_clock_gate``)
     - +2.012 ns
     - +1.440 ns, from ``u_scheduler.job_valid``
   * - Solver's gate (``u_solver.u_clock_gate``)
     - +5.558 ns
     - +6.445 ns

In release 1.0 the scheduler's gate had its worst path from
``m_llr_ready``, which the sign-off files under the port's group, so the
group of register-launched enables read +2.012 ns there. Measured gate by
gate, the scheduler's gate lost 0.49 ns and the combiner's 0.57 ns.

Not run
-------

The ECO stage's metal-only mode; any corner of the SRAM macros but the
typical one; the SRAM macros' insides in DRC and LVS (black boxes); a
top-level route into the notch pins; the IHP netlist with wires.
