# ============================================================
# eco_smoke.tcl  The ECO round's kept clock wires on gcd
# ============================================================
# PRE_FILLCELL_TCL of the smoke test, on the routed gcd. Ends with
# "SMOKE PASS" or an error.

set root [file join [file dirname [info script]] .. ..]
source [file join $root flow reroute.tcl]
source [file join $root flow routed_repair.tcl]
source [file join $root eco clock_wires.tcl]
source $::env(PLATFORM_DIR)/fastroute.tcl

proc smoke_check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "SMOKE FAIL: $message"
  }
  puts "SMOKE ok: $message"
}

# Violations that a detailed route report lists
proc report_violations {report} {
  if {![file exists $report]} {
    error "SMOKE FAIL: no detailed route report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# Boxes of a net's wire by layer, vias drawn from their own boxes
proc wire_boxes {wire} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set boxes {}
  foreach shape [wire_shapes $wire] {
    switch [lindex $shape 0] {
      box {
        lappend boxes [lrange $shape 1 end]
      }
      tech_via -
      via {
        lassign $shape kind name x y
        set via [expr {$kind eq "via" ? [$block findVia $name] : [$tech findVia $name]}]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      }
    }
  }
  return $boxes
}

# Shorts and spacing below the layer's minimum between the clock
# wires and every other net's wire, worked out from the shapes
# apart from the detailed router
proc clock_clearance {clock_nets} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set clock_boxes {}
  foreach net $clock_nets {
    foreach box [wire_boxes [$net getWire]] {
      lappend clock_boxes [list [$net getName] {*}$box]
    }
  }
  set failures 0
  set pairs 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach box [wire_boxes [$net getWire]] {
      lassign $box layer x1 y1 x2 y2
      set spacing [[$tech findLayer $layer] getSpacing]
      foreach clock_box $clock_boxes {
        lassign $clock_box clock_net clock_layer u1 v1 u2 v2
        if {$clock_layer ne $layer} {
          continue
        }
        set dx [expr {max(0, $u1 - $x2, $x1 - $u2)}]
        set dy [expr {max(0, $v1 - $y2, $y1 - $v2)}]
        if {$dx >= 2 * $spacing || $dy >= 2 * $spacing} {
          continue
        }
        incr pairs
        if {$dx >= $spacing || $dy >= $spacing} {
          continue
        }
        if {$dx == 0 && $dy == 0} {
          incr failures
          puts "SMOKE short: [$net getName] and $clock_net on $layer at $x1 $y1"
        } elseif {$dx * $dx + $dy * $dy < $spacing * $spacing} {
          incr failures
          puts "SMOKE spacing: [$net getName] and $clock_net on $layer at $x1 $y1"
        }
      }
    }
  }
  puts "SMOKE clearance: [llength $clock_boxes] clock boxes, $pairs pairs within twice the spacing, $failures faults"
  return $failures
}

set ::reroute_args {-allow_congestion -congestion_iterations 50}
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set drc_report $reports/smoke_drc.rpt
set antenna_report $reports/smoke_antennas.log
set base_antennas $reports/smoke_base_antennas.log

set_propagated_clock [all_clocks]
extract_routes $results/5_2_route.odb routed
repair_figures SMOKE routed

# ------------------------------------------------------------
# Kept clock wires and the first repair
# ------------------------------------------------------------
record_clock_wires
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
check_antennas -report_file $base_antennas
keep_clock_wires
destroy_other_wires

# Counted with the wires released, since a kept net holds only its
# special copy
release_clock_wires
set routed 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    incr routed
  } else {
    incr unrouted
  }
}
smoke_check {$routed == [llength $clock_nets] && $unrouted == 0} \
  "destroy_other_wires keeps the $routed clock wires only"
keep_clock_wires

# A moved cell of a fenced region set on a kept met1 wire: the
# legalizer passes over placement blockages inside a region, so the
# cell stays there unless move_off_clock_shapes moves it.
proc on_kept_shape {inst} {
  set spacing [[[[ord::get_db] getTech] findLayer met1] getSpacing]
  set box [$inst getBBox]
  foreach obstruction $::clock_obstructions {
    set shape [$obstruction getBBox]
    if {[[$shape getTechLayer] getName] in {li1 met1}
        && [$shape xMin] < [$box xMax] + $spacing && [$shape xMax] > [$box xMin] - $spacing
        && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
      return 1
    }
  }
  return 0
}
set wire_box {}
foreach obstruction $::clock_obstructions {
  set shape [$obstruction getBBox]
  if {[[$shape getTechLayer] getName] eq "met1" && [$shape getDX] >= 3000 && [$shape getDX] > [$shape getDY]} {
    set wire_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    break
  }
}
smoke_check {[llength $wire_box] == 4} "a horizontal kept met1 wire of 3 um or more is found"
set mover NULL
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] ne "PLACED" || [$master getType] ne "CORE" || [$master getWidth] > 2000} {
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {!$on_clock} {
    set mover $inst
    break
  }
}
smoke_check {$mover ne "NULL"} "a small cell off the clock nets is found"
set record [record_cells]
lassign $wire_box x1 y1 x2 y2
lassign [clock_rows] y0 height pitch rows
set row_y [expr {$y0 + (($y1 - $y0) / $height) * $height}]
lassign [lindex [dict get $rows $row_y] 0] r1 r2 origin orient
set fence [odb::dbRegion_create $block smoke_fence]
odb::dbBox_create $fence [expr {$x1 - 20000}] [expr {$row_y - 20000}] [expr {$x2 + 20000}] [expr {$row_y + 20000}]
$fence setRegionType INCLUSIVE
set fence_group [odb::dbGroup_create $fence smoke_fence]
$fence_group addInst $mover
$mover setLocation [expr {$origin + (($x1 - $origin) / $pitch) * $pitch}] $row_y
$mover setOrient $orient
smoke_check {[on_kept_shape $mover]} "[$mover getName] is set on the kept met1 wire at $x1 $y1"
legalize_changed $record
smoke_check {![on_kept_shape $mover]} "legalization moves [$mover getName] of a fenced region off the kept shapes"
$fence_group removeInst $mover
odb::dbGroup_destroy $fence_group
odb::dbRegion_destroy $fence

# A tie cell of a fenced region set over the end of a kept met1 wire,
# where the nearest free span off the shapes is exactly its width and
# a locked cell closes it: the tie cell's padding of one site on each
# side rules that span out, as the padding check of legalization
# does (DPL-0011 on a tie cell of the ACS fence moved there).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set wall_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1]
set tie_width [$tie_master getWidth]
set wall_width [$wall_master getWidth]
set spacing [[[[ord::get_db] getTech] findLayer met1] getSpacing]
set kept_boxes {}
foreach obstruction $::clock_obstructions {
  set shape [$obstruction getBBox]
  if {[[$shape getTechLayer] getName] in {li1 met1}} {
    lappend kept_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
}
set kept_rows [row_intervals $kept_boxes $y0 $height $spacing]
set cell_rows [row_intervals [lmap inst [$block getInsts] {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}] $y0 $height 0]
set scene {}
foreach obstruction $::clock_obstructions {
  set shape [$obstruction getBBox]
  if {[[$shape getTechLayer] getName] ne "met1" || [$shape getDX] < 3000 || [$shape getDX] <= [$shape getDY]} {
    continue
  }
  set index [expr {([$shape yMin] - $y0) / $height}]
  set row_y [expr {$y0 + $index * $height}]
  if {[$shape yMax] > $row_y + $height || ![dict exists $rows $row_y]} {
    continue
  }
  lassign [lindex [dict get $rows $row_y] 0] r1 r2 origin orient
  # The free span starts at east beyond the wire's east end, with the
  # tie cell west of it, or ends at west beyond its west end, with the
  # tie cell east of it; the locked cell closes the span's far side.
  # The wire's ends are those of the kept shapes that it joins in the
  # row, via pads among them, each widened by the spacing.
  set x1 [expr {[$shape xMin] - $spacing}]
  set x2 [expr {[$shape xMax] + $spacing}]
  set grown 1
  while {$grown} {
    set grown 0
    foreach interval [dict get $kept_rows $index] {
      lassign $interval u1 u2
      if {$u1 <= $x2 && $u2 >= $x1 && ($u1 < $x1 || $u2 > $x2)} {
        set x1 [expr {min($x1, $u1)}]
        set x2 [expr {max($x2, $u2)}]
        set grown 1
      }
    }
  }
  set east [expr {$origin + int(ceil(double($x2 - $origin) / $pitch)) * $pitch}]
  set west [expr {$origin + int(floor(double($x1 - $origin) / $pitch)) * $pitch}]
  foreach candidate [list \
      [list [expr {$east - $tie_width}] [expr {$east + $tie_width}] \
         [expr {$east - $tie_width - $pitch}] [expr {$east + $tie_width + $wall_width + $pitch}] \
         $east [expr {$east + $tie_width + $wall_width + $pitch}]] \
      [list $west [expr {$west - $tie_width - $wall_width}] \
         [expr {$west - $tie_width - $wall_width - $pitch}] [expr {$west + $tie_width + $pitch}] \
         [expr {$west - $tie_width - $wall_width - $pitch}] $west]] {
    lassign $candidate tie_x wall_x c1 c2 k1 k2
    if {$c1 >= $r1 && $c2 <= $r2 && [interval_free $cell_rows $index $c1 $c2]
        && [interval_free $kept_rows $index $k1 $k2]} {
      set scene [list $row_y $orient $tie_x $wall_x]
      break
    }
  }
  if {[llength $scene] == 4} {
    break
  }
}
smoke_check {[llength $scene] == 4} "a kept met1 wire with a free span beyond one end is found"
lassign $scene row_y orient tie_x wall_x
set record [record_cells]
set tie [odb::dbInst_create $block $tie_master smoke_tie]
$tie setOrient $orient
$tie setLocation $tie_x $row_y
$tie setPlacementStatus PLACED
set wall [odb::dbInst_create $block $wall_master smoke_wall]
$wall setOrient $orient
$wall setLocation $wall_x $row_y
$wall setPlacementStatus LOCKED
set fence [odb::dbRegion_create $block smoke_tie_fence]
odb::dbBox_create $fence [expr {$tie_x - 20000}] [expr {$row_y - 20000}] [expr {$tie_x + 20000}] [expr {$row_y + 20000}]
$fence setRegionType INCLUSIVE
set fence_group [odb::dbGroup_create $fence smoke_tie_fence]
$fence_group addInst $tie
smoke_check {[on_kept_shape $tie]} "smoke_tie is set over the end of a kept met1 wire, $tie_x $row_y"
legalize_changed $record
set tie_box [$tie getBBox]
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {$inst ne $tie && [$box yMin] < [$tie_box yMax] && [$box yMax] > [$tie_box yMin]
      && [$box xMin] < [$tie_box xMax] + $pitch && [$box xMax] > [$tie_box xMin] - $pitch} {
    incr neighbours
  }
}
smoke_check {![on_kept_shape $tie] && $neighbours == 0} \
  "legalization moves smoke_tie off the kept shapes with a free site on each side ([$tie_box xMin] [$tie_box yMin])"
$fence_group removeInst $tie
odb::dbGroup_destroy $fence_group
odb::dbRegion_destroy $fence
odb::dbInst_destroy $tie
odb::dbInst_destroy $wall

set clock_tree [clock_tree_objects]
hold_clock_tree $clock_tree 1
freeze_clock_cells $clock_tree
set record [record_cells]

# Setup repair against a period a third shorter, so that registers
# are worth upsizing, and hold repair to 0.5 ns, so that hold buffers
# go in at register D pins.
set_max_delay 3.3 -from [all_registers] -to [all_registers]
repair_timing -setup -setup_margin 0.10 -skip_buffer_removal
repair_timing -hold -hold_margin 0.50 -skip_buffer_removal
repair_figures SMOKE first
hold_clock_tree $clock_tree 0
set added [llength [new_cells $record]]
smoke_check {$added > 0} "the first repair adds $added cells"

legalize_changed $record
touched_nets $record

# The global router sees the kept wires without their via pads on met1
# and met2, which stand again once it ends: each of its calls in the
# whole route counts the pads standing then.
set ::smoke_pad_boxes [dict create]
dict for {name entry} [dict get $::clock_wires nets] {
  foreach shape [lindex $entry 3] {
    if {[lindex $shape 0] eq "box"} {
      continue
    }
    lassign $shape type via_name x y
    set via [expr {$type eq "via" ? [$block findVia $via_name] : [[[ord::get_db] getTech] findVia $via_name]}]
    foreach box [$via getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in {met1 met2}} {
        dict set ::smoke_pad_boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] 1
      }
    }
  }
}
proc pads_standing {} {
  set count 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[dict exists $::smoke_pad_boxes \
         [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      incr count
    }
  }
  return $count
}
set pads_before [pads_standing]
smoke_check {$pads_before > 0} "$pads_before via pads of the kept wires stand on met1 and met2"
set ::smoke_pads_seen {}
rename routed_repair_global_route smoke_global_route
proc routed_repair_global_route {args} {
  lappend ::smoke_pads_seen [pads_standing]
  smoke_global_route {*}$args
}
route_whole SMOKE $drc_report $antenna_report $base_antennas
rename routed_repair_global_route ""
rename smoke_global_route routed_repair_global_route
smoke_check {[llength $::smoke_pads_seen] > 0 && [lsort -unique $::smoke_pads_seen] eq "0"} \
  "the global routes of the whole route see none of the pads ($::smoke_pads_seen)"
smoke_check {[pads_standing] == $pads_before} "the $pads_before pads stand again after the whole route"
smoke_check {[report_violations $drc_report] == 0} "the whole route ends without violations"

set guided 0
foreach net $clock_nets {
  incr guided [llength [$net getGuides]]
}
smoke_check {$guided == 0} "the global router gives the kept clock nets no guides"

# ------------------------------------------------------------
# Second repair on the extraction, incremental reroute
# ------------------------------------------------------------
write_db_released $results/smoke_routed.odb
extract_routes $results/smoke_routed.odb rerouted
set record [record_cells]
set clock_tree [repair_routed SMOKE second $clock_tree 0.10 0.35 0 $drc_report $antenna_report]
set touched [dict size [touched_nets $record]]
smoke_check {$touched > 0} "the second repair touches $touched nets"
smoke_check {[report_violations $drc_report] == 0} "the incremental route ends without violations"

# ------------------------------------------------------------
# Checks with the clock wires released
# ------------------------------------------------------------
release_clock_wires
check_placement -verbose
set antenna_nets [check_antennas -report_file $antenna_report]
smoke_check {$antenna_nets == 0} "no net over the antenna ratio, clock nets included"
smoke_check {[clock_clearance $clock_nets] == 0} "no short or spacing fault against the clock wires"
check_clock_wires SMOKE
orfs_write_db $results/smoke_eco.odb

# The check must stop on a clock wire that another route replaced
set net [lindex $clock_nets end]
odb::dbWire_destroy [$net getWire]
set failed [catch {check_clock_wires SMOKE} message]
puts "SMOKE check on a destroyed wire: $message"
smoke_check {$failed && [string match "*[$net getName] differs*" $message]} \
  "check_clock_wires names a clock net whose wire is gone"
puts "SMOKE PASS"
