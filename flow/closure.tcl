# ============================================================
# closure.tcl  Closure stage on the routed base
# ============================================================
# PRE_FILLCELL_TCL: runs on the detailed routes, before fill. Slew,
# capacitance, setup and hold are repaired on extracted wires, with
# every unchanged cell locked around legalization. Then every wire
# goes and the design is routed again, globally and in detail, with
# diodes put on before the detailed route; nets still over the
# antenna ratio get diodes and are rerouted alone. A second repair on
# the new routes and a third after its diodes, the clock tree held,
# reroute only what they touch; nets still over the antenna ratio
# then get closing rounds of diodes at their pins. The database
# before fill is written as 5_2_closure.odb.

set ::closure_dir [file dirname [info script]]
source [file join $::closure_dir reroute.tcl]
source [file join $::closure_dir padding.tcl]
source [file join $::closure_dir fastroute.tcl]
source [file join $::closure_dir clock_trunks.tcl]
source [file join $::closure_dir routed_repair.tcl]

set block [ord::get_db_block]
set drc_report $::env(REPORTS_DIR)/5_3_closure_drc.rpt

# The platform's cells that no repair may use: the probe cells, whose
# metal reaches every layer, and the low-power cells. The flow's own
# repair steps set the list, and the fill stage does not: K07's
# repairs sized six buffers to probec_p_8, whose supply pins no rail
# reaches (PSM-0069 in the final report).
set_dont_use $::env(DONT_USE_CELLS)

# The stage's incremental reroutes run up to 50 congestion
# iterations. With 3, K05's incremental global route of 688 nets ended
# at an overflow of 3,862, and K04's detailed route was left with 24
# shorts of three repair nets routed over the SRAM u_dec1/u_macro.
set ::reroute_args {-allow_congestion -congestion_iterations 50}

set_propagated_clock [all_clocks]
extract_routes $::env(RESULTS_DIR)/5_2_route.odb routed
repair_figures CLOSURE routed
puts "CLOSURE routed antenna nets [check_antennas]"

# The wires go before any cell changes: the whole route below makes
# them again, and the parasitics stay those read from the extraction.
# A repair that changes a cell on a net with detailed wires, in a
# session that has not routed globally, stops this OpenROAD with a
# segmentation fault in grt::GlobalRouter::addDirtyNet (seen with
# repair_timing on the routed database of the flow's example design
# gcd; on its global-route database, without wires, it runs).
destroy_other_wires

# ------------------------------------------------------------
# Slew, capacitance, setup and hold
# ------------------------------------------------------------
set record [record_cells]
set clock_tree [clock_tree_objects]
hold_clock_tree $clock_tree 1

# An output driven by anything but a buffer or a tie cell gets a
# buffer of its own beside its driver, which legalization then
# places. A buffer is what Liberty calls one: hold repair turns
# output buffers into delay buffers (clkdlybuf4s15 on dec_data). Scan stitching can leave such a port: a chain that ends on
# a flop whose Q is also read keeps that net for the port, which
# placement's port buffering then passes over (R13's chain 7,
# scan_out[7] on u_regport/read_data[25]).
proc closure_is_buffer {master} {
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[closure_is_buffer $master] || [regexp {__conb_[0-9]+$} $master]} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] \
    closure_port_buffer_[incr port_buffers]]
  # The port's new net takes the port's name, and the driver's net,
  # if it had that name, gets one of its own: with the name left on the
  # driver's net, the netlist written from K20 read that net and the
  # port as one signal driven by the driver and by the buffer that
  # it feeds, a loop through eq0_ready and eq1_ready in sign-off's
  # equivalence check (S06).
  $bterm disconnect
  if {[$net getName] eq [$bterm getName]} {
    $net rename closure_port_source_$port_buffers
  }
  set port_net [odb::dbNet_create $block [$bterm getName]]
  if {$port_net eq "NULL"} {
    error "closure: a net named [$bterm getName] is left beside its port"
  }
  $port_net setSigType SIGNAL
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  puts "CLOSURE port [$bterm getName] buffered from [[$driver getInst] getName]"
}
global_connect

# Setup is repaired to 0.30 ns, slew and load to 20% inside their
# limits, and hold to 50 ps, since the whole route that follows
# moves wires that the repair has judged.
repair_design -slew_margin 20 -cap_margin 20
repair_long_nets CLOSURE $::env(REPORTS_DIR)/closure_design_long_nets.rpt
repair_figures CLOSURE design
repair_timing -setup -setup_margin 0.30 -skip_buffer_removal
repair_figures CLOSURE setup
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
repair_figures CLOSURE hold

hold_clock_tree $clock_tree 0
legalize_changed $record
touched_nets $record

# ------------------------------------------------------------
# Whole route
# ------------------------------------------------------------
# Every wire goes, and the design is routed globally afresh and in
# detail, with diodes before and after (route_whole); the route
# stage's antenna report names the nets that had diodes.
set antenna_report $::env(REPORTS_DIR)/closure_antennas.log
route_whole CLOSURE $drc_report $antenna_report $::env(REPORTS_DIR)/drt_antennas.log

# ------------------------------------------------------------
# Second repair on the new routes
# ------------------------------------------------------------
# The stage's own extraction of the new routes (extract_routes), then
# a repair that reroutes only what it touches (repair_routed).
orfs_write_db $::env(RESULTS_DIR)/5_2_closure_routed.odb
extract_routes $::env(RESULTS_DIR)/5_2_closure_routed.odb rerouted
repair_figures CLOSURE rerouted

# No trunk net of the routed tree is split (a trunk limit of 0). A
# split puts a load on the trunk's parent net, which the incremental
# global route then routes again among the congested edges of the ACS
# region: in K20 the split of clknet_2_3_0 of the ACS array's hold
# clock (1.094 ns at ss) sent its parent, clknet_0 of that clock,
# through guides that reach the die's south and east edges: 6,817 um
# of wire against 1,374 um before (runs/route.rst, section 39). The
# split (clock_trunks.tcl) had lowered K08's slowest trunk nets, 1.235
# and 1.246 ns at ss.
set clock_tree [repair_routed CLOSURE second $clock_tree 0.10 0.05 0 $drc_report $antenna_report]

# ------------------------------------------------------------
# Third repair, after the last diodes
# ------------------------------------------------------------
# The diode round after the second repair puts diodes on every net
# that the global routes predict within 10% of the ratio, and no
# repair judged those nets again: K08 ended with 232 slew and load
# violators on its own extraction, among them u_dec1/write_data_q[4]
# at 3.77 ns with eleven diodes and u_depuncture/u_combine/carry[21]
# at 4.39 ns (runs/route.rst, section 26). So the database is
# extracted once more, repaired once more, and only the nets that
# this repair touches are routed again, with one more antenna round.
orfs_write_db $::env(RESULTS_DIR)/5_2_closure_second.odb
extract_routes $::env(RESULTS_DIR)/5_2_closure_second.odb diodes
repair_figures CLOSURE diodes

set clock_tree [repair_routed CLOSURE third $clock_tree 0.05 0.02 0 $drc_report $antenna_report 0]

# ------------------------------------------------------------
# Closing antenna rounds
# ------------------------------------------------------------
# The third repair's single antenna round can leave a net over the
# ratio: a net into an SRAM input, whose gate area is small, needs
# many diodes, and one round gives it one. Up to four more rounds
# give such nets diodes at their pins, more in each round
# (close_antennas), and reroute them.
close_antennas CLOSURE 4 $drc_report $antenna_report

# ------------------------------------------------------------
# Result
# ------------------------------------------------------------
# The stage's own extraction reads the written database, so that
# the figures below are those of the wires that fill then joins.
check_placement -verbose
set antenna_nets [check_antennas -report_file $antenna_report]
orfs_write_db $::env(RESULTS_DIR)/5_2_closure.odb
extract_routes $::env(RESULTS_DIR)/5_2_closure.odb closed
repair_figures CLOSURE closed
puts "CLOSURE closed antenna nets $antenna_nets"
