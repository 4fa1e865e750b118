# ============================================================
# post_global_place.tcl  Keep-out blockage and scan chains
# ============================================================

source [file join [file dirname [info script]] blockages.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
