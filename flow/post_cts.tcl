# ============================================================
# post_cts.tcl  SRAM clocks, root buffers, port budgets, repair
# ============================================================

source [file join [file dirname [info script]] sram_clocks.tcl]

# ------------------------------------------------------------
# Root buffers at the clock pins
# ------------------------------------------------------------
set block [ord::get_db_block]
# A port's driver (buf_2) cannot drive the wire to the tree's root
# in the middle of the die, so a clkbuf_16 beside each clock pin
# takes it over.
set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach port {clk reg_clk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set tree_net [odb::dbNet_create $block "${port}_root"]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set mterm [$iterm getMTerm]
    $iterm disconnect
    [$inst findITerm [$mterm getName]] connect $tree_net
  }
  set buffer [odb::dbInst_create $block $root_master "clkroot_$port"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $tree_net
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {max([$box yMin], [$core yMin]) + 2000}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# ------------------------------------------------------------
# Far clock sinks
# ------------------------------------------------------------
# 0.25 ns at ss is the SDC's clock-path limit, and an SRAM clock pin
# more than 150 um from its leaf gets a buffer of its own. The
# clocks are propagated first, since ideal clocks read no slew on
# the tree.
source [file join [file dirname [info script]] clock_leaves.tcl]
set_propagated_clock [all_clocks]
move_clock_leaves 0.25 5 150

# ------------------------------------------------------------
# Port budgets on the built tree, then repair
# ------------------------------------------------------------
# The port delays count from the mean clock arrival at the
# registers, which exists only once the tree is built.
set ::clock_tree_built 1
source $::env(CDEC_SDC)

source [file join [file dirname [info script]] padding.tcl]
detailed_placement
estimate_parasitics -placement
report_clock_skew

repair_timing_helper
detailed_placement
check_placement -verbose
