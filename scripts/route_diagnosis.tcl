# ============================================================
# route_diagnosis.tcl  Wire, congestion and antenna figures of CHECK_ODB
# ============================================================

# Usage: CHECK_ODB=... [CHECK_SDC=...] [CHECK_VIEWS=...]
#        [DIAG_PATHS=50] [DIAG_SLEW_PINS=50] [DIAG_NET_FILE=...]
#        [DIAG_NETS=...] [DIAG_DRIVERS=...] [DIAG_CONGESTION_REPORTS=...]
#        openroad -exit -threads 3 scripts/route_diagnosis.tcl
# Reads a database with global routes (its guides), the slow corner
# and the project's constraints with propagated clocks, and prints
# the figures of the run record G18. DIAG_NET_FILE receives one line
# per net examined. A missing input ends the run with exit status 1.

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc stop {message} {
  puts "ROUTE DIAGNOSIS FAIL: $message"
  exit 1
}

# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------
foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set root      [file normalize [file join [file dirname [info script]] ..]]
set odb       [setting CHECK_ODB ""]
set sdc       [setting CHECK_SDC $root/constraints/cdec.sdc]
set views     [setting CHECK_VIEWS $root/build/flow/views]
set fastroute $root/flow/fastroute.tcl
set rc        $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set liberty [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
set path_count [setting DIAG_PATHS 50]
set slew_count [setting DIAG_SLEW_PINS 50]

if {$odb eq ""} {
  stop "CHECK_ODB is not set"
}
foreach file [concat [list $odb $sdc $fastroute $rc] $liberty] {
  if {![file exists $file]} {
    stop "missing $file"
  }
}

read_db $odb
foreach file $liberty {
  read_liberty $file
}
set ::clock_tree_built 1
source $sdc
source $rc
source $fastroute

if {![grt::have_routes]} {
  stop "$odb holds no global routes"
}
estimate_parasitics -global_routing
puts "database $odb, corner ss_100C_1v60, wires from the global routes"

# ------------------------------------------------------------
# Geometry
# ------------------------------------------------------------
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set acs ""
foreach region [$block getRegions] {
  if {[$region getName] eq "acs_region"} {
    set box [lindex [$region getBoundaries] 0]
    set acs [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {$acs eq ""} {
  stop "no acs_region in $odb"
}
lassign $acs acs_left acs_bottom acs_right acs_top

# Macro rows by the SRAM wrappers' names
set macro_boxes {}
set rows [dict create north {} middle {} south {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set entry [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  lappend macro_boxes $entry
  switch -regexp -- [$inst getName] {
    {^u_dec}             { dict lappend rows middle $entry }
    {^u_(ring[01]|ir0)/} { dict lappend rows north $entry }
    {^u_(ring[23]|ir1)/} { dict lappend rows south $entry }
  }
}
if {[llength $macro_boxes] != 10} {
  stop "[llength $macro_boxes] macros in $odb, not 10"
}
foreach row {north middle south} {
  set boxes [dict get $rows $row]
  set left 1e9; set bottom 1e9; set right 0; set top 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set left [expr {min($left, $x0)}]; set bottom [expr {min($bottom, $y0)}]
    set right [expr {max($right, $x1)}]; set top [expr {max($top, $y1)}]
  }
  dict set row_box $row [list $left $bottom $right $top]
}
lassign [dict get $row_box middle] middle_left middle_bottom middle_right middle_top
lassign [dict get $row_box north] north_left north_bottom north_right north_top
lassign [dict get $row_box south] south_left south_bottom south_right south_top

set die        [$block getDieArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]
# Keep-out of the fuse bank, as the floorplan makes it
set keepout_left   [expr {$die_width - $die_width / 6.0}]
set keepout_bottom [expr {$die_height - $die_width / 6.0}]

puts [format "ACS region     x %.2f to %.2f, y %.2f to %.2f um" {*}[list $acs_left $acs_right $acs_bottom $acs_top]]
puts [format "channel        y %.2f to %.2f um over the region's width" $acs_top $middle_bottom]
foreach row {north middle south} {
  lassign [dict get $row_box $row] x0 y0 x1 y1
  puts [format "%-6s row     x %.2f to %.2f, y %.2f to %.2f um" $row $x0 $x1 $y0 $y1]
}

# Band of a point in um
proc band {x y} {
  global macro_boxes acs_left acs_right acs_bottom acs_top keepout_left keepout_bottom
  global middle_bottom middle_top north_bottom north_top south_bottom south_top row_box
  if {$x >= $keepout_left && $y >= $keepout_bottom} {
    return keepout
  }
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return macro
    }
  }
  if {$x >= $acs_left && $x < $acs_right} {
    if {$y >= $acs_bottom && $y < $acs_top} {
      return acs
    }
    if {$y >= $acs_top && $y < $middle_bottom} {
      return channel
    }
  }
  foreach row {north middle south} {
    lassign [dict get $row_box $row] x0 y0 x1 y1
    if {$y >= $y0 && $y < $y1} {
      if {$x >= $x0 && $x < $x1} {
        return "$row-gaps"
      }
      return "$row-ends"
    }
  }
  if {$y >= $middle_top && $y < $north_bottom} {
    return upper
  }
  if {$y >= $south_top && $y < $middle_bottom} {
    return lower
  }
  return edge
}
set bands {acs channel upper lower middle-gaps middle-ends north-gaps north-ends south-gaps south-ends edge macro keepout}

# ------------------------------------------------------------
# GCell grid
# ------------------------------------------------------------
set grid      [$block getGCellGrid]
set grid_x    [$grid getGridX]
set grid_y    [$grid getGridY]
set columns   [llength $grid_x]
set gridrows  [llength $grid_y]
set step      [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_um   [um $step]
for {set i 1} {$i < $columns} {incr i} {
  if {[lindex $grid_x $i] != $i * $step} {
    stop "GCell grid is not uniform in x at column $i"
  }
}
for {set j 1} {$j < $gridrows} {incr j} {
  if {[lindex $grid_y $j] != $j * $step} {
    stop "GCell grid is not uniform in y at row $j"
  }
}
puts [format "GCell grid     %d x %d, %.2f um" $columns $gridrows $step_um]

for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $gridrows} {incr j} {
    set cell_band($i,$j) [band [expr {($i + 0.5) * $step_um}] [expr {($j + 0.5) * $step_um}]]
  }
}

set layers {met1 met2 met3 met4}
foreach name $layers {
  set layer_of($name) [$tech findLayer $name]
  set horizontal($name) [expr {[$layer_of($name) getDirection] eq "HORIZONTAL"}]
}
set adjustment [dict create]
set handle [open $fastroute]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_global_routing_layer_adjustment\s+(\S+)\s+(\S+)} $line -> name value]} {
    dict set adjustment $name $value
  }
}
close $handle
foreach name $layers {
  if {![dict exists $adjustment $name]} {
    stop "no layer adjustment for $name in $fastroute"
  }
}

# ------------------------------------------------------------
# Guides
# ------------------------------------------------------------
# Each guide is one route segment widened to whole GCells. Its
# length along the layer's direction, less one GCell, is the wire,
# and each GCell edge it spans is one track of demand.
proc unit_of {name} {
  if {[regexp {^clk(buf|inv)_} $name]} {
    return "clock tree"
  }
  set parts [split $name /]
  if {[llength $parts] < 2} {
    return ""
  }
  if {[lindex $parts 0] in {u_viterbi u_depuncture} && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] /]
  }
  return [lindex $parts 0]
}

# Unit of the driver, or else of most loads. Buffers that repair
# placed at the top level and the antenna diodes belong to no unit.
proc net_unit {net} {
  set votes [dict create]
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match ANTENNA_* $name]} continue
    set unit [unit_of $name]
    if {$unit eq ""} continue
    if {[$iterm isOutputSignal]} {
      return $unit
    }
    dict incr votes $unit
  }
  if {[llength [$net getBTerms]] > 0 && [dict size $votes] == 0} {
    return port
  }
  set best top
  set most 0
  foreach {unit count} $votes {
    if {$count > $most} {
      set best $unit
      set most $count
    }
  }
  return $best
}

set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  lappend signal_nets $net
}

# GCell columns and rows that a guide spans
proc guide_cells {guide} {
  global step columns gridrows
  set box [$guide getBox]
  return [list \
    [expr {[$box xMin] / $step}] \
    [expr {min(($columns - 1), ([$box xMax] - 1) / $step)}] \
    [expr {[$box yMin] / $step}] \
    [expr {min(($gridrows - 1), ([$box yMax] - 1) / $step)}]]
}

foreach name $layers {
  set total_wire($name) 0.0
}
foreach net $signal_nets {
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {$name ni $layers} continue
    lassign [guide_cells $guide] i0 i1 j0 j1
    if {$horizontal($name)} {
      for {set j $j0} {$j <= $j1} {incr j} {
        for {set i $i0} {$i < $i1} {incr i} {
          incr demand($name,$i,$j)
        }
      }
      set total_wire($name) [expr {$total_wire($name) + ($i1 - $i0) * $step_um}]
    } else {
      for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j < $j1} {incr j} {
          incr demand($name,$i,$j)
        }
      }
      set total_wire($name) [expr {$total_wire($name) + ($j1 - $j0) * $step_um}]
    }
  }
}
puts "global-route wire by layer (um):"
foreach name $layers {
  puts [format "  %-5s %12.0f" $name $total_wire($name)]
}

# ------------------------------------------------------------
# Congestion by band
# ------------------------------------------------------------
# capacity and usage are the router's own figures per GCell, as it
# stored them in the database; usage there holds the tracks that
# pins and obstructions take as well as the wires. demand counts
# the GCell edges that the guides cross, the wires alone.
foreach b $bands {
  set cells($b) 0
  foreach name $layers {
    set capacity($b,$name) 0.0
    set usage($b,$name) 0.0
    set wires($b,$name) 0
    set full($b,$name) 0
  }
}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $gridrows} {incr j} {
    set b $cell_band($i,$j)
    incr cells($b)
    foreach name $layers {
      set c [$grid getCapacity $layer_of($name) $i $j]
      set u [$grid getUsage $layer_of($name) $i $j]
      set capacity($b,$name) [expr {$capacity($b,$name) + $c}]
      set usage($b,$name) [expr {$usage($b,$name) + $u}]
      if {$c > 0 && $u >= $c} {
        incr full($b,$name)
      }
      if {[info exists demand($name,$i,$j)]} {
        incr wires($b,$name) $demand($name,$i,$j)
      }
    }
  }
}
puts "congestion by band (router usage/capacity %, full GCells, wire demand/capacity less adjustment %):"
puts [format "  %-12s %6s  %-22s %-22s %-22s %-22s" band gcells met1 met2 met3 met4]
foreach b $bands {
  if {$cells($b) == 0} continue
  set line [format "  %-12s %6d" $b $cells($b)]
  foreach name $layers {
    set available [expr {$capacity($b,$name) * (1.0 - [dict get $adjustment $name])}]
    set used [expr {$capacity($b,$name) > 0 ? 100.0 * $usage($b,$name) / $capacity($b,$name) : 0.0}]
    set wired [expr {$available > 0 ? 100.0 * $wires($b,$name) / $available : 0.0}]
    append line [format "  %5.1f %5d %5.1f      " $used $full($b,$name) $wired]
  }
  puts $line
}

# Overflow that the router reported during its congestion
# iterations (global_route -congestion_report_iter_step), by band
foreach report [setting DIAG_CONGESTION_REPORTS ""] {
  if {![file exists $report]} {
    stop "missing $report"
  }
  set counts [dict create]
  set total 0
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      dict incr counts [band [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
      incr total
    }
  }
  close $handle
  puts "overflow entries in [file tail $report]: $total, by band $counts"
}

# ------------------------------------------------------------
# Midlines of the ACS region
# ------------------------------------------------------------
# Each line is moved to the nearest GCell boundary, so that a guide
# crosses it exactly when it spans GCells on both sides.
proc tracks_between {layer low high} {
  set count 0
  foreach grid [[ord::get_db_block] getTrackGrids] {
    if {[$grid getTechLayer] ne $layer} continue
    set coordinates [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    foreach value $coordinates {
      if {$value >= $low && $value < $high} {
        incr count
      }
    }
  }
  return $count
}

set middle_x [expr {round(($acs_left + $acs_right) / 2.0 / $step_um) * $step}]
set middle_y [expr {round(($acs_bottom + $acs_top) / 2.0 / $step_um) * $step}]
set acs_dbu [list [expr {round($acs_left * $dbu)}] [expr {round($acs_bottom * $dbu)}] \
  [expr {round($acs_right * $dbu)}] [expr {round($acs_top * $dbu)}]]
foreach name $layers {
  set crossing($name,acs) 0
  set crossing($name,other) 0
  set crossing_nets($name) {}
}
foreach net $signal_nets {
  set owner [expr {[string match u_viterbi/u_acs* [net_unit $net]] || [string match u_viterbi/u_branch* [net_unit $net]] ? "acs" : "other"}]
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {$name ni $layers} continue
    set box [$guide getBox]
    if {$horizontal($name)} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] < $middle_x && [$box xMax] > $middle_x && $centre >= [lindex $acs_dbu 1] && $centre < [lindex $acs_dbu 3]} {
        incr crossing($name,$owner)
      }
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMin] < $middle_y && [$box yMax] > $middle_y && $centre >= [lindex $acs_dbu 0] && $centre < [lindex $acs_dbu 2]} {
        incr crossing($name,$owner)
      }
    }
  }
}
puts [format "midlines: vertical at x %.2f um (region height %.2f um), horizontal at y %.2f um (region width %.2f um)" \
  [um $middle_x] [expr {$acs_top - $acs_bottom}] [um $middle_y] [expr {$acs_right - $acs_left}]]
puts [format "  %-5s %-10s %7s %12s %10s %10s %8s %8s %8s" layer line tracks "less adjust" "router cap" "free cap" "ACS nets" other "use %"]
set column_index [expr {$middle_x / $step}]
set row_index    [expr {$middle_y / $step}]
foreach name $layers {
  set layer $layer_of($name)
  if {$horizontal($name)} {
    set tracks [tracks_between $layer [lindex $acs_dbu 1] [lindex $acs_dbu 3]]
    set router_capacity 0.0
    set router_free 0.0
    for {set j [expr {[lindex $acs_dbu 1] / $step}]} {$j < [lindex $acs_dbu 3] / $step} {incr j} {
      set c [$grid getCapacity $layer $column_index $j]
      set router_capacity [expr {$router_capacity + $c}]
      set router_free [expr {$router_free + $c - [$grid getUsage $layer $column_index $j]}]
    }
    set line vertical
  } else {
    set tracks [tracks_between $layer [lindex $acs_dbu 0] [lindex $acs_dbu 2]]
    set router_capacity 0.0
    set router_free 0.0
    for {set i [expr {[lindex $acs_dbu 0] / $step}]} {$i < [lindex $acs_dbu 2] / $step} {incr i} {
      set c [$grid getCapacity $layer $i $row_index]
      set router_capacity [expr {$router_capacity + $c}]
      set router_free [expr {$router_free + $c - [$grid getUsage $layer $i $row_index]}]
    }
    set line horizontal
  }
  set supply [expr {$tracks * (1.0 - [dict get $adjustment $name])}]
  set crossed [expr {$crossing($name,acs) + $crossing($name,other)}]
  puts [format "  %-5s %-10s %7d %12.0f %10.0f %10.0f %8d %8d %8.1f" $name $line $tracks $supply \
    $router_capacity $router_free $crossing($name,acs) $crossing($name,other) [expr {100.0 * $crossed / $supply}]]
}

# ------------------------------------------------------------
# Timing, slew and capacitance
# ------------------------------------------------------------
set scene [sta::cmd_scene]
set wire_capacitance 0.0
foreach net [get_nets *] {
  set wire_capacitance [expr {$wire_capacitance + [$net wire_capacitance $scene max]}]
  set sta_net([sta::sta_to_db_net $net]) $net
}
report_worst_slack -max -digits 3
report_tns -digits 3
puts "slew violations [sta::max_slew_violation_count]"
puts "capacitance violations [sta::max_capacitance_violation_count]"
puts [format "total wire capacitance %.1f pF" [expr {$wire_capacitance * 1e12}]]

# ------------------------------------------------------------
# Nets of the worst paths and slews
# ------------------------------------------------------------
proc net_record {net} {
  global step step_um layers horizontal columns gridrows
  set left 1e12; set bottom 1e12; set right -1e12; set top -1e12
  set pins 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set left [expr {min($left, $x)}]; set right [expr {max($right, $x)}]
    set bottom [expr {min($bottom, $y)}]; set top [expr {max($top, $y)}]
    incr pins
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set left [expr {min($left, $x)}]; set right [expr {max($right, $x)}]
    set bottom [expr {min($bottom, $y)}]; set top [expr {max($top, $y)}]
    incr pins
  }
  set hpwl [expr {[um [expr {$right - $left}]] + [um [expr {$top - $bottom}]]}]
  # Wire outside the pins' box, widened by one GCell, is detour
  set outer [list [expr {$left - $step}] [expr {$bottom - $step}] [expr {$right + $step}] [expr {$top + $step}]]
  set length 0.0
  set by_layer [dict create]
  set detour [dict create]
  set spread [dict create]
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {$name ni $layers} continue
    lassign [guide_cells $guide] i0 i1 j0 j1
    if {$horizontal($name)} {
      set span [expr {($i1 - $i0) * $step_um}]
      for {set i $i0} {$i < $i1} {incr i} {
        set x [expr {($i + 1) * $step}]
        set y [expr {($j0 + 0.5) * $step}]
        dict incr spread [band [um $x] [um $y]]
        if {$x < [lindex $outer 0] || $x > [lindex $outer 2] || $y < [lindex $outer 1] || $y > [lindex $outer 3]} {
          dict incr detour [band [um $x] [um $y]]
        }
      }
    } else {
      set span [expr {($j1 - $j0) * $step_um}]
      for {set j $j0} {$j < $j1} {incr j} {
        set x [expr {($i0 + 0.5) * $step}]
        set y [expr {($j + 1) * $step}]
        dict incr spread [band [um $x] [um $y]]
        if {$x < [lindex $outer 0] || $x > [lindex $outer 2] || $y < [lindex $outer 1] || $y > [lindex $outer 3]} {
          dict incr detour [band [um $x] [um $y]]
        }
      }
    }
    set length [expr {$length + $span}]
    dict set by_layer $name [expr {[dict exists $by_layer $name] ? [dict get $by_layer $name] + $span : $span}]
  }
  set centre_band [band [um [expr {($left + $right) / 2}]] [um [expr {($bottom + $top) / 2}]]]
  return [list $pins $hpwl $length $by_layer $detour $centre_band $spread]
}

proc layer_text {by_layer} {
  set text {}
  foreach name {met1 met2 met3 met4} {
    if {[dict exists $by_layer $name]} {
      lappend text [format "%s:%.0f" $name [dict get $by_layer $name]]
    }
  }
  return [join $text ,]
}

proc detour_text {detour} {
  set text {}
  foreach {band gcells} $detour {
    lappend text [format "%s:%.0f" $band [expr {$gcells * $::step_um}]]
  }
  return [join $text ,]
}

set path_nets [dict create]
# Worst endpoints over every path group
set path_ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1] {
  lappend path_ends [list [$path_end slack] $path_end]
}
if {[llength $path_ends] == 0} {
  stop "no setup path found"
}
set path_ends [lrange [lsort -real -index 0 $path_ends] 0 [expr {$path_count - 1}]]
set path_ends [lmap entry $path_ends {lindex $entry 1}]
set rank 0
foreach path_end $path_ends {
  incr rank
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set name [get_full_name $net]
    if {![dict exists $path_nets $name]} {
      dict set path_nets $name $rank
    }
  }
}
puts [format "worst %d setup paths: slack %.3f to %.3f ns, %d nets" [llength $path_ends] \
  [expr {[[lindex $path_ends 0] slack] * 1e9}] [expr {[[lindex $path_ends end] slack] * 1e9}] [dict size $path_nets]]

# Slew pins in the report's order; diode pins repeat their net's slew
set slew_file [file join [setting DIAG_WORK_DIR /tmp] route_diagnosis_slew_[pid].txt]
sta::redirect_file_begin $slew_file
report_check_types -max_slew -violators -digits 3
sta::redirect_file_end
set slew_nets [dict create]
set slew_pins 0
set handle [open $slew_file]
foreach line [split [read $handle] \n] {
  if {$slew_pins >= $slew_count} break
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} continue
  if {[string match ANTENNA_* $pin]} continue
  incr slew_pins
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net eq ""} continue
  set name [get_full_name $net]
  if {![dict exists $slew_nets $name]} {
    dict set slew_nets $name $slew
  }
}
close $handle
file delete $slew_file
puts "worst $slew_pins slew pins (diode pins left out): [dict size $slew_nets] nets"

set net_file [setting DIAG_NET_FILE ""]
set net_out [expr {$net_file ne "" ? [open $net_file w] : ""}]
foreach {set_name set_nets} [list path $path_nets slew $slew_nets] {
  set sum_hpwl 0.0
  set sum_length 0.0
  set layer_sum [dict create]
  set detour_sum [dict create]
  set detoured 0
  set examined 0
  foreach name [dict keys $set_nets] {
    set db_net [sta::sta_to_db_net [get_nets $name]]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} continue
    lassign [net_record $db_net] pins hpwl length by_layer detour centre_band
    incr examined
    set sum_hpwl [expr {$sum_hpwl + $hpwl}]
    set sum_length [expr {$sum_length + $length}]
    foreach {layer value} $by_layer {
      dict set layer_sum $layer [expr {[dict exists $layer_sum $layer] ? [dict get $layer_sum $layer] + $value : $value}]
    }
    if {[dict size $detour] > 0} {
      incr detoured
    }
    foreach {band gcells} $detour {
      dict incr detour_sum $band $gcells
    }
    set capacitance [expr {[[get_nets $name] wire_capacitance $scene max] * 1e12}]
    if {$net_out ne ""} {
      puts $net_out [format "%s %s rank %s pins %d hpwl %.0f routed %.0f ratio %.2f wire_pf %.3f centre %s layers %s detour %s" \
        $set_name $name [dict get $set_nets $name] $pins $hpwl $length \
        [expr {$hpwl > 0 ? $length / $hpwl : 0.0}] $capacitance $centre_band [layer_text $by_layer] [detour_text $detour]]
    }
  }
  puts [format "%s nets: %d signal nets, half-perimeter %.0f um, routed %.0f um, ratio %.2f, %d with wire outside their pins' box" \
    $set_name $examined $sum_hpwl $sum_length [expr {$sum_hpwl > 0 ? $sum_length / $sum_hpwl : 0.0}] $detoured]
  puts "  routed by layer (um): [layer_text $layer_sum]"
  puts "  outside the pins' box by band (um): [detour_text $detour_sum]"
}
if {$net_out ne ""} {
  close $net_out
}

# ------------------------------------------------------------
# Detours over the whole design
# ------------------------------------------------------------
# A net counts as detoured when its route is at least twice its
# half-perimeter and 100 um longer.
set all_detour [dict create]
set all_length 0.0
set all_hpwl 0.0
set detoured_nets 0
set detoured_excess 0.0
set edge_nets 0
foreach net $signal_nets {
  lassign [net_record $net] pins hpwl length by_layer detour centre_band spread
  set all_length [expr {$all_length + $length}]
  set all_hpwl [expr {$all_hpwl + $hpwl}]
  if {$length >= 2.0 * $hpwl && $length >= $hpwl + 100.0} {
    incr detoured_nets
    set detoured_excess [expr {$detoured_excess + $length - $hpwl}]
    foreach {key value} $detour {
      dict incr all_detour $key $value
    }
    if {[dict exists $detour edge]} {
      incr edge_nets
    }
  }
}
puts [format "all %d signal nets: half-perimeter %.0f um, routed %.0f um, ratio %.2f" \
  [llength $signal_nets] $all_hpwl $all_length [expr {$all_length / $all_hpwl}]]
puts [format "  %d nets detoured (route >= 2 x half-perimeter + 100 um), %.0f um beyond their half-perimeter, %d of them along the die edge" \
  $detoured_nets $detoured_excess $edge_nets]
puts "  their wire outside the pins' box by band (um): [detour_text $all_detour]"

# ------------------------------------------------------------
# Clock nets, named nets and driver groups
# ------------------------------------------------------------
proc add_to {dictionary_name values} {
  upvar $dictionary_name target
  foreach {key value} $values {
    dict set target $key [expr {[dict exists $target $key] ? [dict get $target $key] + $value : $value}]
  }
}

set clock_hpwl 0.0
set clock_length 0.0
set clock_count 0
set clock_worst ""
set clock_worst_capacitance 0.0
set clock_detoured {}
foreach net $signal_nets {
  if {[$net getSigType] ne "CLOCK"} continue
  lassign [net_record $net] pins hpwl length
  incr clock_count
  if {$length >= 2.0 * $hpwl && $length >= $hpwl + 100.0} {
    lappend clock_detoured [format "%s %.0f/%.0f" [$net getName] $length $hpwl]
  }
  set clock_hpwl [expr {$clock_hpwl + $hpwl}]
  set clock_length [expr {$clock_length + $length}]
  set capacitance [expr {[$sta_net($net) wire_capacitance $scene max] * 1e12}]
  if {$capacitance > $clock_worst_capacitance} {
    set clock_worst_capacitance $capacitance
    set clock_worst [$net getName]
  }
}
puts [format "clock nets: %d, half-perimeter %.0f um, routed %.0f um, ratio %.2f, largest wire %.3f pF on %s" \
  $clock_count $clock_hpwl $clock_length [expr {$clock_hpwl > 0 ? $clock_length / $clock_hpwl : 0.0}] \
  $clock_worst_capacitance $clock_worst]
puts "  detoured clock nets (routed/half-perimeter um): [llength $clock_detoured] [join $clock_detoured {, }]"

set named [setting DIAG_NETS {clknet_0_u_viterbi/u_acs/decision_clk clknet_1_0_0_u_viterbi/u_acs/decision_clk clknet_1_1_0_u_viterbi/u_acs/decision_clk}]
foreach name $named {
  set named_net [get_nets -quiet $name]
  if {$named_net eq ""} {
    stop "no net $name"
  }
  lassign [net_record [sta::sta_to_db_net $named_net]] pins hpwl length by_layer detour centre_band spread
  puts [format "net %s: %d pins, half-perimeter %.0f um, routed %.0f um, wire %.3f pF, layers %s, by band %s" \
    $name $pins $hpwl $length [expr {[$named_net wire_capacitance $scene max] * 1e12}] [layer_text $by_layer] [detour_text $spread]]
}

foreach pattern [setting DIAG_DRIVERS {u_viterbi/u_acs/decisions*}] {
  set count 0
  set group_hpwl 0.0
  set group_length 0.0
  set group_capacitance 0.0
  set group_spread [dict create]
  set group_detour [dict create]
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      lassign [net_record $net] pins hpwl length by_layer detour centre_band spread
      incr count
      set group_hpwl [expr {$group_hpwl + $hpwl}]
      set group_length [expr {$group_length + $length}]
      set group_capacitance [expr {$group_capacitance + [$sta_net($net) wire_capacitance $scene max] * 1e12}]
      add_to group_spread $spread
      add_to group_detour $detour
    }
  }
  puts [format "nets driven by %s: %d, half-perimeter %.0f um, routed %.0f um, wire %.2f pF" \
    $pattern $count $group_hpwl $group_length $group_capacitance]
  puts "  routed by band (um): [detour_text $group_spread]"
  puts "  outside the pins' box by band (um): [detour_text $group_detour]"
}

# ------------------------------------------------------------
# Antenna diodes
# ------------------------------------------------------------
set diodes_on [dict create]
set diode_count 0
foreach inst [$block getInsts] {
  if {![string match *diode* [[$inst getMaster] getName]]} continue
  incr diode_count
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict incr diodes_on [$net getName]
    }
  }
}
set by_unit [dict create]
set most 0
set most_net ""
foreach {name count} $diodes_on {
  set unit [net_unit [$block findNet $name]]
  dict incr by_unit $unit $count
  dict incr nets_by_unit $unit
  if {$count > $most} {
    set most $count
    set most_net $name
  }
}
puts "diodes $diode_count on [dict size $diodes_on] nets, at most $most on $most_net"
foreach unit [lsort [dict keys $by_unit]] {
  puts [format "  %-28s %5d diodes on %4d nets" $unit [dict get $by_unit $unit] [dict get $nets_by_unit $unit]]
}

# ------------------------------------------------------------
# Antenna check
# ------------------------------------------------------------
set antenna_file [file join [setting DIAG_WORK_DIR /tmp] route_diagnosis_antenna_[pid].txt]
check_antennas -report_file $antenna_file
set violating_nets [dict create]
set violating_pins 0
set sram_pins 0
set layer_hits [dict create]
set handle [open $antenna_file]
set net ""
set pin ""
set pin_counted 0
foreach line [split [read $handle] \n] {
  if {[regexp {^Net:\s+(\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
    set pin_counted 0
  } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
  } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
    dict set violating_nets $net 1
    if {!$pin_counted} {
      set pin_counted 1
      incr violating_pins
      if {[string match sky130_sram* $master]} {
        incr sram_pins
      }
      dict incr layer_hits $layer
    }
  }
}
close $handle
file delete $antenna_file
puts "antenna report: [dict size $violating_nets] nets, $violating_pins pins over the ratio, $sram_pins of them SRAM pins"
puts "  first violating layer of each pin: $layer_hits"

set long_layer [dict create]
set long_sum [dict create]
set violating_units [dict create]
foreach name [dict keys $violating_nets] {
  set db_net [$block findNet $name]
  if {$db_net eq "NULL"} continue
  dict incr violating_units [net_unit $db_net]
  lassign [net_record $db_net] pins hpwl length by_layer detour centre_band
  set longest ""
  set longest_length -1
  foreach {layer value} $by_layer {
    dict set long_sum $layer [expr {[dict exists $long_sum $layer] ? [dict get $long_sum $layer] + $value : $value}]
    if {$value > $longest_length} {
      set longest $layer
      set longest_length $value
    }
  }
  if {$longest ne ""} {
    dict incr long_layer $longest
  }
  if {$net_file ne ""} {
    set net_out [open $net_file a]
    puts $net_out [format "antenna %s pins %d hpwl %.0f routed %.0f diodes %d centre %s layers %s" $name $pins $hpwl $length \
      [expr {[dict exists $diodes_on $name] ? [dict get $diodes_on $name] : 0}] $centre_band [layer_text $by_layer]]
    close $net_out
  }
}
puts "  longest layer of each violating net: $long_layer"
puts "  routed by layer over those nets (um): [layer_text $long_sum]"
puts "  by driving unit: $violating_units"
if {$net_file ne ""} {
  puts "net lines written to $net_file"
}
puts "ROUTE DIAGNOSIS DONE"
