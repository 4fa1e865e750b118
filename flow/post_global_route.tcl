# ============================================================
# post_global_route.tcl  Antenna repair on the global routes
# ============================================================

# The margin leaves room for the wires that detailed routing
# lengthens, so that fewer nets need a second repair after it.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
