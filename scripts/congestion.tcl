# ============================================================
# congestion.tcl  Global route of a placed database for its overflow
# ============================================================

read_db $::env(CHECK_ODB)
source [file join [file dirname [info script]] .. flow fastroute.tcl]
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT) -verbose
