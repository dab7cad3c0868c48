Run 007: release 1.0
====================

A fresh clone of commit ``ef8dafc`` with an empty build folder ran
``make -j3 signoff-sky130 signoff-ihp signoff-own`` (sign-off with 6
threads). It rebuilt the kit views, both netlists, the IHP repair, the
layout to GDS and the hand-off views, then ran the sign-off command on both
levels, the IHP timing and the project's own checks. It took 62 minutes, and
every part passed.

.. code-block:: none

   PASS  mutants      2 of 2 items passed, 1368 s
   PASS  rtl          7 of 7 items passed, 2991 s
   PASS  drc          3 of 3 items passed, 3357 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_combine_cycles=287 synth_cells=40596 die_area_um2=6.7298e+06 power_mw=129.78
            period_ns=13.333 setup_slack_ns=0.64511 hold_slack_ns=0.11724
   SIGNOFF PASS maelstrom_rcd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PARTIAL maelstrom_rcd_ihp (not signed off): 11 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PARTIAL maelstrom_rcd_ihp (not signed off): 4 passed (early: lock, sdc, constrained, exceptions)
   time-ihp: 0 of 4 runs failed
   signoff-ihp: 0 of 3 parts failed
   own check check-floorplan: PASS
   own check check-clocks: PASS
   check-scan: PASS, 8 chains of 7564 flops, every pattern out after exactly its chain's length
   check-reset-x: PASS, no unknown control output at any of 331 clock edges after the reset release
   compare-kits: PASS, LLR ports equal in all 22788 cycles after reset, 13696 beats taken
   check-latency: PASS, read-to-LLR latency 8 cycles, within the specification's 8
   check-density: PASS, the kit's density deck reports no marker

The layout's inputs are those of run 006, and the layout came out the same:
every recorded figure equals run 006's, which the record check confirmed,
and the worst-path tables below equal run 006's. What changed since run 006
is judged here for the first time at sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 007
   * - Bench runs
     - 11
     - 12
   * - Mutants caught, sky130 level
     - 26 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - Setup, hold slack (sky130, sign-off)
     - +0.645, +0.117 ns
     - +0.645, +0.117 ns
   * - ``synth_cells``, power, drop
     - 40,596, 129.8 mW, 0.34%
     - 40,596, 129.8 mW, 0.34%
   * - IHP level checks
     - lock, design, bench, size
     - lock, design, bench, coverage, mutants, gatesim, size, equiv,
       rtl, structure, crossings
   * - IHP timing, setup at slow_1p08V_125C
     - not measured
     - +4.152 ns (``clk``), +9.336 ns (``hclk``)
   * - IHP timing, hold at fast_1p32V_m40C
     - not measured
     - +0.051 ns (``clk``), +0.053 ns (``hclk``)

The IHP level's mutants, drawn from its own netlist, caught 27 of 30 and 20
of 20. Its survivors are the two that no port shows (row I5) and one more,
``rtl/rcd_ingest.sv:257``, which the sky130 draw did not pick. That mutant
changes one step of the search for the oldest evictable slot: it can mark
slot 5 as oldest only when slot 4 is an older candidate, so an older
candidate in slots 0 to 4 is always marked as well, and the pick takes the
lowest-numbered mark. Applied by hand, it left all twelve runs passing, and
a probe beside the real RTL saw the mutated mark set 10 times in 20
evictions of the evict run without changing the evicted slot. The evict run
already evicts slots whose number is higher than another candidate's. The
test plan gives the argument, and the README lists the survivor.

The IHP timing lines, without wires and with ideal clocks:

.. code-block:: none

   time-ihp func slow_1p08V_125C setup clk: PASS, WNS 4.152 ns, worst u_solver.mul_2[3] -> u_solver.d_i[0][28]
   time-ihp func slow_1p08V_125C setup hclk: PASS, WNS 9.336 ns, worst ahb_hready -> u_ahb.req_addr[11]
   time-ihp shift slow_1p08V_125C setup clk: PASS, WNS 21.336 ns, worst m_llr_ready -> u_scheduler.stamp[23][8]
   time-ihp func fast_1p32V_m40C hold clk: PASS, WNS 0.051 ns, worst u_ingest.chest_wr_addr[4] -> u_chest_ram A_ADDR[4]
   time-ihp func fast_1p32V_m40C hold hclk: PASS, WNS 0.053 ns, worst hresetn -> u_ack_sync.meta RESET_B

Worst paths
-----------

.. list-table:: Worst setup endpoints, ``func``, ss_100C_1v60
   :header-rows: 1
   :widths: 3 8 40 40 10 10

   * - Rank
     - Slack ns
     - Endpoint
     - Startpoint
     - Clock
     - Check
   * - 1
     - 0.645
     - ``u_combiner.g_lane[3].u_lane.rot_i[1][15]$_DFF_P_/D``
     - ``u_combiner.g_lane[3].u_lane.prod_qq[1][0]$_DFF_P_/Q``
     - clk
     - setup
   * - 2
     - 0.772
     - ``u_correlator.prod_cq[0][2][15]$_DFF_P_/D``
     - ``u_store.replica_word[0][41]$_DFFE_PP_/Q``
     - clk
     - setup
   * - 3
     - 0.774
     - ``u_combiner.g_lane[0].u_lane.rot_q[2][16]$_DFF_P_/D``
     - ``u_combiner.g_lane[0].u_lane.prod_iq[2][0]$_DFF_P_/Q``
     - clk
     - setup
   * - 4
     - 0.800
     - ``u_combiner.g_lane[2].u_lane.rot_i[0][16]$_DFF_P_/D``
     - ``u_combiner.g_lane[2].u_lane.prod_qq[0][1]$_DFF_P_/Q``
     - clk
     - setup
   * - 5
     - 0.823
     - ``u_correlator.prod_ci[1][2][15]$_DFF_P_/D``
     - ``u_store.replica_word[0][34]$_DFFE_PP_/Q``
     - clk
     - setup

.. list-table:: Worst hold endpoints, ``func``, ff_n40C_1v95
   :header-rows: 1
   :widths: 3 8 40 40 10 10

   * - Rank
     - Slack ns
     - Endpoint
     - Startpoint
     - Clock
     - Check
   * - 1
     - 0.117
     - ``sym_first$_DFFE_PP_/D``
     - ``s_sym_first``
     - clk
     - hold
   * - 2
     - 0.131
     - ``u_correlator.low_e[2][1]$_DFFE_PP_/SCD``
     - ``u_combiner.g_lane[1].u_lane.rot_i[0][16]$_DFF_P_/Q``
     - clk
     - hold
   * - 3
     - 0.133
     - ``sym_last$_DFFE_PP_/D``
     - ``s_sym_last``
     - clk
     - hold
   * - 4
     - 0.134
     - ``u_combiner.fifo_data[7][19]$_DFFE_PP_/SCD``
     - ``u_combiner.m_llr_data[5]$_DFFE_PP0P_/Q``
     - clk
     - hold
   * - 5
     - 0.135
     - ``u_store.bank_capture[1][16]$_DFFE_PP_/SCD``
     - ``u_regfile.table_step[1]$_DFF_PP0_/Q``
     - clk
     - hold

.. list-table:: Worst slack of the groups at risk, ``func``
   :header-rows: 1
   :widths: 16 12 7 26 26 8 16 10

   * - Group
     - Check
     - Slack ns
     - Endpoint
     - Startpoint
     - Clock
     - Bound
     - From
   * - Memory read data to its capture register
     - setup, ss_100C_1v60
     - 3.311
     - ``u_store.bank_capture[2][41]$_DFFE_PP_/D``
     - ``u_store.u_bank2_hi.u_macro/dout1[9]``
     - clk
     - half period, 6.667 ns (read data after the falling edge)
     - sign-off, 242 endpoints
   * - Memory read data to its capture register
     - hold, ff_n40C_1v95
     - 7.133
     - ``u_store.chest_rd_data[15]$_DFFE_PP_/D``
     - ``u_store.u_chest_ram.u_macro/dout1[29]``
     - clk
     - launched half a period after the capture edge
     - sign-off, 242 endpoints
   * - Scheduler pick and issue
     - setup, ss_100C_1v60
     - 1.154
     - ``u_scheduler.job_slot2[0]$_DFFE_PP_/D``
     - ``u_scheduler.open[29]$_DFFE_PP0P_/Q``
     - clk
     - period 13.333 ns
     - sign-off, 162 endpoints
   * - Scheduler pick and issue
     - hold, ff_n40C_1v95
     - 0.166
     - ``u_scheduler.job_slot1[3]$_DFFE_PP_/SCD``
     - ``u_store.bank_capture[0][18]$_DFFE_PP_/Q``
     - clk
     - same edge
     - sign-off, 162 endpoints
   * - Lane partial products
     - setup, ss_100C_1v60
     - 0.909
     - ``u_combiner.g_lane[0].u_lane.prod_qi[2][16]$_DFF_P_/D``
     - ``u_store.replica_word[2][1]$_DFFE_PP_/Q``
     - clk
     - period 13.333 ns
     - sign-off, 1632 endpoints
   * - Lane partial products
     - hold, ff_n40C_1v95
     - 0.164
     - ``u_combiner.g_lane[1].u_lane.prod_iq[2][0]$_DFF_P_/SCD``
     - ``u_correlator.prod_e[2][0][0]$_DFF_P_/Q``
     - clk
     - same edge
     - sign-off, 1632 endpoints
   * - Lane complex add
     - setup, ss_100C_1v60
     - 0.645
     - ``u_combiner.g_lane[3].u_lane.rot_i[1][15]$_DFF_P_/D``
     - ``u_combiner.g_lane[3].u_lane.prod_qq[1][0]$_DFF_P_/Q``
     - clk
     - period 13.333 ns
     - sign-off, 864 endpoints
   * - Lane complex add
     - hold, ff_n40C_1v95
     - 0.167
     - ``u_combiner.g_lane[1].u_lane.rot_i[2][5]$_DFF_P_/SCD``
     - ``u_correlator.prod_e[2][2][15]$_DFF_P_/Q``
     - clk
     - same edge
     - sign-off, 864 endpoints
   * - Lane sum over replicas
     - setup, ss_100C_1v60
     - 0.883
     - ``u_combiner.g_lane[1].u_lane.sum_q[15]$_DFF_P_/D``
     - ``u_combiner.g_lane[1].u_lane.rot_q[2][0]$_DFF_P_/Q``
     - clk
     - period 13.333 ns
     - sign-off, 320 endpoints
   * - Lane sum over replicas
     - hold, ff_n40C_1v95
     - 0.164
     - ``u_combiner.g_lane[2].u_lane.sum_i[13]$_DFF_P_/SCD``
     - ``u_combiner.g_lane[2].u_lane.sum_i[14]$_DFF_P_/Q``
     - clk
     - same edge
     - sign-off, 320 endpoints
   * - ``m_llr_*`` outputs
     - setup, ss_100C_1v60
     - 3.726
     - ``m_llr_tag[1]``
     - ``u_combiner.m_llr_tag[1]$_DFFE_PP0P_/Q``
     - clk
     - output delay 6.000 ns of 13.333 ns
     - sign-off, 58 endpoints
   * - ``m_llr_*`` outputs
     - hold, ff_n40C_1v95
     - 0.278
     - ``m_llr_data[8]``
     - ``u_combiner.m_llr_data[8]$_DFFE_PP0P_/Q``
     - clk
     - same edge
     - sign-off, 58 endpoints
   * - ``m_llr_ready`` input
     - setup, ss_100C_1v60
     - 1.032
     - ``u_combiner.m_llr_data[31]$_DFFE_PP0P_/D``
     - ``m_llr_ready``
     - clk
     - input delay 6.000 ns of 13.333 ns
     - sign-off, 758 endpoints
   * - ``m_llr_ready`` input
     - hold, ff_n40C_1v95
     - 0.256
     - ``u_combiner.m_llr_valid$_DFFE_PP0P_/D``
     - ``m_llr_ready``
     - clk
     - same edge
     - sign-off, 440 endpoints
   * - ``s_res_*`` inputs
     - setup, ss_100C_1v60
     - 4.960
     - ``res_data[7]$_DFF_P_/D``
     - ``s_res_data[7]``
     - clk
     - input delay 6.000 ns of 13.333 ns
     - sign-off, 10 endpoints
   * - ``s_res_*`` inputs
     - hold, ff_n40C_1v95
     - 0.161
     - ``res_data[5]$_DFF_P_/D``
     - ``s_res_data[5]``
     - clk
     - same edge
     - sign-off, 10 endpoints
   * - ``s_res_ready`` output
     - setup, ss_100C_1v60
     - 5.812
     - ``s_res_ready``
     - ``s_res_ready$_DFF_PP0_/Q``
     - clk
     - output delay 6.000 ns of 13.333 ns
     - sign-off, 1 endpoint
   * - ``s_res_ready`` output
     - hold, ff_n40C_1v95
     - 0.238
     - ``s_res_ready``
     - ``s_res_ready$_DFF_PP0_/Q``
     - clk
     - same edge
     - sign-off, 1 endpoint
   * - Crossing ``clk`` to ``hclk``
     - setup, ss_100C_1v60
     - 10.169
     - ``u_ahb.hrdata[17]$_DFFE_PP_/D``
     - ``u_regfile.rdata[17]$_DFFE_PP_/Q``
     - clk to hclk
     - ``set_max_delay`` 13.333 ns, clock latency ignored
     - sign-off, 34 endpoints
   * - Crossing ``clk`` to ``hclk``
     - hold, ff_n40C_1v95
     - none
     - \-
     - \-
     - clk to hclk
     - no hold check (``set_false_path -hold``)
     - sign-off
   * - Crossing ``hclk`` to ``clk``
     - setup, ss_100C_1v60
     - 3.664
     - ``u_regfile.rdata[17]$_DFFE_PP_/D``
     - ``u_ahb.req_addr[7]$_DFFE_PP_/Q``
     - hclk to clk
     - ``set_max_delay`` 13.333 ns, clock latency ignored
     - sign-off, 388 endpoints
   * - Crossing ``hclk`` to ``clk``
     - hold, ff_n40C_1v95
     - none
     - \-
     - \-
     - hclk to clk
     - no hold check (``set_false_path -hold``)
     - sign-off

The sign-off keeps the worst path of each endpoint in each path group, so a group chosen by its startpoint (a memory or an input port) shows its paths where they are the worst at their endpoint. Crossings are the paths whose launch and capture clocks differ.

Not checked in this run: the SRAM macros' insides (black boxes in DRC and
LVS), any SRAM corner but the typical one, a top-level route into the notch
pins, and the IHP netlist with wires. Metal density was checked by our own
run of the kit's density deck, not by the sign-off.
