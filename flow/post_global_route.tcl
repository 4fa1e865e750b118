# ============================================================
# post_global_route.tcl  Antenna repair on the global routes
# ============================================================

# The margin leaves room for the wires that detailed routing
# lengthens, so that fewer nets need a second repair after it. One
# round only: the second round's reroute of 1,561 new diodes had not
# ended after 25 minutes (runs/route.rst), and detailed routing
# repairs what is left.
repair_antennas -iterations 1 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
