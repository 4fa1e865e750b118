# ============================================================
# pre_global_route.tcl  Padding and routing capacity
# ============================================================

source [file join [file dirname [info script]] padding.tcl]

# The floorplan stored the layer adjustments in the database, so
# they are set again here from the same file.
source [file join [file dirname [info script]] fastroute.tcl]
