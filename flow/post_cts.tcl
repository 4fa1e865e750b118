# ============================================================
# post_cts.tcl  Port budgets on the built tree, then repair
# ============================================================

# The port delays count from the mean clock arrival at the
# registers, which exists only once the tree is built.
set ::clock_tree_built 1
source $::env(CDEC_SDC)

repair_timing_helper
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
check_placement -verbose
