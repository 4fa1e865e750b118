# ============================================================
# handoff_check_lef.tcl  Abstract read back against the database
# ============================================================

set failures 0
proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set before [llength [[ord::get_db] getLibs]]
read_lef $::env(HANDOFF_LEF)
set master NULL
foreach lib [lrange [[ord::get_db] getLibs] $before end] {
  if {[set found [$lib findMaster cdec]] ne "NULL"} { set master $found }
}
if {$master eq "NULL"} {
  puts "FAIL  no macro cdec in $::env(HANDOFF_LEF)"
  puts "HANDOFF LEF FAIL"
  exit 1
}

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc box_text {box} {
  return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------
set size "[microns [$master getWidth]] x [microns [$master getHeight]]"
puts "outline    $size um, class [$master getType]"
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "outline $size differs from the die ([microns [$die dx]] x [microns [$die dy]])"
}

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------
# Every port of the database must have a pin of the same name,
# direction and use, with the same shapes on the same layers.
proc shapes {boxes} {
  set found {}
  foreach box $boxes {
    lappend found "[[$box getTechLayer] getName] [box_text $box]"
  }
  return [lsort $found]
}

set counts [dict create]
set compared 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "port $name has no pin"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    fail "pin $name is [$mterm getIoType] [$mterm getSigType], the port [$bterm getIoType] [$bterm getSigType]"
  }
  set port_shapes {}
  foreach bpin [$bterm getBPins] { lappend port_shapes {*}[$bpin getBoxes] }
  set pin_shapes {}
  foreach mpin [$mterm getMPins] { lappend pin_shapes {*}[$mpin getGeometry] }
  if {[shapes $port_shapes] ne [shapes $pin_shapes]} {
    fail "pin $name has shapes [shapes $pin_shapes], the port [shapes $port_shapes]"
  }
  foreach box $pin_shapes {
    set layer [[$box getTechLayer] getName]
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
    dict incr counts "[$mterm getSigType] $edge $layer"
  }
  incr compared
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  fail "[llength [$master getMTerms]] pins against [llength [$block getBTerms]] ports"
}
puts "pins       [llength [$master getMTerms]] in the abstract, $compared ports compared"
puts "shapes by use, edge and layer:"
foreach key [lsort [dict keys $counts]] {
  puts [format "  %-24s %5d" $key [dict get $counts $key]]
}
foreach supply {VDD VSS} {
  set mterm [$master findMTerm $supply]
  if {$mterm eq "NULL" || [$mterm getSigType] ni {POWER GROUND}} {
    fail "supply pin $supply missing"
  }
}

# ------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------
# A sixth of the die's width, square, at the northeast corner
set side [expr {round([$die dx] / 6.0)}]
set keepout [list [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]]
puts "keep-out   [microns [lindex $keepout 0]] [microns [lindex $keepout 1]] [microns [lindex $keepout 2]] [microns [lindex $keepout 3]]"
foreach layer {met1 met2 met3 met4 met5} {
  set covered 0
  set boxes 0
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
    incr boxes
    if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1]
        && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
      set covered 1
    }
  }
  puts [format "  %-5s %7d obstruction boxes, keep-out %s" $layer $boxes [expr {$covered ? "covered" : "MISSING"}]]
  if {!$covered} {
    fail "no obstruction on $layer covers the keep-out"
  }
}

# ------------------------------------------------------------
# Antenna areas
# ------------------------------------------------------------
# Every input that reaches a gate inside the block must carry its
# gate area. Inputs that nothing reads carry none.
set loaded {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loaded [$bterm getName]
      break
    }
  }
}

set with_gate {}
set channel [open $::env(HANDOFF_LEF)]
set pin ""
while {[gets $channel line] >= 0} {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    set direction ""
  } elseif {$pin ne "" && [regexp {^    DIRECTION (\S+) ;} $line -> direction]} {
  } elseif {$pin ne "" && $direction eq "INPUT" && [regexp {^    ANTENNAGATEAREA } $line]} {
    lappend with_gate $pin
  } elseif {[regexp {^  OBS} $line]} {
    break
  }
}
close $channel
set missing {}
foreach name $loaded {
  if {$name ni $with_gate} { lappend missing $name }
}
puts "antenna    [llength $with_gate] input pins carry a gate area, [llength $loaded] inputs reach a gate"
if {[llength $missing]} {
  fail "inputs without antenna gate area: $missing"
}

puts [expr {$failures ? "HANDOFF LEF FAIL" : "HANDOFF LEF PASS"}]
