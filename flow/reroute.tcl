# ============================================================
# reroute.tcl  Procedures of the repairs on routed wires
# ============================================================
# Sourced by the global-route hook, the closure stage and the ECO
# revision. A procedure that changes cells or wires names the
# figures it reads in its own output lines.

# ------------------------------------------------------------
# Fenced regions
# ------------------------------------------------------------
# Repair cells join no placement group, so legalization drove those
# placed inside the ACS region out of it, up to 184 um away. A cell
# that no group holds stands inside an exclusive region only if
# repair put it there, so each such cell joins the region's group.
proc join_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || [$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach fence $fences {
      lassign $fence group x_min y_min x_max y_max
      if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "reroute: $joined cells joined a region"
}

# ------------------------------------------------------------
# Cells before a repair
# ------------------------------------------------------------
# Signal connections of a cell, pin by pin
proc cell_connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName]=[$net getName]
    }
  }
  return $pins
}

# Master, location, orientation, status and connections of every
# cell but fill, by name
proc record_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus] [cell_connections $inst]]
  }
  return $cells
}

# Cells that a record does not hold
proc new_cells {record} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $record [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend cells $inst
    }
  }
  return $cells
}

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------
# The clock nets and the buffers and inverters that drive only
# clock nets, so that a repair neither resizes nor buffers them.
# Clock gates stay free, since their enables may need repair.
proc clock_tree_objects {} {
  set objects {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lappend objects $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set clock_only 1
      foreach input [$inst getITerms] {
        set input_net [$input getNet]
        if {[$input isInputSignal] && ($input_net eq "NULL" || [$input_net getSigType] ne "CLOCK")} {
          set clock_only 0
        }
      }
      if {$clock_only} {
        lappend objects $inst
      }
    }
  }
  return $objects
}

proc hold_clock_tree {objects held} {
  foreach object $objects {
    $object setDoNotTouch $held
  }
}

# ------------------------------------------------------------
# Legalization with unchanged cells locked
# ------------------------------------------------------------
# Cells whose master is unchanged since the record are locked, so
# that only new and resized cells move. An unlocked pass on a
# routed database moved cells all over the core.
proc legalize_changed {record} {
  set block [ord::get_db_block]
  join_fences
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $record $name] && [$inst getPlacementStatus] eq "PLACED"
        && [[$inst getMaster] getName] eq [lindex [dict get $record $name] 0]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# ------------------------------------------------------------
# Nets that a repair touched
# ------------------------------------------------------------
# Every net on a cell that is new, resized, moved or connected
# otherwise than in the record
proc touched_nets {record} {
  set nets [dict create]
  set counts [dict create added 0 resized 0 moved 0 reconnected 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $record $name]} {
      dict incr counts added
    } else {
      lassign [dict get $record $name] master location orient status pins
      set touched 0
      if {[[$inst getMaster] getName] ne $master} {
        dict incr counts resized
        set touched 1
      }
      if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        dict incr counts moved
        set touched 1
      }
      if {!$touched && [cell_connections $inst] ne $pins} {
        dict incr counts reconnected
        set touched 1
      }
      if {!$touched} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "reroute: cells [dict get $counts added] added, [dict get $counts resized] resized,\
    [dict get $counts moved] moved, [dict get $counts reconnected] reconnected of [dict size $record];\
    [dict size $nets] nets touched"
  return $nets
}

# The incremental global route takes only the nets whose connections
# changed while it followed the changes (268 of 1,789 touched nets in
# a closure trial on D06); the other touched nets keep their guides
# and the detailed router routes them again inside those guides. Each
# net is also taken off one pin and put back so that the global
# router sees it as changed. In one test on D06 this alone made it
# reroute no further net, so it is not relied on.
proc destroy_wires {nets} {
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "reroute: wires of $destroyed nets destroyed"
}

# ------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------
# Each global_route call sets the congestion options of every
# later reroute. Without -allow_congestion a reroute that leaves
# overflow reroutes each net crossing it again, round after round,
# and had not ended after 12 to 90 minutes (G29, E02).
set ::reroute_args {-allow_congestion -congestion_iterations 3}

# The detailed router stops with DRT-1231 on a pin without an access
# point, often on a net beside a moved cell that was not touched.
# That net's wires are destroyed too and the route starts again.
proc route_detailed {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $log -> pin]} {
      error "reroute: detailed routing failed: $message"
    }
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "reroute: DRT-1231 on $pin, whose cell is not found"
    }
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
    puts "reroute: DRT-1231 on $pin, attempt $attempt"
    global_route -start_incremental {*}$::reroute_args
    destroy_wires $nets
    global_route -end_incremental {*}$::reroute_args
  }
  error "reroute: detailed routing still fails after [incr attempt -1] attempts"
}

# ------------------------------------------------------------
# Figures
# ------------------------------------------------------------
# Setup and hold, worst and total, at each corner, and the slew and
# capacitance violators, one line each, with the time of day.
proc repair_figures {tag stage} {
  foreach name {slow fast} {
    set scene [sta::find_scene $name]
    set figures {}
    foreach check {max min} {
      lappend figures [sta::format_time [sta::worst_slack_scene $scene $check] 3]
      lappend figures [sta::format_time [sta::total_negative_slack_scene_cmd $scene $check] 2]
    }
    puts [format "%s %-12s %-5s setup %8s  tns %10s  hold %8s  tns %8s" $tag $stage $name {*}$figures]
  }
  set report $::env(REPORTS_DIR)/[string tolower $tag]_$stage.electrical
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set violators [regexp -all {VIOLATED} [read $file]]
  close $file
  puts "$tag $stage slew and capacitance violators $violators, [clock format [clock seconds] -format %T]"
}

# ------------------------------------------------------------
# Antennas on detailed routes
# ------------------------------------------------------------
# Diodes only, with every placed cell locked, so that a round moves
# no cell and reroutes only the nets that get a diode. A prefix
# renames the diodes. Returns the nets left over the ratio.
proc reroute_antennas {tag rounds drc_report antenna_report {prefix ""}} {
  set block [ord::get_db_block]
  set antenna_nets [check_antennas]
  puts "$tag antenna nets after routing $antenna_nets"
  for {set round 1} {$round <= $rounds && $antenna_nets > 0} {incr round} {
    set record [record_cells]
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    global_route -start_incremental {*}$::reroute_args
    repair_antennas -iterations 1 -ratio_margin 10 -diode_only
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set diodes [new_cells $record]
    set nets [dict create]
    foreach inst $diodes {
      if {$prefix ne ""} {
        $inst rename $prefix[incr ::reroute_diodes]
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
    puts "$tag antenna round $round: [llength $diodes] diodes on [dict size $nets] nets"
    destroy_wires $nets
    global_route -end_incremental {*}$::reroute_args -verbose
    route_detailed $drc_report
    set antenna_nets [check_antennas -report_file $antenna_report]
    puts "$tag antenna nets after round $round $antenna_nets"
  }
  return $antenna_nets
}
set ::reroute_diodes 0
