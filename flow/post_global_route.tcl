# ============================================================
# post_global_route.tcl  Antenna, slew and timing repair on global routes
# ============================================================

source [file join [file dirname [info script]] reroute.tcl]

# ------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------
# Each global_route call sets the congestion options of every later
# reroute, those inside repair_design, repair_timing and
# repair_antennas included (reroute_args in reroute.tcl).
global_route -start_incremental {*}$::reroute_args
global_route -end_incremental {*}$::reroute_args

# The legalization is a full one. The incremental legalizer moves
# fewer neighbours, but on R13 it left a cloned cell that failed the
# padding check (G26 in the routing run record).
proc legalize_and_reroute { step } {
  join_fences
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$::reroute_args -verbose
  estimate_parasitics -global_routing
  puts "post_global_route: after $step"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# Every placed cell is locked while diodes are inserted (left free,
# legalization moved about 2,400 neighbours and dirtied 3,400 nets),
# and the exclusive regions are opened (lock_for_diodes).
proc insert_diodes { iterations } {
  set state [lock_for_diodes]
  repair_antennas -iterations $iterations -ratio_margin 30 -allow_congestion
  unlock_after_diodes $state

  # After repair_antennas, repair_design stops with EST-0104
  # (inconsistent parasitics state) unless the estimate is first
  # taken from placement again.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  puts "post_global_route: after antenna repair"
  report_worst_slack -max -digits 3
}

# ------------------------------------------------------------
# Antennas
# ------------------------------------------------------------
# The antenna round comes first, since the reroutes of its diode
# nets undid the slew and setup repair when it came after (setup
# from +0.04 to -4.92 ns in three rounds). Rounds in a row did not
# converge (1,490, 259 and 261 violations found), so one round
# stands here and a second one follows the repair.
insert_diodes 1

# ------------------------------------------------------------
# Slew, capacitance, setup and hold
# ------------------------------------------------------------
repair_design_helper
legalize_and_reroute "slew and capacitance"

repair_timing_helper -setup
legalize_and_reroute "setup"

repair_timing_helper -hold
legalize_and_reroute "hold"

# The legalization and reroute of a repair can undo part of the
# setup repair (-1.13 ns after it in G29), so setup is repaired again.
repair_timing_helper -setup
legalize_and_reroute "setup after hold"

# ------------------------------------------------------------
# Antennas on the repaired nets
# ------------------------------------------------------------
# G29's second round left 23 nets over the ratio in one iteration,
# so this round has three.
insert_diodes 3

# The second round cost 1.29 ns of setup and brought back 389 slew
# pins, the worst on a diode net in the ACS array (G29), so slew and
# setup are repaired once more on the diode nets' routes.
repair_design_helper
legalize_and_reroute "slew and capacitance after antennas"

repair_timing_helper -setup
legalize_and_reroute "setup after antennas"

# Buffers split nets and mostly shorten their antennas; a net that
# the last reroutes left over the ratio gets a round of its own.
if {[check_antennas] > 0} {
  insert_diodes 3
}

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
write_guides $::env(RESULTS_DIR)/route.guide

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3
