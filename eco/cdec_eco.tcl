# ============================================================
# cdec_eco.tcl  Hold and transition ECO on the routed base
# ============================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "cdec_eco.tcl: $name is not set"
  }
  return $::env($name)
}

set base_odb [setting ECO_BASE_ODB]
set eco_sdc  [setting ECO_SDC]
set spef_dir [setting ECO_SPEF_DIR]
set results  [setting RESULTS_DIR]
set reports  [setting REPORTS_DIR]
file mkdir $results $reports

# Procedures of the base flow's repairs on routed wires, with the
# closure stage's 50 congestion iterations for every reroute
source [file join [file dirname [info script]] .. flow reroute.tcl]
source [file join [file dirname [info script]] .. flow routed_repair.tcl]
source [file join [file dirname [info script]] clock_wires.tcl]
set ::reroute_args {-allow_congestion -congestion_iterations 50}

# ------------------------------------------------------------
# Libraries and base database
# ------------------------------------------------------------
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $base_odb
set block [ord::get_db_block]

# Sign-off extracts from a copy whose names carry plain slashes,
# while the flow writes them escaped. Names are made plain while
# the parasitics are read and repaired, and escaped again at the end.
set escaped_cells {}
set escaped_nets  {}
foreach inst [$block getInsts] {
  if {[regsub -all {\\/} [$inst getName] / plain]} {
    $inst rename $plain
    lappend escaped_cells $plain
  }
}
foreach net [$block getNets] {
  if {[regsub -all {\\/} [$net getName] / plain]} {
    $net rename $plain
    lappend escaped_nets $plain
  }
}

# ------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------
foreach {corner name} {slow ss_100C_1v60 fast ff_n40C_1v95} {
  set spef $spef_dir/$name.spef
  if {![file exists $spef]} {
    error "cdec_eco.tcl: missing $spef"
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# Repair runs in functional mode, as sign-off times it. One session
# holds one mode, and shift mode is timed after the round.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $eco_sdc
set scenes {slow fast}

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------
# Figures
# ------------------------------------------------------------
proc summary {stage} {
  repair_figures ECO $stage
}

summary base

# The clock nets keep the base's wires through the round
# (clock_wires.tcl): kept before any wire goes, so that
# destroy_other_wires and both routers pass them over, and released
# around each database written.
record_clock_wires
keep_clock_wires

# The nets over the antenna ratio on the base's wires, which
# route_whole gives own diodes if they have diodes already. The kept
# clock nets are left out, since no diode may join them.
set base_antennas $reports/eco_base_antennas.log
check_antennas -report_file $base_antennas

# The other wires go before any cell changes, as in the closure stage
# (flow/closure.tcl): the whole route below makes them again, and a
# repair that changes a cell on a net with detailed wires, in a
# session that has not routed globally, stops this OpenROAD with a
# segmentation fault in grt::GlobalRouter::addDirtyNet. The
# parasitics stay those read from sign-off's extraction.
destroy_other_wires

# ------------------------------------------------------------
# Frozen parts
# ------------------------------------------------------------
# The clock tree stays as built: its nets and the buffers and
# inverters on them are not resized, buffered or removed. Clock
# gates stay free, since their enables may need hold buffers, but
# neither they nor the registers and macros on the clock nets may
# change master or place under the kept wires.
set clock_tree [clock_tree_objects]
hold_clock_tree $clock_tree 1
freeze_clock_cells $clock_tree
puts "ECO clock tree held: [llength $clock_tree] nets and drivers"

# Base cells by name: master, place, status and connections
set base_cells [record_cells]

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------
remove_fillers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Slew and load first, 10% inside the limits, since the rerouted
# nets are extracted afresh at sign-off.
repair_design -slew_margin 10 -cap_margin 10
repair_long_nets ECO $reports/eco_design_long_nets.rpt
summary design

# A buffer that the base holds is never removed, so that no start
# cell leaves the placement.
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
summary setup

set before_hold [new_cells $base_cells]

# Sign-off's slack came within 50 ps of an ECO round's, so hold
# is repaired to 50 ps above the 60 ps uncertainty.
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
summary hold

# ECO cells get names of their own, so that they and the hold
# buffers among them can be told from the base's cells.
set count 0
foreach inst [new_cells $base_cells] {
  if {[lsearch -exact $before_hold $inst] >= 0} {
    $inst rename eco_buf_[incr count]
  } else {
    $inst rename eco_hold_[incr count]
  }
}

hold_clock_tree $clock_tree 0

# ------------------------------------------------------------
# Legalization and the whole route
# ------------------------------------------------------------
# New cells join the fenced region that repair put them in (E07:
# repair buffers of the ACS array moved 188 um out of it), and
# unchanged cells are locked (E01: an unlocked pass moved 28,990).
legalize_changed $base_cells
touched_nets $base_cells

# Names are escaped again here, as the flow writes them, so that the
# stage's own extractions below name what the session names.
foreach name $escaped_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst rename [string map {/ \\/} $name]
  }
}
foreach name $escaped_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net rename [string map {/ \\/} $name]
  }
}

# The touched nets cannot be routed alone among the kept wires: in a
# new session the global router reads no usage from them (E13), and
# the detailed routes of E11 and E12 began with 57,194 and 30,879
# violations. So the design is routed again as the closure stage
# routes it (K07, K08: every detailed route converged), and repaired
# again on the stage's extraction of the new wires, twice, each time
# rerouting only what the repair touches in the session that routed
# afresh, where incremental routes end without overflow (K08).
set_thread_count [setting NUM_CORES]

set drc_report $reports/eco_route_drc.rpt
set antenna_report $reports/eco_antennas.log
route_whole ECO $drc_report $antenna_report $base_antennas

write_db_released $results/6_0_eco_routed.odb
extract_routes $results/6_0_eco_routed.odb rerouted
summary rerouted
set clock_tree [repair_routed ECO second $clock_tree 0.05 0.05 0 $drc_report $antenna_report]

write_db_released $results/6_0_eco_second.odb
extract_routes $results/6_0_eco_second.odb diodes
summary diodes
set clock_tree [repair_routed ECO third $clock_tree 0.05 0.02 0 $drc_report $antenna_report 0]

# No route follows, so the clock wires go back to their nets here and
# their antennas count again.
release_clock_wires
check_placement -verbose
set antenna_nets [check_antennas -report_file $antenna_report]
write_db $results/6_0_eco_closed.odb
extract_routes $results/6_0_eco_closed.odb closed
summary closed
puts "ECO closed antenna nets $antenna_nets"

# ------------------------------------------------------------
# Fill and output
# ------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

check_clock_wires ECO

write_sdc $results/6_1_fill.sdc
write_db $results/6_1_fill.odb
puts "ECO DONE"
