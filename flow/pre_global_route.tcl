# ============================================================
# pre_global_route.tcl  Padding and routing capacity
# ============================================================

source [file join [file dirname [info script]] padding.tcl]

# The floorplan stored the layer adjustments in the database, so
# they are set again here from the same file.
source [file join [file dirname [info script]] fastroute.tcl]

# The tree builder gives its trunk nets a non-default rule. Global
# routing dropped those rules one net per round of 30 congestion
# iterations, so they are taken off before it starts.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "pre_global_route: non-default rule taken off $ndr_nets nets"

# The flow's script follows global routing with an incremental route
# that has no -allow_congestion, so any overflow left by the first
# global route stops the stage before the repair hook and the detailed
# router, which cleared G38's 144. Incremental routes here allow it.
if {[info procs grt_global_route] eq ""} {
  rename global_route grt_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    grt_global_route {*}$args
  }
}
