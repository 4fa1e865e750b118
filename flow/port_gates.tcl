# ============================================================
# port_gates.tcl  Equalizer ready gates beside their pins
# ============================================================

# The path from eqP_first to eqP_ready has under 1 ns at ss. Global
# placement drew eq0's port buffers and ready gate 250 um into the
# core, 0.28 ns over after clock tree synthesis, so the output buffer
# is removed and the gate and the input buffer of eqP_first are placed
# at the pins.
set block [ord::get_db_block]
set core [$block getCoreArea]

# Timing-driven global placement repairs timing too, and on some
# placements (P19, P26 in runs/route.rst) it left eq0_ready driven by
# something other than the one buf_* cell that port buffering put
# there. So every buffer between the gate and the pin goes, each of
# which must have the next one or the pin as its only load.
proc port_gates_is_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} \
    [[$inst getMaster] getName]]
}

foreach carrier {0 1} {
  set ready [$block findBTerm eq${carrier}_ready]
  set outer [$ready getNet]
  set removed {}
  while {1} {
    set driver [$outer getFirstOutput]
    if {$driver eq "NULL"} {
      error "port_gates: eq${carrier}_ready has no driver"
    }
    set buffer [$driver getInst]
    if {![port_gates_is_buffer $buffer]} {
      break
    }
    set inner [[$buffer findITerm A] getNet]
    if {[llength [$inner getITerms]] != 2 || [llength [$inner getBTerms]] != 0} {
      error "port_gates: the driver of [$buffer getName] on eq${carrier}_ready has other loads"
    }
    set upstream [$inner getFirstOutput]
    lappend removed "[$buffer getName] ([[$buffer getMaster] getName])"
    # The resizer's remove_buffers stops here on the placement
    # parasitics (EST-0104), so the buffer is taken out in the database.
    odb::dbInst_destroy $buffer
    $upstream disconnect
    $upstream connect $outer
    odb::dbNet_destroy $inner
  }
  if {[llength $removed] == 0} {
    lappend removed "no buffer"
  }
  if {[llength [$outer getITerms]] != 1} {
    error "port_gates: the gate of eq${carrier}_ready has other loads"
  }
  set gate [$driver getInst]
  puts "port_gates: eq${carrier}_ready: [join $removed {, }] removed"

  set first [$block findBTerm eq${carrier}_first]
  set loads [[$first getNet] getITerms]
  if {[llength $loads] != 1} {
    error "port_gates: eq${carrier}_first has [llength $loads] loads, not its port buffer alone"
  }
  set input [[lindex $loads 0] getInst]

  set x [$core xMin]
  set y [[$ready getBBox] yMin]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $input setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
  $input setPlacementStatus PLACED

  # Hold repair after clock tree synthesis made this buffer a
  # clkdlybuf4s15_1 for the registers behind it, 0.44 ns on the path
  # to eqP_ready. As a fixed buf_4 it keeps its delay, and hold
  # buffers go on the branches to those registers instead.
  $input swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  $input setDoNotTouch 1
  puts "port_gates: [$gate getName] ([[$gate getMaster] getName]) and [$input getName] at eq${carrier}_ready"
}
