# ============================================================
# closure_smoke.tcl  The closure stage's procedures on a small design
# ============================================================
# PRE_FILLCELL_TCL of the smoke test: runs the closure stage's steps
# (flow/closure.tcl) in its order on the routed gcd: extraction, a
# first repair with every wire gone, the whole route, a second
# repair, and a third repair after it. The second repair here also
# splits a trunk net (clock_trunks.tcl), which the stage no longer
# asks of it, so that the procedure stays tried. The
# root buffer becomes a clkbuf_16 so that the split has a trunk net,
# and the split takes any slew. The limit on slew tightens before
# the third repair, so that it buffers on the rerouted design. A
# closing antenna round follows on one pin named as over the ratio.
# Ends with "SMOKE PASS" or an error.

set flow [file join $::env(SMOKE_DIR) .. .. flow]
source [file join $flow reroute.tcl]
source [file join $flow clock_trunks.tcl]
source [file join $flow routed_repair.tcl]
source $::env(PLATFORM_DIR)/fastroute.tcl

proc smoke_check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "SMOKE FAIL: $message"
  }
  puts "SMOKE ok: $message"
}

set ::reroute_args {-allow_congestion -congestion_iterations 50}
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set drc_report $::env(REPORTS_DIR)/smoke_drc.rpt
set antenna_report $::env(REPORTS_DIR)/smoke_antennas.log

set_propagated_clock [all_clocks]
extract_routes $results/5_2_route.odb routed
repair_figures SMOKE routed

# First repair, every wire gone (closure.tcl)
destroy_other_wires
set record [record_cells]
[$block findInst clkbuf_0_clk] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set clock_tree [clock_tree_objects]
hold_clock_tree $clock_tree 1
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.30 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
repair_figures SMOKE first
hold_clock_tree $clock_tree 0
legalize_changed $record
touched_nets $record
route_whole SMOKE $drc_report $antenna_report $::env(REPORTS_DIR)/drt_antennas.log

# The routes of a database that does not match the session are not
# loaded (route_detailed's load_routes): here the session holds one
# net more than the database written before it.
write_db $results/smoke_mismatch.odb
set extra [odb::dbNet_create $block smoke_extra_net]
smoke_check {[catch {load_routes $results/smoke_mismatch.odb} message] && [string match "*nets, vias and cells*" $message]} \
  "routes of a database with one net less are refused"
odb::dbNet_destroy $extra
file delete $results/smoke_mismatch.odb
write_db $results/smoke_own.odb
smoke_check {[load_routes $results/smoke_own.odb] > 0} "routes of the session's own database load"
file delete $results/smoke_own.odb

# Second repair, with the split of any trunk net
orfs_write_db $results/smoke_routed.odb
extract_routes $results/smoke_routed.odb rerouted
rename split_clock_trunks smoke_split_clock_trunks
proc split_clock_trunks {limit fewest tag} {
  return [smoke_split_clock_trunks 0.0001 $fewest $tag]
}
set clock_tree [repair_routed SMOKE second $clock_tree 0.10 0.05 1.0 $drc_report $antenna_report]
set trunk [$block findNet clktrunk_1_net]
smoke_check {$trunk ne "NULL" && [llength [$trunk getITerms]] == 3} \
  "the root net is split, its copy driving two buffers"
smoke_check {[$trunk getWire] ne "NULL"} "the split net is routed"

# Third repair, after the second one's reroute
orfs_write_db $results/smoke_second.odb
extract_routes $results/smoke_second.odb diodes
set_max_transition 0.6 [current_design]
set cells [llength [$block getInsts]]
set clock_tree [repair_routed SMOKE third $clock_tree 0.05 0.02 0 $drc_report $antenna_report 0]
smoke_check {[llength [$block getInsts]] > $cells} "the third repair adds cells"

# Closing antenna rounds (close_antennas): a sink pin of a net with a
# diode is named once as over the ratio, by a check_antennas that
# writes that report and then gives way to the real one. One round
# puts one more diode on the net, beside the pin, and reroutes it.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
      set smoke_sink $iterm
      break
    }
  }
  if {[info exists smoke_sink]} {
    break
  }
}
set smoke_net [$smoke_sink getNet]
set smoke_inst [$smoke_sink getInst]
set ::smoke_pin [$smoke_inst getName]/[[$smoke_sink getMTerm] getName]
set ::smoke_net_name [$smoke_net getName]
set record [record_cells]
set diode [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] smoke_diode]
[$diode findITerm DIODE] connect $smoke_net
$diode setLocation {*}[$smoke_inst getLocation]
$diode setPlacementStatus PLACED
legalize_changed $record
rename check_antennas smoke_check_antennas
proc check_antennas {args} {
  if {$::smoke_pin ne ""} {
    set channel [open [lindex $args [expr {[lsearch $args -report_file] + 1}]] w]
    puts $channel "Net: $::smoke_net_name\n  Pin: $::smoke_pin"
    close $channel
    set ::smoke_pin ""
    return 1
  }
  return [smoke_check_antennas {*}$args]
}
set left [close_antennas SMOKE 2 $drc_report $antenna_report]
rename check_antennas ""
rename smoke_check_antennas check_antennas
set diodes {}
foreach iterm [$smoke_net getITerms] {
  if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
    lappend diodes [$iterm getInst]
  }
}
smoke_check {$left == 0 && [llength $diodes] == 2} "a closing round adds one diode to the named net"
set box [$smoke_sink getBBox]
set distance 1e9
foreach inst $diodes {
  if {[$inst getName] ne "smoke_diode"} {
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2))
                        / double([$block getDbUnitsPerMicron])}]
  }
}
smoke_check {$distance < 20} "the added diode stands beside the named pin ($distance um)"

# diodes_to_pins itself, on a diode at the sink cell's origin, before
# legalization: it goes to the centre of the pin's shapes.
set diode [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] smoke_pin_diode]
[$diode findITerm DIODE] connect $smoke_net
$diode setLocation {*}[$smoke_inst getLocation]
diodes_to_pins SMOKE [list $diode]
smoke_check {[$diode getLocation] eq [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} \
  "a diode on a sink cell's origin goes to the centre of the sink's pin"
odb::dbInst_destroy $diode

check_placement -verbose
set antenna_nets [check_antennas -report_file $antenna_report]
smoke_check {$antenna_nets == 0} "no net over the antenna ratio"
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
smoke_check {$unrouted == 0} "every net is routed"
orfs_write_db $results/smoke_closed.odb
extract_routes $results/smoke_closed.odb closed
repair_figures SMOKE closed
puts "SMOKE PASS"
