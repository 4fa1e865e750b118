# ============================================================
# cdec_eco.tcl  Hold and transition ECO on the routed base
# ============================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "cdec_eco.tcl: $name is not set"
  }
  return $::env($name)
}

set base_odb [setting ECO_BASE_ODB]
set eco_sdc  [setting ECO_SDC]
set spef_dir [setting ECO_SPEF_DIR]
set results  [setting RESULTS_DIR]
set reports  [setting REPORTS_DIR]
file mkdir $results $reports

# ------------------------------------------------------------
# Libraries and base database
# ------------------------------------------------------------
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $base_odb
set block [ord::get_db_block]

# Sign-off extracts from a copy whose names carry plain slashes,
# while the flow writes them escaped. Names are made plain while
# the parasitics are read and repaired, and escaped again at the end.
set escaped_cells {}
set escaped_nets  {}
foreach inst [$block getInsts] {
  if {[regsub -all {\\/} [$inst getName] / plain]} {
    $inst rename $plain
    lappend escaped_cells $plain
  }
}
foreach net [$block getNets] {
  if {[regsub -all {\\/} [$net getName] / plain]} {
    $net rename $plain
    lappend escaped_nets $plain
  }
}

# ------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------
foreach {corner name} {slow ss_100C_1v60 fast ff_n40C_1v95} {
  set spef $spef_dir/$name.spef
  if {![file exists $spef]} {
    error "cdec_eco.tcl: missing $spef"
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# Repair runs in functional mode, as sign-off times it. One session
# holds one mode, and shift mode is timed after the round.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $eco_sdc
set scenes {slow fast}

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------
# Figures
# ------------------------------------------------------------
proc summary {stage} {
  foreach name $::scenes {
    set scene [sta::find_scene $name]
    set figures {}
    foreach check {max min} {
      lappend figures [sta::format_time [sta::worst_slack_scene $scene $check] 3]
      lappend figures [sta::format_time [sta::total_negative_slack_scene_cmd $scene $check] 2]
    }
    puts [format "ECO %-8s %-10s setup %8s  tns %10s  hold %8s  tns %8s" $stage $name {*}$figures]
  }
  set report $::reports/eco_$stage.electrical
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set violators [regexp -all {VIOLATED} [read $file]]
  close $file
  puts "ECO $stage slew and capacitance violators $violators, [clock format [clock seconds] -format %T]"
}

summary base

# ------------------------------------------------------------
# Frozen parts
# ------------------------------------------------------------
# The clock tree stays as built: its nets and the buffers and
# inverters on them are not resized, buffered or removed. Clock
# gates stay free, since their enables may need hold buffers.
proc clock_only {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getSigType] ne "CLOCK")} {
      return 0
    }
  }
  return 1
}
set clock_tree {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_tree $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [clock_only [$iterm getInst]]} {
      lappend clock_tree [$iterm getInst]
    }
  }
}
foreach object $clock_tree {
  $object setDoNotTouch 1
}
puts "ECO clock tree held: [llength $clock_tree] nets and drivers"

# Base cells by name: master, place, status and connections
set base_cells [dict create]
proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName]=[$net getName]
    }
  }
  return $pins
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus] [connections $inst]]
}

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------
remove_fillers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Slew and load first, 10% inside the limits, since the rerouted
# nets are extracted afresh at sign-off.
repair_design -slew_margin 10 -cap_margin 10
summary design

# A buffer that the base holds is never removed, so that no start
# cell leaves the placement.
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
summary setup

proc new_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::base_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend cells $inst
    }
  }
  return $cells
}
set before_hold [new_cells]

# Sign-off's slack came within 50 ps of an ECO round's, so hold
# is repaired to 50 ps above the 60 ps uncertainty.
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
summary hold

# ECO cells get names of their own, so that they and the hold
# buffers among them can be told from the base's cells.
set count 0
foreach inst [new_cells] {
  if {[lsearch -exact $before_hold $inst] >= 0} {
    $inst rename eco_buf_[incr count]
  } else {
    $inst rename eco_hold_[incr count]
  }
}

foreach object $clock_tree {
  $object setDoNotTouch 0
}

# ------------------------------------------------------------
# Legalization
# ------------------------------------------------------------
# A new cell joins the group of the fenced region that repair put
# it in. Left out, the placer moved repair buffers of the ACS array
# up to 188 um out of its exclusive region.
set joined 0
foreach inst [new_cells] {
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$inst getGroup] eq "NULL" && $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        incr joined
      }
    }
  }
}
puts "ECO new cells in fenced regions $joined"

# Unchanged cells are locked, so that only new and resized cells
# move. An unlocked pass moved cells all over the core.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name] && [[$inst getMaster] getName] eq [lindex [dict get $base_cells $name] 0]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $base_cells $name] 3]
  }
}
check_placement -verbose

# ------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------
set added   0
set resized 0
set moved   0
set nets    [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr added
  } else {
    lassign [dict get $base_cells $name] master location orient status pins
    set touched 0
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
      set touched 1
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
      set touched 1
    }
    if {[connections $inst] ne $pins} {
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
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO cells added $added resized $resized moved $moved of [dict size $base_cells]"
puts "ECO nets rerouted [dict size $nets]"

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------
# The incremental reroute of the changed nets stalled in maze
# routing, with the base's capacities, without adjustments and
# without a capacity limit. A full global route ends, and routes
# only the nets whose wires were destroyed.
global_route -congestion_iterations 30 -allow_congestion -verbose
summary groute

set_thread_count [setting NUM_CORES]
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $reports/eco_antennas.log]
puts "ECO antenna nets after routing $antenna_nets"

# Diodes only, with every placed cell locked, then one more pass
# of the router over the nets that they join.
if {$antenna_nets > 0} {
  foreach inst [$block getInsts] {
    set status($inst) [$inst getPlacementStatus]
    if {$status($inst) eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  repair_antennas -iterations 5 -ratio_margin 10 -diode_only
  set count 0
  foreach inst [$block getInsts] {
    if {![info exists status($inst)]} {
      $inst rename eco_diode_[incr count]
    }
  }
  foreach inst [$block getInsts] {
    if {[info exists status($inst)]} {
      $inst setPlacementStatus $status($inst)
    }
  }
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $reports/eco_antennas.log]
  puts "ECO antenna nets after repair $antenna_nets"
}

# ------------------------------------------------------------
# Fill and output
# ------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

foreach name $escaped_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst rename [string map {/ \\/} $name]
  }
}
foreach name $escaped_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net rename [string map {/ \\/} $name]
  }
}

write_sdc $results/6_1_fill.sdc
write_db $results/6_1_fill.odb
puts "ECO DONE"
