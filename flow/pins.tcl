# ============================================================
# pins.tcl  Port pins by edge and interface
# ============================================================

# This file is sourced by floorplan.tcl once the macro rows are
# placed, and uses its outline, row and keep-out figures.

# Ports whose names match one of the patterns, buses in bit order
proc port_names {args} {
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      if {[regexp "^${pattern}(\\\[\[0-9\]+\\\])?\$" $name]} {
        lappend found $name
      }
    }
    if {![llength $found]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Places pins along one edge from a start point, step apart
proc place_edge {names edge start step} {
  upvar die_width die_width die_height die_height
  set position $start
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer met3 -location [list 0 $position] -pin_size {2.0 0.3} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer met3 -location [list $die_width $position] -pin_size {2.0 0.3} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer met2 -location [list $position 0] -pin_size {0.3 2.0} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
  return $position
}

set horizontal_step 5.44
set vertical_step   4.60

# ------------------------------------------------------------
# West edge: equalizers
# ------------------------------------------------------------
# Carrier 0 above the middle of the west region, carrier 1 below.
set west_middle [expr {($south_top + $north_bottom) / 2.0}]
foreach carrier {0 1} {
  set names [port_names eq${carrier}_valid eq${carrier}_ready eq${carrier}_first eq${carrier}_last \
    eq${carrier}_ctx eq${carrier}_burst eq${carrier}_cs eq${carrier}_rlc eq${carrier}_soft]
  set span [expr {[llength $names] * $horizontal_step}]
  if {$carrier == 0} {
    place_edge $names west [expr {$west_middle + 20.0}] $horizontal_step
  } else {
    place_edge $names west [expr {$west_middle - 20.0 - $span}] $horizontal_step
  }
}

# ------------------------------------------------------------
# East edge: link controller, below the keep-out
# ------------------------------------------------------------
set names [port_names dec_valid dec_ready dec_first dec_last dec_data]
set span  [expr {[llength $names] * $horizontal_step}]
set east_middle [expr {($middle_top + $keepout_low) / 2.0}]
place_edge $names east [expr {$east_middle - $span / 2.0}] $horizontal_step

# ------------------------------------------------------------
# South edge: clock and reset between the south macros
# ------------------------------------------------------------
set left_box  [[dict get $macros u_ring3] getBBox]
set right_box [[dict get $macros u_ir1] getBBox]
set gap_middle [expr {([microns [$left_box xMax]] + [microns [$right_box xMin]]) / 2.0}]
place_edge [port_names clk rst_n] south [expr {$gap_middle - $vertical_step * 2}] [expr {$vertical_step * 4}]

# ------------------------------------------------------------
# South edge: register port and scan, east of the south row
# ------------------------------------------------------------
set names [port_names reg_clk reg_rst_n reg_req reg_we reg_ack reg_addr reg_wdata reg_rdata \
  scan_en scan_mode scan_in scan_out]
set start [expr {$south_east + $channel + 20.0}]
set end   [place_edge $names south $start $vertical_step]
if {$end > $core_right} {
  error "pins: register and scan pins run [expr {$end - $core_right}] um past the core"
}
