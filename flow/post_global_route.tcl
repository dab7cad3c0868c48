# Antenna diodes with a 30% margin, since the memories' inputs carry only the gate area that the kit set-up gave them.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
