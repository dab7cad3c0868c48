Run 004: the fixed outline, and a whole sign-off that passes
============================================================

The frozen RTL (commit ``fe6665e``, the solver's ring packed) on the outline
fixed at 45% utilization (commit ``f6d4c6a``: box 3220 x 2090 um, notch
1073 x 697 um), laid out from synthesis to GDS with ``make final``, and
judged by ``signoff run signoff/maelstrom_rcd.toml -j 10 --record`` on the
layout of commit ``b92b6f6``, which carries the new feed points and the
crossing and unused-input entries of run 003. The whole run took 65
minutes, of which DRC took 52.

.. code-block:: none

   PASS  structure    7 of 7 items passed, 91 s
   PASS  crossings    7 of 7 items passed, 274 s
   PASS  mutants      2 of 2 items passed, 803 s
   PASS  slack        48 of 48 items passed, 541 s
   PASS  ir           2 of 2 items passed, 1523 s
   PASS  lvs          11 of 11 items passed, 2418 s
   PASS  rtl          7 of 7 items passed, 3863 s
           note: not a full proof: 1450 of 23296 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 3911 s
           note: density was not checked
   figures: bench_combine_cycles=287 synth_cells=40591 power_mw=130.01 period_ns=13.333
            setup_slack_ns=0.83413 hold_slack_ns=0.10971
   SIGNOFF PASS maelstrom_rcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 004
   * - Verdict
     - FAIL, 25 passed
     - PASS, 29 passed
   * - Setup slack, ss_100C_1v60
     - +0.610 ns
     - +0.834 ns
   * - Hold slack, ff_n40C_1v95
     - +0.123 ns
     - +0.110 ns
   * - Mutants caught, all and control
     - 25 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Registers differing from the RTL
     - 270
     - 0
   * - Static drop, worst rail
     - 0.35%
     - 0.34%
   * - Power on the workload
     - 130.9 mW
     - 130.0 mW
   * - Utilization of the L at the floorplan
     - 47.0%
     - 45.0%

The rtl check's 1,450 points that rest on random cycles are the lanes' and
correlator's product registers, which synthesis restructures. The
equivalence check of the placed netlist (``make equivalence``) proves them.

The project's own checks on the same layout: ``check-floorplan``,
``check-clocks`` (worst SRAM capture lag 0.197 ns at ss_100C_1v60, every
sink within 0.5 ns of its tree's mean), ``check-scan`` (8 chains, 7,563
flops), ``check-reset-x``, ``check-latency`` (8 cycles) and
``compare-kits`` (LLR ports equal in all 22,788 cycles) all pass.

Not covered by this run: metal density (not checked by the DRC run, and no
metal fill is inserted), and the inside of the SRAM macros in DRC and LVS.
The SRAM timing, power and drop figures are estimates.
