Run 006: the RTL change after the freeze, rebuilt and signed off
================================================================

Two findings of the implementation review (rows I3 and I4) changed the RTL
after the freeze. Synthesis had warned that ``rcd_ingest`` read its 12-bit
evictable mask with a 4-bit slot number (SV-276), so simulation gave X past
the mask's end and the equivalence proof had to let the reference's X take
any value. The mask is now read through a 16-entry vector. The top and the
combiner also lost their ``LANES`` parameter, which only four could satisfy,
and the combiner holds the lane count as a local parameter. The locked
limits gained the outline as a goal on ``die_area_um2`` (row I1).

A fresh work tree of commit ``42b03f8`` with an empty build folder rebuilt
everything from synthesis and ran the three parts of ``make signoff`` side
by side (sign-off with 6 threads). It took 65 minutes. The bench was still
that of the freeze, so the mutant draw and its survivors are run 005's.

.. code-block:: none

   PASS  rtl          7 of 7 items passed, 3311 s
   PASS  drc          3 of 3 items passed, 3739 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_combine_cycles=287 synth_cells=40596 die_area_um2=6.7298e+06 power_mw=129.78
            period_ns=13.333 setup_slack_ns=0.64511 hold_slack_ns=0.11724
   SIGNOFF PASS maelstrom_rcd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check-scan: PASS, 8 chains of 7564 flops, every pattern out after exactly its chain's length
   compare-kits: PASS, LLR ports equal in all 22788 cycles after reset, 13696 beats taken
   check-latency: PASS, read-to-LLR latency 8 cycles, within the specification's 8

Synthesis no longer warns, and the equivalence job now passes with the
reference's X bound (``golden_x: free``, EQUIVALENT in 33 s). The IHP level
passed its design, bench and size checks and its early sign-off, as in run
005.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 006
   * - ``synth_cells``
     - 40,591
     - 40,596
   * - Logic cells
     - 40,131
     - 40,150
   * - Registers
     - 7,563
     - 7,564
   * - Setup slack, ss_100C_1v60
     - +0.834 ns
     - +0.645 ns
   * - Hold slack, ff_n40C_1v95
     - +0.110 ns
     - +0.117 ns
   * - Static IR drop
     - 0.342% (6.16 mV)
     - 0.341% (6.14 mV)
   * - Power, sustained workload
     - 130.0 mW
     - 129.8 mW
   * - Die area (bounding box)
     - 6,729,800 um2
     - 6,729,800 um2
   * - Standard cell area
     - 592,616 um2
     - 591,382 um2
   * - Wire length
     - 3.34 m
     - 3.30 m
   * - Clock skew
     - 0.323 ns
     - 0.283 ns
   * - Mutants caught
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The setup slack fell by 0.19 ns although the logic barely changed: placement
starts from a slightly different netlist, and the lanes' complex adds, which
were already the worst paths, came out longer. The wire length and cell
area fell a little.

Worst paths
-----------

``make worst-paths`` read these from the run's own timing reports (the
sign-off keeps the worst path of each endpoint in each path group).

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

If the clock went up, we would change the lanes' adders first. The five
worst setup endpoints are the lanes' complex adds (``rot_*``) and the
correlator's products, and the worst path is almost all carry: synthesis
built the 18-bit ``prod_qq - prod_ii`` add as a ripple of 14 full adders.
With the same uncertainty, the lanes reach zero slack at about 12.7 ns
(79 MHz). A parallel-prefix adder for the ``rot``, ``sum`` and product
adds, chosen in synthesis with no RTL change, should recover most of that.
An extra lane stage would also work, but it takes the read-to-LLR latency
from 7 to 8 cycles, exactly the specification's limit. The scheduler's
pick and issue follows at +1.15 ns (about 82 MHz), then ``m_llr_ready``,
which drives the output stage's enables straight from its pin against a
fixed 6.0 ns budget. The memory read keeps 3.3 ns of its 6.7 ns half
cycle. Hold is set by the input registers at ff_n40C_1v95 and does not
depend on the period.

Not checked in this run: metal density (the sign-off's deck does not code
it), the SRAM macros' insides (black boxes in DRC and LVS) and any corner
of the SRAMs but the typical one.
