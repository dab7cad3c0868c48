.. Written by scripts/compare_levels.py (make power-compare) from the sign-off folders of run 033 (release 1.2 and release 2.0 levels, clean clone of 340935e).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
     - Change
   * - Power on the sustained workload, mW
     - 130.0
     - 92.0
     - -38.0
   * - Macros, mW (48.0 of it the 6 mW per macro)
     - 78.8
     - 55.0
     - -23.8
   * - Registers, mW
     - 20.3
     - 10.5
     - -9.8
   * - Logic, mW
     - 20.0
     - 19.8
     - -0.1
   * - Clock tree, mW
     - 11.0
     - 6.7
     - -4.3
   * - Leakage, mW
     - 0.1
     - 0.1
     - -0.0
   * - Unit AHB slave, mW
     - 0.00
     - 0.00
     - +0.00
   * - Unit clock tree (shared), mW
     - 11.24
     - 7.05
     - -4.20
   * - Unit combiner and lanes, mW
     - 12.97
     - 12.03
     - -0.93
   * - Unit correlator, mW
     - 6.52
     - 6.49
     - -0.03
   * - Unit ingest, mW
     - 1.98
     - 1.48
     - -0.51
   * - Unit register file, mW
     - 0.05
     - 0.03
     - -0.02
   * - Unit scheduler, mW
     - 7.63
     - 1.48
     - -6.15
   * - Unit solver, mW
     - 3.25
     - 1.86
     - -1.39
   * - Unit symbol store, mW
     - 38.35
     - 13.56
     - -24.79
   * - Unit top level, mW
     - 0.02
     - 0.02
     - -0.00
   * - Clock tree cells
     - 1415
     - 1550
     - +135
   * - Clock gates
     - 8
     - 52
     - +44
   * - Cells
     - 55770
     - 54492
     - -1278
   * - Slack hold/func/ff_n40C_1v95, ns
     - 0.115
     - 0.133
     - +0.018
   * - Slack hold/func/ss_100C_1v60, ns
     - 0.506
     - 0.567
     - +0.060
   * - Slack hold/shift/ff_n40C_1v95, ns
     - 0.115
     - 0.133
     - +0.018
   * - Slack hold/shift/ss_100C_1v60, ns
     - 0.506
     - 0.567
     - +0.060
   * - Slack output_hold/func/ss_100C_1v60, ns
     - 0.859
     - 0.955
     - +0.096
   * - Slack output_hold/shift/ss_100C_1v60, ns
     - 0.859
     - 0.955
     - +0.096
   * - Slack output_setup/func/ss_100C_1v60, ns
     - 3.942
     - 3.004
     - -0.938
   * - Slack output_setup/shift/ss_100C_1v60, ns
     - 20.174
     - 18.971
     - -1.203
   * - Slack setup/func/ss_100C_1v60, ns
     - 0.643
     - 0.362
     - -0.281
   * - Slack setup/shift/ss_100C_1v60, ns
     - 16.657
     - 15.778
     - -0.879
