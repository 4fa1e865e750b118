# ============================================================
# post_global_route.tcl  Repair on the global routes
# ============================================================

# Each repair is legalized and only the nets it touched are routed
# again before the next one starts. The flow's single repair of
# slew, setup and hold together left a reroute that had not ended
# after 40 to 90 minutes (runs/route.rst, G07 and G10).
proc reroute_repaired {step} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_$step.rpt
  estimate_parasitics -global_routing
  puts "post_global_route: after $step"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 2
}

puts "post_global_route: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 2

# Slew and capacitance, setup, then hold at both corners
repair_design_helper
reroute_repaired repair_design

repair_timing_helper -setup
reroute_repaired repair_setup

repair_timing_helper -hold
reroute_repaired repair_hold

# The antenna round is left out: after this repair its diodes and
# reroutes took setup from 0 to -8.1 ns (runs/route.rst, G28).
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/grt_violators.rpt
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
