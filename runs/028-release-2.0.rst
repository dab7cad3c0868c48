Runs 028 to 032: release 2.0, the low-power derivative
======================================================

Release 2.0 is release 1.2's function on new base layers with its memory
ports' clocks gated by access and finer clock gates below the units
(*Maelstrom-RCD design plan*, Release 2.0). The RTL is ``lp/rtl/``, laid out
from the floorplan on as the flow variant ``lp`` and signed off as the level
``maelstrom_rcd_lp``. Each layout took 10 to 15 minutes from synthesis to
GDS on 8 threads, and each sign-off run about 45 minutes; three runs were
stopped once they had shown a fault, so that the next layout could start.

Before the RTL
--------------

Synthesis of ``lp/rtl`` as copied from release 1.2 gave release 1.2's
netlist byte for byte (40,900 instances), and the 2.0 flow placed it in 73 s
with both placement checks passing. Release 1.2's power, which the plan
divides by group, unit and memory port, comes from the sign-off folder of
run 024 (``make power-breakdown-1.2``); run 027 gave every figure the same.

Layout rounds
-------------

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Routed setup / hold at ss / ff (flow's extraction)
     - Sign-off run
   * - 1
     - Combiner, lanes and solver gates only (24 clock gates)
     - +0.271 / +0.133 ns
     - none
   * - 2
     - Whole 2.0 RTL (52 clock gates in the layout)
     - +0.684 / +0.119 ns; the resizer's power recovery changed no cell
     - 028, stopped after 26 checks
   * - 3
     - FIFO entries as registers of their own; power recovery by own sizing
     - +0.554 / +0.139 ns after 3,423 cells sized down
     - 029, stopped after 16 checks
   * - 4
     - Revision ties held out of the tie repair; antenna margin in the
       recovery's reroute
     - +0.670 / +0.128 ns; recovery refused (2 slew misses after routing)
     - 030, stopped after 18 checks
   * - 5
     - Capture registers as registers of their own; the recovery mends
       misses after routing
     - +0.320 / +0.123 ns after 4,732 cells sized down and kept
     - 031, whole run

Run 028: mutants, and a memory the prover could not model
---------------------------------------------------------

Every check that ran passed but mutants, among them slack (48 of 48), power
and equiv. The sign-off put the block at 92.7 mW on the sustained workload,
against 130.0 mW for release 1.2:

.. code-block:: none

   FAIL  mutants      1 of 2 items passed, 1659 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model

The proof model held a ``$mem_v2`` cell: the skid FIFO, written entry by
entry from eight clock gates, stayed a memory with eight write clocks, which
the prover cannot read, so none of the five survivors was tried for
equivalence. In release 1.2 the same array had one write clock and was
mapped to registers. Each FIFO entry now keeps its own registers inside its
generate block (commit ``09c6769``), and every port stays equal to release
1.2's. The run was stopped before DRC, LVS and rtl, because the next layout
had already replaced its GDS.

Run 029: an antenna after the recovery's reroute
------------------------------------------------

The resizer's ``repair_timing -recover_power`` had changed no cell (each of
its steps was taken back, at any margin), so the recovery stage now sizes
cells down one drive step by its own rules and routes the changed nets again.
The sign-off then found one net over the antenna rule that the router's
own check had passed:

.. code-block:: none

   FAIL  antenna      0 of 1 items passed, 541 s
           fail nets: 1 nets break an antenna rule: net16141 on met4 at u_store.u_replica_ram.u_macro/din0[5] (ratio 453.07, at most 400.00)

The main flow repairs antennas at global route with a 30% margin, which a
reroute of the detailed wires loses. The recovery's reroute now repairs with
the same margin. While the run went on we also found that the flow's tie
repair had replaced the eight revision tie cells by new ties, one for each
load, with generated names. The 2.0 flow keeps them (``flow/ties_lp.tcl``),
so each bit stays one named cell whose wire a metal change can move.

Run 030: a second memory
------------------------

.. code-block:: none

   FAIL  mutants      1 of 2 items passed, 591 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

This time the memory was the store's ``bank_capture``, written from the
three capture gates. A synthesis of the RTL as the proofs read it
(``memory -nomap; memory_map``) left that array as the only memory, and
none once each bank's capture register was written in its own generate
block (commit ``1277ec7``). In this round the recovery stage refused its
result, since two nets were over the slew limit after the reroute, none of
them driven by a sized cell; it now lets the resizer mend such misses and
routes again.

Run 031
-------

Run 031 is the whole sign-off of the round 5 layout (commit ``1277ec7``,
``signoff run signoff/maelstrom_rcd_lp.toml --record``, rows in
``runs/signoff.csv``): **SIGNOFF PASS, 30 checks passed**. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 027)
     - Release 2.0 (run 031)
   * - Power on the sustained workload (estimate)
     - 130.0 mW
     - 91.997 mW (goal at most 110.0)
   * - Macros
     - 78.8 mW
     - 55.0 mW (derived saving 23.6 mW, measured 23.8 mW)
   * - Registers (``sequential_``)
     - 20.3 mW
     - 10.5 mW
   * - Logic (``combinational_``)
     - 20.0 mW
     - 19.8 mW
   * - Clock tree (``clock_``)
     - 11.0 mW
     - 6.7 mW
   * - Scheduler / solver / ingest
     - 7.63 / 3.25 / 1.98 mW
     - 1.48 / 1.86 / 1.48 mW
   * - Combiner and lanes / symbol store (with its macros)
     - 12.97 / 38.35 mW
     - 12.03 / 13.56 mW
   * - Clock gates / clock tree cells
     - 8 / 1,415
     - 52 / 1,550
   * - Cells in the layout / ``synth_cells``
     - 55,770 / 40,892
     - 54,492 / 40,673
   * - Setup at ss_100C_1v60 / hold at ff_n40C_1v95
     - +0.643 / +0.115 ns
     - +0.362 ns (``u_scheduler.busy``) / +0.133 ns
   * - Unit gates' enables
     - +1.227 ns (release 1.1's miss)
     - +5.444 ns (at least +1.962 ns); the 44 other gates +6.320 to +10.619 ns
   * - IR drop / utilization / clock skew
     - 0.34% / \- / \-
     - 0.24% / 41.4% / 0.420 ns
   * - Coverage
     - 99.8% of lines, 98.7% of branches
     - 99.81% of lines (1048 of 1050), 97.23% of branches (457 of 470): **below release 1.2, listed in ``signoff/pending``**
   * - Mutants
     - 28 of 30, 20 of 20
     - 28 of 30 (3 proved equivalent), 20 of 20; survivors ``weight_entry`` and ``corr_seen``, as in release 1.0

Every other check passed: frozen (4 of 4, no change to ports, pins, pin
order or outline), equiv (6 of 6), rtl (7 of 7), DRC (3 of 3), LVS (11 of
11), antenna (no net over the rule), slack in both modes at every corner,
and the power goal. On the same layout ``make signoff-own-lp-layout`` passed
all 11 own checks (floorplan, clocks, scan through 8 chains of 7,582 flops,
four-state reset, kits comparison in 22,788 cycles, latency of 8 cycles,
density, abstract, spare reach with 89 groups of 801 gates and the farthest
cell 376 um away, ``lp-ports``, ``m_llr_ready`` into 60 register pins), and
``make lp-check-timing`` passed. ``make signoff-ihp`` on the IHP netlist of
the 2.0 RTL passed its 11 checks (28 of 30 and 20 of 20 mutants), its early
run and ``make time-ihp`` (setup +4.544 ns on ``clk``, +9.395 ns on
``hclk``, hold +0.051 ns).

The branch coverage is the one target of the release that this run misses:
the finer gates' enables add branches that the locked bench does not take
both ways. The bench is locked, so the miss stays in ``signoff/pending``
with this run.

The machine that ran 031 was replaced before its sign-off folder was
copied, so this record gives no report excerpts of run 031; the release run
of 2.0 will commit them. The layout was rebuilt from commit ``1277ec7`` on
the new machine for the picture (run 032, flow only, no sign-off).

What was not run
----------------

``make signoff`` from a clean clone (the release run of 2.0) was not part
of these rounds; it is run 033 (``033-release-2.0.rst``), which released
2.0 at ``340935e``. The power recovery's own share of the
saving was not measured apart from the gates'.
