.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.1
     - Change
   * - Power on the sustained workload, mW
     - 130.0
     - 93.5
     - -36.5
   * - Macros, mW (48.0 of it the 6 mW per macro)
     - 78.8
     - 55.0
     - -23.8
   * - Registers, mW
     - 20.3
     - 11.0
     - -9.3
   * - Logic, mW
     - 20.0
     - 20.2
     - +0.2
   * - Clock tree, mW
     - 11.0
     - 7.2
     - -3.7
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
     - 7.44
     - -3.80
   * - Unit combiner and lanes, mW
     - 12.97
     - 11.98
     - -0.99
   * - Unit correlator, mW
     - 6.52
     - 6.65
     - +0.13
   * - Unit ingest, mW
     - 1.98
     - 1.48
     - -0.50
   * - Unit register file, mW
     - 0.05
     - 0.03
     - -0.02
   * - Unit scheduler, mW
     - 7.63
     - 1.78
     - -5.86
   * - Unit solver, mW
     - 3.25
     - 2.07
     - -1.17
   * - Unit symbol store, mW
     - 38.35
     - 14.02
     - -24.33
   * - Unit top level, mW
     - 0.02
     - 0.03
     - +0.00
   * - Clock tree cells
     - 1415
     - 1347
     - -68
   * - Clock gates
     - 8
     - 52
     - +44
   * - Cells
     - 55770
     - 56421
     - +651
   * - Slack hold/func/ff_n40C_1v95, ns
     - 0.115
     - 0.123
     - +0.008
   * - Slack hold/func/ss_100C_1v60, ns
     - 0.506
     - 0.483
     - -0.023
   * - Slack hold/shift/ff_n40C_1v95, ns
     - 0.115
     - 0.123
     - +0.008
   * - Slack hold/shift/ss_100C_1v60, ns
     - 0.506
     - 0.483
     - -0.023
   * - Slack output_hold/func/ss_100C_1v60, ns
     - 0.859
     - 0.918
     - +0.059
   * - Slack output_hold/shift/ss_100C_1v60, ns
     - 0.859
     - 0.918
     - +0.059
   * - Slack output_setup/func/ss_100C_1v60, ns
     - 3.942
     - 2.308
     - -1.634
   * - Slack output_setup/shift/ss_100C_1v60, ns
     - 20.174
     - 18.276
     - -1.898
   * - Slack setup/func/ss_100C_1v60, ns
     - 0.643
     - 0.253
     - -0.390
   * - Slack setup/shift/ss_100C_1v60, ns
     - 16.657
     - 14.536
     - -2.121
