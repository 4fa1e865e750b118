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
route_whole SMOKE $drc_report $antenna_report $base_antennas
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
