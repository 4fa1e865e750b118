# ============================================================
# eco_route_probe.tcl  Whole global route of a routed database
# ============================================================
# The global route that the ECO round's whole route starts with, on
# a routed database without any repair: fill removed, every signal
# wire destroyed, the flow's layers and adjustments, 50 congestion
# iterations, two threads, and no mend of the routes over macros.
# PROBE_ODB names the database, PROBE_REPORT the congestion report,
# and PROBE one of:
#   none    every net routed, no clock wire kept
#   kept    the clock wires kept as obstructions, as in the round
#   pads    kept, with their via pads on met1 and met2 left out
#   diodes  kept, with every diode's pin taken off its net
# Run: openroad -no_init -no_splash -exit scripts/eco_route_probe.tcl

set root [file join [file dirname [info script]] ..]
foreach name {PROBE PROBE_ODB PROBE_REPORT} {
  if {![info exists ::env($name)]} {
    error "eco_route_probe: $name is not set"
  }
}
set probe $::env(PROBE)
if {$probe ni {none kept pads diodes}} {
  error "eco_route_probe: unknown PROBE $probe"
}
read_db $::env(PROBE_ODB)
source [file join $root flow reroute.tcl]
source [file join $root eco clock_wires.tcl]
source [file join $root flow fastroute.tcl]
set_thread_count 2
remove_fillers
if {$probe ne "none"} {
  record_clock_wires
  keep_clock_wires
}
if {$probe eq "pads"} {
  puts "PROBE via pads lifted: [lift_clock_pads]"
}
if {$probe eq "diodes"} {
  set taken 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *diode* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        $iterm disconnect
        incr taken
      }
    }
  }
  puts "PROBE diode pins taken off their nets: $taken"
}
destroy_other_wires
# The ECO's wrapper would lift the pads for every probe; the router's
# own command runs instead, so that kept and diodes see them.
clock_pads_global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $::env(PROBE_REPORT)
puts "PROBE $probe done"
