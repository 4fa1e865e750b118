# ============================================================
# routed_repair.tcl  Extraction, whole route and repair of a routed design
# ============================================================
# Sourced by the closure stage and the ECO revision, after
# reroute.tcl and clock_trunks.tcl. Each procedure names the figures
# it reads in lines that begin with its tag.

set ::routed_repair_dir [file dirname [info script]]

# ------------------------------------------------------------
# Extraction
# ------------------------------------------------------------
# The final stage's extraction, made in a session of its own
# (extract.tcl) on a database on disk, once for each corner with
# that corner's rules, as sign-off extracts: maximum wire RC for the
# slow corner and minimum for the fast one (closure.mk). With the
# platform's single rule set for both, the stage read D07's setup
# at -0.647 ns where sign-off read -1.435 ns (K04, S03). A net that
# a repair creates has no parasitics until the next extraction.
proc extract_routes {odb stage} {
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  foreach {corner rules} [list slow $::env(CLOSURE_RCX_SLOW) fast $::env(CLOSURE_RCX_FAST)] {
    set spef $::env(RESULTS_DIR)/extract_${stage}_$corner.spef
    set log [exec env EXTRACT_ODB=$odb EXTRACT_RULES=$rules EXTRACT_SPEF=$spef $openroad \
      -no_init -no_splash -exit -threads $::env(NUM_CORES) [file join $::routed_repair_dir extract.tcl] 2>@1]
    if {![string match "*EXTRACT DONE*" $log]} {
      error "routed_repair: extraction of $odb for $corner failed:\n$log"
    }
    read_spef -corner $corner $spef
    file delete $spef
  }
}

# ------------------------------------------------------------
# Whole route
# ------------------------------------------------------------
# Every wire goes, and the design is routed globally afresh, as the
# route stage does. An incremental route of the touched nets on the
# guides read back from the database left an overflow of 3,862 with
# 3 congestion iterations and of 2,704 with 50, at twice the
# wirelength, and the detailed route of the first stalled near 40
# violations (K05); in a new session the global router reads no
# usage from the wires that a database holds (E13).
# Diodes go on the global routes for the nets over the ratio less
# 20%, and own diodes on the nets that an earlier antenna report
# lists with diodes already, which the repair passes over. Two diode
# rounds follow the detailed route.
proc route_whole {tag drc_report antenna_report earlier_report} {
  destroy_other_wires
  global_route -congestion_iterations 50 -allow_congestion -verbose
  give_diodes "$tag predicted" 20 $earlier_report
  route_detailed $drc_report
  reroute_antennas $tag 2 $drc_report $antenna_report
}

# ------------------------------------------------------------
# Repair on the extracted routes, and reroute of what it touched
# ------------------------------------------------------------
# The incremental global route follows every change, the clock tree
# is held, and only the nets that the repair touches are routed
# again, their antennas checked once more (one diode round). With a
# trunk limit above 0, the routed tree's trunk nets whose slew at ss
# exceeds it are split first (clock_trunks.tcl), before the tree is
# held: OpenDB refuses to disconnect a pin of a cell marked
# dont-touch. Returns the clock tree's objects, which a split
# changes.
#
# The repairs estimate the nets they change from Steiner trees; nets
# that no repair changes keep the extraction. Setup repair builds
# buffer trees from the session's global routes whatever that
# setting, and after one repair and its reroute some of those routes
# no longer reach every pin of their net: a second repair in a row
# stopped on one (RSZ-0074, "found route to 1 pins, expected 2", on
# the flow's example design gcd routed and repaired by these
# procedures), and ran to its end with buffering off. So a repair
# that follows another one's reroute sets buffering to 0, and its
# setup repair only sizes, swaps pins and clones.
# A repair command that stops on a global route short of its pins
# (RSZ-0074) is reported in a line of its own, and the stage goes on
# with what the command had done; any other error stops the stage.
proc routed_repair_step {tag command args} {
  if {[catch {$command {*}$args} message]} {
    if {![string match "*RSZ-0074*" $message]} {
      error $message
    }
    puts "$tag: $command stopped on a global route short of its pins: $message"
  }
}

proc repair_routed {tag stage clock_tree setup_margin hold_margin trunk_limit drc_report antenna_report
                    {buffering 1}} {
  set record [record_cells]
  global_route -start_incremental {*}$::reroute_args
  if {$trunk_limit > 0} {
    split_clock_trunks $trunk_limit 4 $tag
    set clock_tree [clock_tree_objects]
  }
  hold_clock_tree $clock_tree 1
  est::set_parasitics_src placement
  routed_repair_step "$tag $stage" repair_design -slew_margin 10 -cap_margin 10
  set setup_args [list -setup -setup_margin $setup_margin -skip_buffer_removal]
  if {!$buffering} {
    lappend setup_args -skip_buffering
  }
  routed_repair_step "$tag $stage" repair_timing {*}$setup_args
  routed_repair_step "$tag $stage" repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
  repair_figures $tag $stage
  hold_clock_tree $clock_tree 0
  legalize_changed $record
  set touched [touched_nets $record]
  destroy_wires $touched
  global_route -end_incremental {*}$::reroute_args -verbose
  if {[dict size $touched] > 0} {
    route_touched "$tag $stage" $drc_report 20
    reroute_antennas "$tag $stage" 1 $drc_report $antenna_report
  }
  return $clock_tree
}
