# ============================================================
# padding.tcl  Placement padding and fence membership before legalization
# ============================================================

# A tie cell abutting some cells (o21ai_0, and3_1) breaks npc.2,
# so tie cells keep one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Repair and tree buffers join no placement group, and one that
# repair put inside the exclusive ACS fence would have to leave it.
# Every cell that stands inside the fence joins its group instead.
set block [ord::get_db_block]
set acs_group [$block findGroup acs_group]
if {$acs_group ne "NULL"} {
  set fence  [lindex [[$acs_group getRegion] getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > [$fence xMin] && $x < [$fence xMax] && $y > [$fence yMin] && $y < [$fence yMax]} {
      $acs_group addInst $inst
      incr joined
    }
  }
  puts "padding: $joined cells inside the ACS fence joined it"
}
