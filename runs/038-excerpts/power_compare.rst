.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.2
     - Change
   * - Power on the sustained workload, mW
     - 130.0
     - 94.0
     - -36.0
   * - Macros, mW (48.0 of it the 6 mW per macro)
     - 78.8
     - 55.0
     - -23.8
   * - Registers, mW
     - 20.3
     - 11.2
     - -9.1
   * - Logic, mW
     - 20.0
     - 20.0
     - +0.0
   * - Clock tree, mW
     - 11.0
     - 7.8
     - -3.2
   * - Leakage, mW
     - 0.1
     - 0.1
     - +0.0
   * - Unit AHB slave, mW
     - 0.00
     - 0.00
     - +0.00
   * - Unit clock tree (shared), mW
     - 11.24
     - 7.89
     - -3.36
   * - Unit combiner and lanes, mW
     - 12.97
     - 12.08
     - -0.89
   * - Unit correlator, mW
     - 6.52
     - 6.47
     - -0.05
   * - Unit ingest, mW
     - 1.98
     - 1.47
     - -0.51
   * - Unit register file, mW
     - 0.05
     - 0.04
     - -0.01
   * - Unit scheduler, mW
     - 7.63
     - 2.04
     - -5.59
   * - Unit solver, mW
     - 3.25
     - 2.19
     - -1.06
   * - Unit symbol store, mW
     - 38.35
     - 13.79
     - -24.56
   * - Unit top level, mW
     - 0.02
     - 0.03
     - +0.00
   * - Clock tree cells
     - 1415
     - 1572
     - +157
   * - Clock gates
     - 8
     - 52
     - +44
   * - Cells
     - 55770
     - 56854
     - +1084
   * - Slack hold/func/ff_n40C_1v95, ns
     - 0.115
     - 0.060
     - -0.055
   * - Slack hold/func/ss_100C_1v60, ns
     - 0.506
     - 0.247
     - -0.259
   * - Slack hold/shift/ff_n40C_1v95, ns
     - 0.115
     - 0.060
     - -0.055
   * - Slack hold/shift/ss_100C_1v60, ns
     - 0.506
     - 0.247
     - -0.259
   * - Slack output_hold/func/ss_100C_1v60, ns
     - 0.859
     - 1.043
     - +0.183
   * - Slack output_hold/shift/ss_100C_1v60, ns
     - 0.859
     - 1.043
     - +0.183
   * - Slack output_setup/func/ss_100C_1v60, ns
     - 3.942
     - 2.644
     - -1.298
   * - Slack output_setup/shift/ss_100C_1v60, ns
     - 20.174
     - 18.611
     - -1.563
   * - Slack setup/func/ss_100C_1v60, ns
     - 0.643
     - 0.473
     - -0.170
   * - Slack setup/shift/ss_100C_1v60, ns
     - 16.657
     - 15.705
     - -0.952
