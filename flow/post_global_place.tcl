# ============================================================
# post_global_place.tcl  Keep-out, scan chains and ready gates
# ============================================================

source [file join [file dirname [info script]] blockages.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_gates.tcl]
