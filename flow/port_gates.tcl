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
foreach carrier {0 1} {
  set ready [$block findBTerm eq${carrier}_ready]
  set buffer [[[$ready getNet] getFirstOutput] getInst]
  if {![string match "sky130_fd_sc_hd__buf_*" [[$buffer getMaster] getName]]} {
    error "port_gates: eq${carrier}_ready is not driven by a port buffer"
  }
  set inner [[$buffer findITerm A] getNet]
  set outputs [$inner getITerms]
  if {[llength $outputs] != 2} {
    error "port_gates: the gate of eq${carrier}_ready has other loads"
  }
  set driver [$inner getFirstOutput]
  set gate [$driver getInst]

  # The resizer's remove_buffers stops here on the placement
  # parasitics (EST-0104), so the buffer is taken out in the database.
  odb::dbInst_destroy $buffer
  $driver disconnect
  $driver connect [$ready getNet]
  odb::dbNet_destroy $inner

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
