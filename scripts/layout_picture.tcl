# ============================================================
# layout_picture.tcl  Outline, macros and cells of a database as boxes
# ============================================================

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out   [open $::env(PICTURE_BOXES) w]

proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Cells by kind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[$inst getGroup] ne "NULL"} {
    set kind acs
  } else {
    set kind cell
  }
  puts $out [box_line $kind [$inst getBBox]]
}

# Blockages, regions and pins
foreach blockage [$block getBlockages] {
  puts $out [box_line blockage [$blockage getBBox]]
}
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    puts $out [box_line region $boundary]
  }
}
set pin_half [expr {6 * [$block getDbUnitsPerMicron]}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      puts $out "pin [expr {$x - $pin_half}] [expr {$y - $pin_half}] [expr {$x + $pin_half}] [expr {$y + $pin_half}]"
    }
  }
}
puts $out [box_line die [$block getDieArea]]
close $out
