Runs 037 and 038: release 2.2
=============================

Release 2.1's event queue took a result and a time-out in the same cycle
but fired one event a cycle. While both kept arriving, every later event
took effect a cycle later for each such cycle, so a slot choice or an issue
could act on state that an event taken five or more cycles earlier should
already have changed. In the failing input a burst evicted a waiting
replica (``EVICTED`` 1, ``STATUS`` ``0x7ff``) while a pass had freed slot 11
six cycles before its descriptor. Release 2.2 takes one result or time-out
a cycle (a due time-out waits for a cycle without a result) and puts it in
the queue in its own cycle, and a combine that an event queues issues from
the second cycle after the event fires, so the pair combine stays at 287
cycles (*Maelstrom-RCD design plan*, Releases 2.1 and 2.2). The layouts were
the lp flow run afresh (flow variant ``lp``, 8 threads).

Run 037: layout and sign-off in the working tree
------------------------------------------------

The first layout of the 2.2 RTL (commit ``29db655``, flow scripts of
``79d8316``) reached GDS with no router violation. Its sign-off failed the
bench, coverage, mutants and gatesim checks only because the lp runs still
read release 2.1's ``REVISION`` word, and the electrical check on two pins
of one net:

.. code-block:: none

   FAIL  electrical   17 of 19 items passed, 187 s
         fail slew/func/ss_100C_1v60: 2 pins over; worst rebuffer5136/A 0.7842 ns (at most 0.75), rebuffer5141/Y 0.7842 ns (at most 0.75)

The power recovery had taken ``rebuffer5141``, the driver of a 240 um net,
from ``inv_4`` to ``inv_1``. The flow's extraction gave that net 33 fF and
the sign-off's 55 fF, so the recovery saw the pin under its mark of 70% of
the limit. The recovery also counted the pins over its mark rather than
naming them, so one pin could cross while another dropped below. From
``b897a38`` the sizing admits no new pin over 70%, drivers already over it
keep their size, and after the reroute a sized cell that drives a pin newly
over 60% goes back to its first size, for up to four rounds.

.. list-table::
   :header-rows: 1

   * - Recovery
     - Cells kept sized down
     - ``rebuffer5141``
     - Sign-off slew check
   * - 70% mark, pins counted
     - 4,695
     - ``inv_1``
     - 2 pins over
   * - 70% mark by pin, 60% after the reroute
     - 2,948 (rounds of 1,616, 121, 8 and 2 back)
     - ``inv_4``
     - Pass, 19 of 19

A trial with a mark of 50% during sizing found 9,392 pins over it before
any sizing and undid every batch, so it kept no cell sized down and was
dropped.

The sign-off of the layout of ``b897a38`` passed every check but the
mutants, 25 of 30 by the locked bench alone (83.3%, bar 85%). The record
check passed against release 2.1's figures; release 2.2's were then
recorded in ``runs/signoff.csv`` (``f084ccd``). One survivor was the
order in which waiting time-outs are taken (bit 3 of the entry number).
A step of ``evict_2_2`` in which the time-outs of entries 8 to 15 wait for
results one a cycle was added (``d89994f``), and the mutants check alone
then gave 26 of 30 (86.7%) and 17 of 20, which met the pending row on the
locked bench's mutants.

.. code-block:: none

   PASS  electrical   19 of 19 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 200 s
   PASS  record       16 of 16 items passed, 0 s
   figures: synth_cells=42289 cell_area_um2=6.1201e+05 wire_length_um=3.462e+06 power_mw=93.992 setup_slack_ns=0.47327 hold_slack_ns=0.059617
   SIGNOFF FAIL maelstrom_rcd_lp (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 301 s        (after d89994f, --only mutants)
         note: all: 86.7% by the design's own bench alone, which is what binds at a release

All 14 own checks of the lp level passed on that layout, with the port
comparison against release 2.1 as the new one (``make
signoff-own-lp-layout``), and ``make lp-check-timing`` gave setup
+0.473 ns, hold met and the unit gates' enables at +4.978 ns.
``make lp-ports-bad`` still caught its bad input in line 322.

.. code-block:: none

   +test=results_2_1 (both play +test=results): may differ, 30092 of 76425 lines differ, the first in line 4677
   +test=evict_2_2 (both play +test=evict): may differ, 4235 of 76392 lines differ, the first in line 14255
   +test=revision_2_2 +hclk_offset_ns=0.6 (before +test=revision +hclk_offset_ns=0.6): 6638 cycles equal but for ahb_hrdata in 1533, while it holds a read of 018
   (the other nine runs equal in every cycle; against release 2.1 the results run differs in 23814 of 58234 lines and the evict run in 4282 of 84586)

The results run differs because an event now leaves the queue a cycle
sooner, so after a lone result or time-out the scheduler's clock stops a
cycle sooner and its time counter gets one tick less; later time-outs fire
a few cycles later, inside the specification's window. In the evict run
the give-up that frees a slot for the held burst fires a cycle sooner.

The pipeline model (``formal/rcd_pipeline.m``) now follows release 2.2's
event queue and checks that no event three cycles old is passed by an issue
or missed by a slot choice: 273,785 states in 83 s on 4 threads, no error,
every cover hit. With a time-out also taken in a result's cycle, the check
fails after 31,124 states.

Run 038: the release run
------------------------

A fresh clone of commit ``f084ccd`` with an empty build folder, and the
locked files beside it, ran ``make -j3 signoff SIGNOFF_JOBS=5`` from 13:00
to 14:05 UTC on 2026-12-23. It rebuilt the kit views, release 1.0 to GDS,
ECO 1 and ECO 2 on it, release 2.2 from ``lp/rtl`` to GDS, the IHP netlist
of the 2.2 RTL and the hand-off views of 1.2 and 2.2, and ran the sign-off
on the four sky130 levels and the IHP level, our own checks on the 1.2 and
2.2 layouts, the release 1.0 flow's checks and the two timing checks. Every
part passed, the lock check of every level included, and ``make signoff``
ended with exit status 0. Release 2.2's sign-off figures equal run 037's,
and its mutants check gave 26 of 30 and 17 of 20 by the locked bench alone
with the step of ``d89994f``. This is the release run of release 2.2 (tag
``release-2.2`` at ``f084ccd``).

.. code-block:: none

   spares: 88 groups (81 on 400 um tiles, 7 round the register file and AHB slave), 880 cells
   SIGNOFF PARTIAL maelstrom_rcd_ihp (not signed off): 11 passed; not applicable: frozen, rebuilt, levels, goals, faults
   time-ihp: 0 of 4 runs failed, reports in build/lp/ihp_timing
   signoff-ihp: 0 of 3 parts failed
   SIGNOFF PASS maelstrom_rcd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maelstrom_rcd_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS maelstrom_rcd_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS maelstrom_rcd_lp: 31 passed; not applicable: rebuilt, levels, faults
   own check lp-ports-2-1: PASS
   check-lp-timing: PASS, setup +0.473 ns, hold met, unit clock-gate enables at +4.978 ns
   make signoff: 0 of 4 steps failed (the five levels, the own and flow checks, their parts' failures, the two timing checks)

Every own check on both layouts and every flow check passed (the full list
is in the run's log; the 2.2 level's checks are in
``runs/038-excerpts/lp/checks.txt``). The IHP level's timing gave +4.516 ns
of setup on ``clk``, +9.470 ns on ``hclk`` and +0.051 ns of hold. Excerpts
of the 2.2 and 1.2 sign-off reports are in ``runs/038-excerpts/``, with the
power table of release 1.2 against 2.2 (``make power-compare``). The
integration notes (``make lp-integration-figures``) were written in the
same clone after the run; their first attempt stopped because the
makefile still named ``REVISION`` ``0x40`` while the layout's tie cells
give ``0x50``, and the value was mended in the clone and in ``flow/lp_checks.mk``.

Release 2.1 against release 2.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 036)
     - Release 2.2 (run 037)
   * - Setup at ss_100C_1v60
     - +0.253 ns
     - +0.473 ns
   * - Hold at ff_n40C_1v95
     - +0.123 ns
     - +0.060 ns
   * - Unit gates' enables
     - +5.173 ns
     - +4.978 ns
   * - Power, sustained workload
     - 93.494 mW
     - 93.992 mW
   * - Static IR drop
     - 0.24%
     - 0.24%
   * - Cells synthesized, in the layout
     - 41,999, 56,536
     - 42,289, 57,012
   * - Cells kept sized down by the power recovery
     - 4,695
     - 2,948
   * - Branch coverage of the locked bench
     - 97.11%
     - 97.33%
   * - Mutants, all and control
     - 26 of 30 (25 by the locked bench alone), 17 of 20
     - 26 of 30 and 17 of 20 by the locked bench alone
   * - Spare groups, farthest cell
     - 90, 381 um
     - 88, 362 um
   * - Hand-off SDC against the project constraints
     - Within 2.4 ps
     - Within 5.7 ps

What was not run
----------------

``signoff run --release`` was not run on any level. No run of the locked
bench measures how late events are handled under crowded traffic. The
bounds rest on the plan's derivation and on the pipeline model at its
reduced size, which leaves out the time-out counter and burst lengths. Two ``rst_n`` pulses close together were neither swept
nor simulated.
The change of the event queue had no design review of its own (*Maelstrom-RCD
design review* has no rows for releases 2.1 and 2.2); the pipeline model
stands in for the review's worked cases.
