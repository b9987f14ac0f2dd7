source $::env(FLOW_DIR)/route_check.tcl

# ANTENNAS
# Diodes go in on the global routes, with 20% of margin on the ratio, so that
# detailed routing finds few left to repair.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_hook.log
