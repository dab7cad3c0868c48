Run 005: make signoff from a clean checkout
===========================================

A fresh clone of commit ``7d77d3a`` with an empty build folder ran the three
parts of ``make signoff`` side by side (``make -j3 signoff-sky130
signoff-ihp signoff-own``, sign-off with 8 threads). It rebuilt the kit views,
both netlists, the layout to GDS and the hand-off views, then ran the
sign-off command on both levels and the project's own checks. It took 70
minutes.

.. code-block:: none

   PASS  drc          3 of 3 items passed, 3693 s
   PASS  rtl          7 of 7 items passed, 3738 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_combine_cycles=287 synth_cells=40591 power_mw=130.01 period_ns=13.333
            setup_slack_ns=0.83413 hold_slack_ns=0.10971
   SIGNOFF PASS maelstrom_rcd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PARTIAL maelstrom_rcd_ihp (not signed off): 4 passed (lock, design, bench, size)
   SIGNOFF PARTIAL maelstrom_rcd_ihp (not signed off): 4 passed (early: lock, sdc, constrained, exceptions)
   own check check-floorplan: PASS
   own check check-clocks: PASS
   own check check-scan: PASS
   own check check-reset-x: PASS
   own check compare-kits: PASS
   own check check-latency: PASS

The layout came out identical to run 004's: every figure equals the one
recorded in ``runs/signoff.csv``, which the record check confirmed. The IHP
level gives SIGNOFF PARTIAL by design, since the plan judges it only by the
checks above; every check it ran passed.
