# ============================================================
# handoff_check_lib.tcl  Timing model of one corner in OpenSTA
# ============================================================

set corner   $::env(HANDOFF_CORNER)
set folder   $::env(HANDOFF_OUT)
set library  cdec_$corner
set failures 0

proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}

read_liberty $folder/cdec_$corner.lib
set cell [get_lib_cells -quiet $library/cdec]
if {$cell eq ""} {
  puts "FAIL  no cell cdec in library $library"
  puts "HANDOFF LIB FAIL $corner"
  exit 1
}

# ------------------------------------------------------------
# Ports
# ------------------------------------------------------------
# The ports of the model must be the block's signal ports, each
# with the direction that the abstract gives it.
set lef_direction [dict create]
set channel [open $folder/cdec.lef]
while {[gets $channel line] >= 0} {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
  } elseif {[regexp {^    DIRECTION (\S+) ;} $line -> direction]} {
    dict set lef_direction $pin [string tolower $direction]
  } elseif {[regexp {^    USE (POWER|GROUND) ;} $line]} {
    dict unset lef_direction $pin
  } elseif {$line eq "  OBS"} {
    break
  }
}
close $channel

set model_direction [dict create]
foreach pin [get_lib_pins $library/cdec/*] {
  if {[$pin is_bus]} continue
  dict set model_direction [get_name $pin] [sta::liberty_port_direction $pin]
}
foreach name [lsort [dict keys $lef_direction]] {
  if {![dict exists $model_direction $name]} {
    fail "port $name is not in the model"
  } elseif {[dict get $model_direction $name] ne [dict get $lef_direction $name]} {
    fail "port $name is [dict get $model_direction $name] in the model, [dict get $lef_direction $name] in the abstract"
  }
}
foreach name [dict keys $model_direction] {
  if {![dict exists $lef_direction $name]} {
    fail "the model has a signal port $name that the abstract lacks"
  }
}
puts "ports      [dict size $model_direction] in the model, [dict size $lef_direction] signal pins in the abstract"

# ------------------------------------------------------------
# Arcs
# ------------------------------------------------------------
# Each port's arcs by role and clock. Ports of the register port
# are timed to reg_clk, the others to clk.
set arcs_of [dict create]
foreach arcs [$cell timing_arc_sets] {
  set to [[$arcs to] bus_name]
  set from [expr {[$arcs from] eq "NULL" ? "" : [[$arcs from] bus_name]}]
  dict lappend arcs_of $to "[$arcs role] $from"
}

proc expected_clock {port} {
  if {[string match reg_* $port]} { return reg_clk }
  return clk
}

set no_arcs $::env(HANDOFF_NO_ARCS)
set summary [dict create]
foreach name [lsort -dictionary [dict keys $model_direction]] {
  set group [regsub {\[[0-9]+\]$} $name {[*]}]
  set arcs [expr {[dict exists $arcs_of $name] ? [lsort -unique [dict get $arcs_of $name]] : {}}]
  dict lappend summary "$group | [join $arcs {, }]" $name
  set listed [expr {$name in $no_arcs}]
  if {$name in {clk reg_clk}} {
    if {[lsearch -glob $arcs "max clock tree path*"] < 0} {
      fail "clock $name has no insertion delay"
    }
    continue
  }
  if {$listed} {
    if {[llength $arcs]} { fail "port $name is listed without arcs, but has $arcs" }
    continue
  }
  if {![llength $arcs]} {
    fail "port $name has no arc"
    continue
  }
  set wanted [expr {[string match scan_* $name] ? "*" : [expected_clock $name]}]
  foreach arc $arcs {
    if {![string match "* $wanted" $arc]} {
      fail "port $name has arc $arc, expected $wanted"
    }
  }
  set roles [lmap arc $arcs { lrange $arc 0 end-1 }]
  if {[dict get $model_direction $name] eq "output" && "Reg Clk to Q" ni $roles} {
    fail "output $name has no clock-to-output arc"
  }
  if {[dict get $model_direction $name] eq "input" && "setup" ni $roles} {
    fail "input $name has no setup arc"
  }
}
puts "arcs by port group:"
dict for {key names} $summary {
  lassign [split $key |] group arcs
  puts [format "  %-18s %3d  %s" [string trim $group] [llength $names] [expr {[string trim $arcs] eq "" ? "none" : [string trim $arcs]}]]
}

# ------------------------------------------------------------
# Model against flat timing
# ------------------------------------------------------------
# The block as the one cell of a top, with undriven clocks and
# unloaded outputs at its pins. The flat arrivals were taken in the
# model's own session, from the same SDC less its input drivers and
# output loads.
# Clocks must be propagated: with ideal ones the model takes its
# insertion delay off every arc.
set ports [concat clk reg_clk $::env(HANDOFF_COMPARE_PORTS)]
set wrapper $folder/log/handoff_top_$corner.v
set channel [open $wrapper w]
puts $channel "module handoff_top ([join $ports {, }]);"
puts $channel "  input clk, reg_clk;"
puts $channel "  output [join $::env(HANDOFF_COMPARE_PORTS) {, }];"
puts $channel "  cdec u_block ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design handoff_top

# The model carries no derate, so the chip applies the block's own
# on-chip variation to its arcs, as the flat run did to the cells
# and wires inside. The two global derates come from the func
# mode's SDC that the flat arrivals were taken with.
set derates [dict create]
set channel [open $folder/cdec_func.sdc]
while {[gets $channel line] >= 0} {
  if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} [string trim $line] -> side value]} {
    dict set derates $side $value
  }
}
close $channel
foreach side {early late} {
  if {![dict exists $derates $side]} {
    puts "FAIL  no global $side derate in $folder/cdec_func.sdc"
    puts "HANDOFF LIB FAIL $corner"
    exit 1
  }
  set_timing_derate -$side [dict get $derates $side]
}
puts "derates    early [dict get $derates early], late [dict get $derates late], from the func mode's SDC"

create_clock -name clk     -period 12.82 [get_ports clk]
create_clock -name reg_clk -period 25.0  [get_ports reg_clk]
set_propagated_clock [all_clocks]
foreach port $::env(HANDOFF_COMPARE_PORTS) {
  set_output_delay 0 -clock [expected_clock $port] [get_ports $port]
}

# The model holds one clock-to-output table for each arc, the late
# one, so its early arrivals are reported but not judged. Each late
# arrival may differ from flat timing by 3% or 60 ps.
set tolerance 0.03
set floor     0.060
set channel [open $folder/cdec_$corner.flat.txt]
puts "arc                           flat     model  difference (ns)"
while {[gets $channel line] >= 0} {
  lassign $line port side edge clock flat
  set ends [find_timing_paths -path_delay $side -${edge}_to [get_ports $port]]
  if {![llength $ends]} {
    fail "no $side path to $port in the model"
    continue
  }
  set model [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
  set difference [expr {$model - $flat}]
  set judged [expr {$side eq "max" ? "" : "  not judged"}]
  puts [format "  %-24s %8.4f  %8.4f  %+8.4f%s" "$clock>$port $side $edge" $flat $model $difference $judged]
  if {$side eq "max" && abs($difference) > max($floor, $tolerance * $flat)} {
    fail "$clock to $port, $side $edge: model $model ns against flat $flat ns"
  }
}
close $channel

puts [expr {$failures ? "HANDOFF LIB FAIL $corner" : "HANDOFF LIB PASS $corner"}]
