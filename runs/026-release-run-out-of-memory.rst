Run 026: first release 1.2 run, stopped by the OOM killer
=========================================================

A fresh clone of commit ``3145807`` with an empty build folder ran
``make -j3 signoff SIGNOFF_JOBS=5`` from 22:35 to 00:53 UTC (2 hours
18 minutes). It rebuilt the kit views, release 1.0 to GDS, ECO 1 on its
routed database, the 1.2 RTL's netlists, the spare patch and ECO 2's
metal-only stage, the hand-off views from the 1.2 database and the IHP
level, and started the sign-off command on the four levels side by side.

About 45 minutes into the sign-off (23:21 UTC), while the three sky130
levels' sign-off ran at once, the machine ran out of memory and the
kernel's OOM killer stopped the sign-off process of ``maelstrom_rcd_eco``
(release 1.1), which held 12 GB (``make[1]: *** [signoff.mk:17:
signoff-eco] Killed``; the kernel log names the process and its size). The
other parts ran on, and ``make signoff`` ended with exit status 2:

.. code-block:: none

   SIGNOFF PASS maelstrom_rcd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maelstrom_rcd_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PARTIAL maelstrom_rcd_ihp (not signed off): 11 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PARTIAL maelstrom_rcd_ihp (not signed off): 4 passed (early: lock, sdc, constrained, exceptions)
   time-ihp: 0 of 4 runs failed
   signoff-ihp: 0 of 3 parts failed
   own checks on the 1.2 layout: 11 PASS (eco2-metal-check to eco2-check-ready)
   worst-paths: FAIL, build/signoff/maelstrom_rcd_eco/report.json is missing
   own check eco2-check-timing: FAIL
   make signoff: 2 of 2 steps failed (the four levels, then the own checks)

``eco2-check-timing`` failed because it reads release 1.1's sign-off
report, which the killed process never wrote. So the run shows a fault of
``make signoff`` itself, not of a level: with four levels, three sky130
sign-off processes ran at once, and the machine's 47 GB did not hold them.
Run 022, with two sky130 levels and the IHP level side by side, had not
reached that.

What the run did show:

- ``maelstrom_rcd`` and ``maelstrom_rcd_eco2`` came out with every sign-off
  figure of runs 022 and 024 (setup +0.645 and +0.643 ns, hold +0.117 and
  +0.115 ns, cell area, wire, power, drop, frozen: 0 cells added, removed,
  moved or resized and 55 nets rerouted for 1.2), compared figure by figure
  with ``runs/signoff.csv``.
- The release 1.0, ECO 1 and ECO 2 final DEFs are byte for byte those of
  the build in which run 024 was made, and the spare patch differs only in
  the build path in its header line.
- The IHP level's figures equal run 024's (+4.257 ns setup, +0.051 ns
  hold).

The fix, in the next commit (``e338f51``): within ``make signoff``, 1.2's
sign-off starts when release 1.0's has ended, the own checks on the 1.2
layout when release 1.1's has ended, and ``eco2-check-timing`` last; a
part that fails is written to ``build/signoff/failed.txt`` so that the
parts waiting on it still run. Before the release run, the ordering and
the failure notes were tried on this run's build with an argument that the
sign-off command refuses: release 1.0's and the IHP level's parts failed
and were noted, and 1.2's part still ran after release 1.0's, failed and
was noted. Run 027 is the release run of that commit.

Not run: release 1.1's sign-off (killed), ``eco2-check-timing``; no
excerpts were written from this run.
