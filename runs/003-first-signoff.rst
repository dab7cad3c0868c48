Run 003: first whole sign-off
=============================

``signoff run signoff/maelstrom_rcd.toml -j 8`` on the layout of run 002
(commit ``1c95cef``), 64 minutes, of which DRC took 53.

.. code-block:: none

   PASS  lvs          11 of 11 items passed, 2338 s
   PASS  drc          3 of 3 items passed, 3809 s
   PASS  slack        48 of 48 items passed, 500 s
   PASS  ir           2 of 2 items passed, 1370 s
   FAIL  structure    5 of 6 items passed, 72 s
           fail unread_input: 26 unread inputs not listed under [[allow]] ...
   FAIL  crossings    4 of 7 items passed, 352 s
           fail synchroniser/ahb_req: ahb_req, core_ack, core_up: matches no crossing ...
   FAIL  mutants      1 of 2 items passed, 1185 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
   FAIL  rtl          5 of 6 items passed, 2821 s
           fail registers: 270 of 6934 registers' next states differ from the RTL: u_solver.ring[0][0], ...
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_combine_cycles=287 synth_cells=40546 power_mw=130.86 period_ns=13.333
            setup_slack_ns=0.60986 hold_slack_ns=0.12272
   SIGNOFF FAIL maelstrom_rcd (not signed off): 25 passed; failed: mutants, rtl, structure, crossings, record

Causes and fixes
----------------

* ``structure``: 26 inputs are unused by the specification (the low address
  bits and ``htrans[0]`` of word transfers, write data above the widest
  register, and the reserved result bits). They are now listed with their
  reasons.
* ``crossings``: the entries named the top's nets of the handshake, which the
  check does not take as registers. They now name the registers
  (``u_ahb.req``, ``u_regfile.ack``, ``u_regfile.core_up`` and the held
  address, data and direction).
* ``mutants``: the bench reached 25 of 30. Tests of the exact reset-release
  edge, faint replicas at the correlation gate's edge, combines whose oldest
  replica sits in the higher slot, and entry wrap-around took it to 26 of 30
  over all modules and 19 of 20 in control logic.
* ``rtl``: the solver's weight ring was a two-dimensional unpacked array, and
  the two readers of it flatten its bits in different orders, so the check
  paired the wrong bits and found 100 differences (the other 170 were
  counted through them). The replicas are now packed inside each entry
  (commit ``fe6665e``), and the bench passes unchanged.
* ``record``: a run with ``--record`` writes ``runs/signoff.csv``; run 004 is
  recorded.

Every other check passed, among them DRC and LVS (the SRAM macros as black
boxes), antenna, the grid and the drop. Setup slack was +0.610 ns and hold
+0.123 ns. The area figures treat the die as its bounding box
(6.44 mm\ :sup:`2`); the L's own areas are in the plan.
