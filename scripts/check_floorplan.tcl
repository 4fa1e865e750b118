# ============================================================
# check_floorplan.tcl  Floorplan rules on a placed database
# ============================================================

# Usage: CHECK_ODB=build/flow/.../3_place.odb openroad -exit scripts/check_floorplan.tcl
# Ends with FLOORPLAN PASS, or FLOORPLAN FAIL and exit status 1.

set failures 0

proc result {verdict name message} {
  global failures
  puts [format "%-4s %-22s %s" $verdict $name $message]
  if {$verdict ne "PASS"} {
    incr failures
  }
}

proc check {name condition message} {
  result [expr {$condition ? "PASS" : "FAIL"}] $name $message
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {a0 a1 b0 b1} {
  return [expr {$a0 < $b1 && $b0 < $a1}]
}

proc box_overlaps {box area} {
  lassign $area x0 y0 x1 y1
  return [expr {[overlaps [$box xMin] [$box xMax] $x0 $x1] && [overlaps [$box yMin] [$box yMax] $y0 $y1]}]
}

# Layer and box of every routed shape of a net
proc wire_boxes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  # The wire's paths, shape by shape. dbWire getShape takes no
  # shape argument in this OpenROAD (26Q2) and returns none that can
  # be read, so the path iterator walks the wire.
  set boxes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape getBox]]
      }
    }
  }
  return $boxes
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FLOORPLAN FAIL: no database to check (CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set channel          [setting MACRO_CHANNEL 60.0]
set utilization_max  [setting UTILIZATION_MAX 47.0]
set grid             6.9
set above            0.8
set above_tolerance  0.3

# ------------------------------------------------------------
# Outline and keep-out
# ------------------------------------------------------------
set die         [$block getDieArea]
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set core        [$block getCoreArea]
set keepout_side [expr {round($die_width / 6.0 * $dbu)}]
set keepout [list [expr {[$die xMax] - $keepout_side}] [expr {[$die yMax] - $keepout_side}] [$die xMax] [$die yMax]]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

check outline_ratio [expr {abs($die_width / $die_height - 1.3) < 0.002}] \
  [format "die %.2f x %.2f um, ratio %.4f" $die_width $die_height [expr {$die_width / $die_height}]]

set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 \
      && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
    set blocked 1
  }
}
check keepout_placement $blocked [format "hard placement blockage over the %.1f um keep-out" [microns $keepout_side]]

set unobstructed {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 \
        && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend unobstructed [$layer getName]
  }
}
check keepout_obstruction [expr {![llength $unobstructed]}] \
  [expr {[llength $unobstructed] ? "no obstruction on $unobstructed" : "obstruction on every routing layer"}]

set intruders {}
foreach inst [$block getInsts] {
  if {[box_overlaps [$inst getBBox] $keepout]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[box_overlaps [$row getBBox] $keepout]} {
    lappend intruders "row [$row getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[box_overlaps $box $keepout]} {
        lappend intruders "[$net getName] strap"
        break
      }
    }
  }
  foreach shape [wire_boxes $net] {
    if {[box_overlaps [lindex $shape 1] $keepout]} {
      lappend intruders "[$net getName] wire"
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[box_overlaps $box $keepout]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
check keepout_empty [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] objects inside, first [lrange $intruders 0 4]" : "no cell, row, strap or pin inside"}]

# ------------------------------------------------------------
# Utilization
# ------------------------------------------------------------
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    # fill, which the final stage puts in every free site
    continue
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cut_x [expr {max(0, [$core xMax] - $keepout_x0)}]
set cut_y [expr {max(0, [$core yMax] - $keepout_y0)}]
set available [expr {$core_area - [microns $cut_x] * [microns $cut_y]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $available}]
check utilization [expr {$utilization <= $utilization_max}] [format \
  "%.1f%% (cells %.0f, taps %.0f, macros %.0f um2 over %.0f um2), limit %.1f%%" \
  $utilization $cell_area $tap_area $macro_area $available $utilization_max]

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------
# Edge and layer of each port, from the first box of its first pin
proc pin_place {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return [list none none 0 0]
  }
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    set edge inside
  }
  return [list $edge $layer $x $y]
}

set misplaced {}
set counts [dict create west 0 east 0 south 0 north 0]
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [pin_place $bterm] edge layer x y
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "met5" || ([$box xMin] != [$die xMin] && [$box xMax] != [$die xMax])} {
          lappend misplaced "$name supply pin off the met5 strap ends"
        }
        incr supply_pins
      }
    }
    continue
  }
  if {[regexp {^eq[01]_} $name]} {
    set wanted {west met3}
  } elseif {[regexp {^dec_} $name]} {
    set wanted {east met3}
    if {$y > $keepout_y0} {
      lappend misplaced "$name beside the keep-out"
    }
  } else {
    set wanted {south met2}
  }
  if {$edge ne "north" && [dict exists $counts $edge]} {
    dict incr counts $edge
  }
  if {[list $edge $layer] ne $wanted} {
    lappend misplaced "$name on $edge $layer"
  }
}
check pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? \
  "[llength $misplaced] wrong, first [lrange $misplaced 0 3]" : \
  "west [dict get $counts west], east [dict get $counts east], south [dict get $counts south], $supply_pins supply pins at strap ends"}]
check pin_counts [expr {[dict get $counts west] == 96 && [dict get $counts east] == 36 && [dict get $counts south] == 97}] \
  "west [dict get $counts west] of 96, east [dict get $counts east] of 36, south [dict get $counts south] of 97"
check supply_pins [expr {$supply_pins > 0}] "$supply_pins met5 supply pins"

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^(u_[a-z]+[0-9])[/.]u_macro$} [$inst getName] -> wrapper]} {
    dict set macros $wrapper $inst
  }
}
set rows [dict create \
  north  {u_ring0 u_ring1 u_ir0} \
  middle {u_dec0 u_dec1 u_dec2 u_dec3} \
  south  {u_ring2 u_ring3 u_ir1}]
set orientation [dict create north R0 middle R0 south MX]

set missing {}
dict for {row names} $rows {
  foreach name $names {
    if {![dict exists $macros $name]} {
      lappend missing $name
    }
  }
}
check macros_found [expr {![llength $missing] && [dict size $macros] == 10}] \
  [expr {[llength $missing] ? "missing $missing" : "ten SRAMs under their wrappers"}]
if {[llength $missing]} {
  puts "FLOORPLAN FAIL"
  exit 1
}

proc bbox_microns {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set wrong {}
dict for {row names} $rows {
  foreach name $names {
    set inst [dict get $macros $name]
    if {[$inst getOrient] ne [dict get $orientation $row]} {
      lappend wrong "$name [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend wrong "$name [$inst getPlacementStatus]"
    }
  }
  set previous ""
  foreach name $names {
    lassign [bbox_microns [dict get $macros $name]] x0
    if {$previous ne "" && $x0 <= $previous} {
      lappend wrong "$name out of west-to-east order"
    }
    set previous $x0
  }
}
check macro_orientation [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? $wrong : "north and middle R0, south MX, all fixed, in order"}]

# Outer rows one channel from the core edges, since the tied-off
# port 1 puts pins on their outer faces, and the middle row in the
# east part
set wrong {}
set core_top    [microns [$core yMax]]
set core_bottom [microns [$core yMin]]
set channel     [setting MACRO_CHANNEL 60.0]
foreach name [dict get $rows north] {
  lassign [bbox_microns [dict get $macros $name]] x0 y0 x1 y1
  if {$core_top - $y1 < $channel || $core_top - $y1 > $channel + 6.9} {
    lappend wrong "$name top [format %.2f $y1] against core top [format %.2f $core_top]"
  }
}
foreach name [dict get $rows south] {
  lassign [bbox_microns [dict get $macros $name]] x0 y0 x1 y1
  if {$y0 - $core_bottom < $channel || $y0 - $core_bottom > $channel + 6.9} {
    lappend wrong "$name bottom [format %.2f $y0] against core bottom [format %.2f $core_bottom]"
  }
}
lassign [bbox_microns [dict get $macros u_dec0]] middle_west
set north_bottom [lindex [bbox_microns [dict get $macros u_ring0]] 1]
set south_top    [lindex [bbox_microns [dict get $macros u_ring2]] 3]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [bbox_microns $inst] x0 y0 x1 y1
  if {$y1 > $south_top + 1 && $y0 < $north_bottom - 1 && $x0 < $middle_west} {
    lappend wrong "[$inst getName] in the west region"
  }
}
check macro_rows [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? $wrong : "outer rows one channel from the core edges, west region free of macros"}]

# Top edges about 0.8 um above a multiple of 6.9 um
set wrong {}
dict for {name inst} $macros {
  lassign [bbox_microns $inst] x0 y0 x1 y1
  set offset [expr {$y1 - floor($y1 / $grid) * $grid}]
  if {abs($offset - $above) > $above_tolerance} {
    lappend wrong [format "%s top %.2f (+%.2f)" $name $y1 $offset]
  }
}
check macro_top_edges [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? $wrong : "every top edge $above um above a multiple of $grid um"}]

# ------------------------------------------------------------
# Channels on pin faces
# ------------------------------------------------------------
# Face of the master that a pin box touches
proc master_face {master box} {
  if {[$box yMin] == 0} { return south }
  if {[$box yMax] == [$master getHeight]} { return north }
  if {[$box xMin] == 0} { return west }
  if {[$box xMax] == [$master getWidth]} { return east }
  return inside
}

set turned [dict create \
  R0   {north north south south east east west west} \
  MX   {north south south north east east west west} \
  MY   {north north south south east west west east} \
  R180 {north south south north east west west east}]

# A pin is used when its net reaches another cell or a port and
# is not driven by a tie cell.
proc pin_used {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set others 0
  foreach other [$net getITerms] {
    if {$other eq $iterm} continue
    if {[string match *conb* [[[$other getInst] getMaster] getName]]} {
      return 0
    }
    incr others
  }
  return [expr {$others + [llength [$net getBTerms]] > 0}]
}

set narrow {}
set faces_checked 0
dict for {name inst} $macros {
  set master [$inst getMaster]
  set faces {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || ![pin_used $iterm]} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set face [dict get [dict get $turned [$inst getOrient]] [master_face $master $box]]
        if {$face ni $faces} {
          lappend faces $face
        }
      }
    }
  }
  lassign [bbox_microns $inst] x0 y0 x1 y1
  foreach face $faces {
    incr faces_checked
    switch $face {
      west  { set room [expr {$x0 - [microns [$die xMin]]}] }
      east  { set room [expr {[microns [$die xMax]] - $x1}] }
      south { set room [expr {$y0 - [microns [$die yMin]]}] }
      north { set room [expr {[microns [$die yMax]] - $y1}] }
    }
    set obstacles [dict values $macros]
    lappend obstacles keepout
    foreach other $obstacles {
      if {$other eq $inst} continue
      if {$other eq "keepout"} {
        set area [list [microns $keepout_x0] [microns $keepout_y0] [microns $keepout_x1] [microns $keepout_y1]]
      } else {
        set area [bbox_microns $other]
      }
      lassign $area u0 v0 u1 v1
      switch $face {
        west  { if {[overlaps $y0 $y1 $v0 $v1] && $u1 <= $x0} { set room [expr {min($room, $x0 - $u1)}] } }
        east  { if {[overlaps $y0 $y1 $v0 $v1] && $u0 >= $x1} { set room [expr {min($room, $u0 - $x1)}] } }
        south { if {[overlaps $x0 $x1 $u0 $u1] && $v1 <= $y0} { set room [expr {min($room, $y0 - $v1)}] } }
        north { if {[overlaps $x0 $x1 $u0 $u1] && $v0 >= $y1} { set room [expr {min($room, $v0 - $y1)}] } }
      }
    }
    if {$room < $channel - 0.01} {
      lappend narrow [format "%s %s %.1f um" $name $face $room]
    }
  }
}
check macro_channels [expr {![llength $narrow] && $faces_checked > 0}] \
  [expr {[llength $narrow] ? $narrow : "$faces_checked used pin faces, each with $channel um or more"}]

# ------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------
set lowest  [$block getMinRoutingLayer]
set highest [$block getMaxRoutingLayer]
set names {}
foreach level [list $lowest $highest] {
  set found "level $level"
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $level} {
      set found [$layer getName]
    }
  }
  lappend names $found
}
check routing_layers [expr {$names eq {met1 met4}}] "signals on [join $names ..]"

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach shape [wire_boxes $net] {
    if {[lindex $shape 0] ni {li1 met1 met2 met3 met4}} {
      incr high_wires
    }
  }
}
check signal_wires [expr {$high_wires == 0}] "$high_wires signal wire shapes above met4"

# ------------------------------------------------------------
# ACS region
# ------------------------------------------------------------
set region [$block findRegion acs_region]
if {$region eq "NULL"} {
  check acs_region 0 "no region acs_region"
} else {
  set box [lindex [$region getBoundaries] 0]
  set members 0
  foreach group [$region getGroups] {
    incr members [llength [$group getInsts]]
  }
  set outside 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      if {[$inst isPlaced] && ![box_overlaps [$inst getBBox] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        incr outside
      }
    }
  }
  check acs_region [expr {$members > 0 && $outside == 0}] [format "%.0f x %.0f um, %d cells, %d outside" \
    [microns [$box getDX]] [microns [$box getDY]] $members $outside]

  # The fence keeps a full channel from every macro face
  set nearest ""
  foreach inst [dict values $macros] {
    set macro [$inst getBBox]
    set gap_x [expr {max([$macro xMin] - [$box xMax], [$box xMin] - [$macro xMax])}]
    set gap_y [expr {max([$macro yMin] - [$box yMax], [$box yMin] - [$macro yMax])}]
    set gap   [microns [expr {max($gap_x, $gap_y)}]]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
      set nearest_name [$inst getName]
    }
  }
  check acs_channel [expr {$nearest ne "" && $nearest >= $channel - 0.01}] \
    [format "nearest macro %s at %.1f um, limit %.0f" $nearest_name $nearest $channel]
}

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------
if {$failures} {
  puts "FLOORPLAN FAIL: $failures checks failed"
  exit 1
}
puts "FLOORPLAN PASS"
