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

# A cell name of the form PREFIX<n> that the block does not hold,
# counting on from ::reroute_diodes. A later session on a database
# that already holds such names starts counting at 0 again: E14's
# first diode round on K12 stopped there, since dbInst_create
# returns NULL for a name in use.
proc free_cell_name {prefix} {
  set block [ord::get_db_block]
  set name $prefix[incr ::reroute_diodes]
  while {[$block findInst $name] ne "NULL"} {
    set name $prefix[incr ::reroute_diodes]
  }
  return $name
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
# Cells whose master and location are unchanged since the record
# are locked, so that only new, resized and moved cells move. An
# unlocked pass on a routed database moved cells all over the core.
# Tie cells stay free, because the legalizer keeps no padding beside
# a locked cell, and the padding check then failed on a diode placed
# against u_dec1/u_macro_101 (E16) and u_ring3/u_macro_142 (K06). A
# tie cell that moves is found by touched_nets.
# A cell that a script moved (the driver of a split trunk net, which
# goes to the centre of its sinks, clock_trunks.tcl) stands off the
# site grid until legalization places it.
proc legalize_changed {record} {
  set block [ord::get_db_block]
  join_fences
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $record $name] && [$inst getPlacementStatus] eq "PLACED"
        && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"
        && [[$inst getMaster] getName] eq [lindex [dict get $record $name] 0]
        && [$inst getLocation] eq [lindex [dict get $record $name] 1]} {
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

# Every other net's wires, guides kept, so that the detailed router
# routes the whole design again from its first pass. A route of the
# touched nets alone among the others' fixed wires did not converge
# on D07 (K04: 2,437 nets, 24 violations at the 64-pass limit after
# two hours), where the whole route of the same design reached none
# in 13 passes.
proc destroy_other_wires {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "reroute: wires of $destroyed further nets destroyed"
}

# Violations that the last pass of a detailed route reports
proc route_violations {log} {
  set violations -1
  foreach {line count} [regexp -all -inline {Number of violations = ([0-9]+)} $log] {
    set violations $count
  }
  if {$violations < 0} {
    error "reroute: no violation count in the detailed router's output"
  }
  return $violations
}

# The detailed router stops with DRT-1231 on a pin without an access
# point, often on a net beside a moved cell that was not touched.
# That net's wires are destroyed too and the route starts again.
# With a pass limit, the route ends there and the violations left
# are returned; without one, the router's own limit applies.
proc route_detailed {report {passes 0}} {
  set block [ord::get_db_block]
  set args [list -output_drc $report -verbose 1]
  if {$passes > 0} {
    lappend args -droute_end_iter $passes
  }
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      set violations [route_violations $log]
      puts "reroute: detailed route ends with $violations violations,\
        [clock format [clock seconds] -format %T]"
      return $violations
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

# The touched nets alone, for at most the given passes; a route
# that still has violations then routes the whole design again.
proc route_touched {tag report passes} {
  if {[route_detailed $report $passes] > 0} {
    puts "$tag: violations left after $passes passes, whole route"
    destroy_other_wires
    route_detailed $report
  }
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
# Every placed cell is locked while diodes go in, so that
# legalization moves only the diodes, and the exclusive regions are
# opened, so that a gate inside one gets its diode beside it. The
# state returned is what unlock_after_diodes restores.
proc lock_for_diodes {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set opened {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      $region setRegionType INCLUSIVE
      lappend opened $region
    }
  }
  return [list $locked $opened]
}

proc unlock_after_diodes {state} {
  lassign $state locked opened
  foreach region $opened {
    $region setRegionType EXCLUSIVE
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  join_fences
}

# Diodes only, so that a round moves no cell. The nets over the
# ratio less the margin (percent) get diodes; the repair takes those
# nets' wires off itself. A prefix renames the diodes. Returns the
# nets that got a diode.
proc place_diodes {tag margin {prefix ""}} {
  set record [record_cells]
  set state [lock_for_diodes]
  repair_antennas -iterations 1 -ratio_margin $margin -diode_only -allow_congestion

  # After the repair's diodes went in, the next placement check failed
  # on padding beside u_ring3/u_macro_142 (DPL-0011, K06), so the
  # diodes alone are legalized again with the padding.
  detailed_placement
  unlock_after_diodes $state
  set diodes [new_cells $record]
  set nets [dict create]
  foreach inst $diodes {
    if {$prefix ne ""} {
      if {![$inst rename [free_cell_name $prefix]]} {
        error "reroute: diode [$inst getName] could not be renamed"
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "$tag diodes: [llength $diodes] on [dict size $nets] nets, margin $margin%"
  return $nets
}

# A net that has diodes and is still over the ratio gets one more
# diode beside each of its pins that the report names (a report
# of an earlier database may name pins that a repair has since
# moved off the net). The diode
# repair passes such nets over (GRT-0243), and removing their
# diodes in the session made it stop on a removed cell (SIGSEGV in
# RepairAntennas::setDiodeLoc, K05's second and third tries).
# A prefix names the diodes. Returns the nets that got a diode.
proc add_diodes {tag antenna_report {prefix ""}} {
  set block [ord::get_db_block]
  if {$prefix eq ""} {
    set prefix added_diode_
  }
  set diode_master "NULL"
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_ANTENNACELL" && $diode_master eq "NULL"} {
        set diode_master $master
      }
    }
  }
  if {$diode_master eq "NULL"} {
    error "reroute: no diode cell in the libraries"
  }

  set channel [open $antenna_report]
  set pins [dict create]
  set net_name ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      continue
    }
    if {$net_name ne "" && [regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      dict lappend pins $net_name $pin
    }
  }
  close $channel

  set nets [dict create]
  set added 0
  dict for {net_name pin_names} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "reroute: net $net_name of the antenna report is not found"
    }
    set has_diode 0
    set sinks [dict create]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        set has_diode 1
      }
      dict set sinks [string map {\\/ /} [$inst getName]]/[[$iterm getMTerm] getName] $iterm
    }
    if {!$has_diode} {
      continue
    }
    foreach pin [lsort -unique $pin_names] {
      set pin [string map {\\/ /} $pin]
      if {![dict exists $sinks $pin]} {
        puts "$tag: $pin is no longer on $net_name"
        continue
      }
      set sink [[dict get $sinks $pin] getInst]
      set diode [odb::dbInst_create $block $diode_master [free_cell_name $prefix]]
      if {$diode eq "NULL"} {
        error "reroute: a diode for $pin could not be created"
      }
      [$diode findITerm DIODE] connect $net
      $diode setLocation {*}[$sink getLocation]
      $diode setPlacementStatus PLACED
      incr added
    }
    dict set nets $net_name $net
  }
  puts "$tag: $added diodes added to [dict size $nets] nets that had diodes"
  return $nets
}

# Both kinds of diodes for the nets of an antenna report: own ones
# for the nets that have diodes, then the repair's for the others.
# The own ones are placed and their nets rerouted globally first,
# since after the repair the incremental global route took no net
# (K04). Returns the nets that got a diode.
proc give_diodes {tag margin antenna_report {prefix ""}} {
  set record [record_cells]
  global_route -start_incremental {*}$::reroute_args
  set added [add_diodes $tag $antenna_report $prefix]
  legalize_changed $record
  destroy_wires [dict merge $added [touched_nets $record]]
  global_route -end_incremental {*}$::reroute_args -verbose
  return [dict merge $added [place_diodes $tag $margin $prefix]]
}

# Each round gives diodes to the nets over the ratio and reroutes
# those nets (route_touched). Returns the nets left over the ratio.
proc reroute_antennas {tag rounds drc_report antenna_report {prefix ""} {passes 20}} {
  set antenna_nets [check_antennas -report_file $antenna_report]
  puts "$tag antenna nets after routing $antenna_nets"
  for {set round 1} {$round <= $rounds && $antenna_nets > 0} {incr round} {
    set nets [give_diodes "$tag antenna round $round:" 10 $antenna_report $prefix]
    global_route -start_incremental {*}$::reroute_args
    destroy_wires $nets
    global_route -end_incremental {*}$::reroute_args -verbose
    route_touched "$tag antenna round $round" $drc_report $passes
    set antenna_nets [check_antennas -report_file $antenna_report]
    puts "$tag antenna nets after round $round $antenna_nets"
  }
  return $antenna_nets
}
set ::reroute_diodes 0
