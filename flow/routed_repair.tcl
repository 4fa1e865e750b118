# ============================================================
# routed_repair.tcl  Extraction, whole route and repair of a routed design
# ============================================================
# Sourced by the closure stage and the ECO revision, after
# reroute.tcl and clock_trunks.tcl. Each procedure names the figures
# it reads in lines that begin with its tag.

set ::routed_repair_dir [file dirname [info script]]

# ------------------------------------------------------------
# Extraction
# ------------------------------------------------------------
# The final stage's extraction, made in a session of its own
# (extract.tcl) on a database on disk, once for each corner with
# that corner's rules, as sign-off extracts: maximum wire RC for the
# slow corner and minimum for the fast one (closure.mk). With the
# platform's single rule set for both, the stage read D07's setup
# at -0.647 ns where sign-off read -1.435 ns (K04, S03). A net that
# a repair creates has no parasitics until the next extraction.
proc extract_routes {odb stage} {
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  foreach {corner rules} [list slow $::env(CLOSURE_RCX_SLOW) fast $::env(CLOSURE_RCX_FAST)] {
    set spef $::env(RESULTS_DIR)/extract_${stage}_$corner.spef
    set log [exec env EXTRACT_ODB=$odb EXTRACT_RULES=$rules EXTRACT_SPEF=$spef $openroad \
      -no_init -no_splash -exit -threads $::env(NUM_CORES) [file join $::routed_repair_dir extract.tcl] 2>@1]
    if {![string match "*EXTRACT DONE*" $log]} {
      error "routed_repair: extraction of $odb for $corner failed:\n$log"
    }
    read_spef -corner $corner $spef
    file delete $spef
  }
}

# ------------------------------------------------------------
# Global routes over a macro
# ------------------------------------------------------------
# Under congestion the global router assigns some segments to a layer
# that a macro obstructs: K17's whole route left u_depuncture/net3710
# and u_dec3/net5109 with guides over u_dec2's macro on met1 to met4,
# from the channel north of the ACS region to cells north of the
# banks, and the detailed route of those two nets made 84 of its 94
# violations, which no detailed pass inside the guides can mend
# (runs/route.rst, section 37). After every global route of the
# session, each net with a guide that reaches more than the margin
# into a macro obstruction on the guide's own layer is routed again
# globally, up to five times while their number falls. The nets of
# that macro are not counted. On G44's netlist routed afresh as the
# whole route does, 8 nets crossed a macro (u_dec3/net5109 among
# them), and three rounds left 1 (section 37). Returns the nets
# still over a macro.
set ::macro_guide_margin 8.0

proc macro_obstructions {} {
  set block [ord::get_db_block]
  set margin [expr {int($::macro_guide_margin * [$block getDbUnitsPerMicron])}]
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set rects {}
    foreach obstruction [$master getObstructions] {
      set x0 [$obstruction xMin]
      set y0 [$obstruction yMin]
      set x1 [$obstruction xMax]
      set y1 [$obstruction yMax]
      switch [$inst getOrient] {
        R0 {}
        MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
        R180 {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        default { error "routed_repair: macro [$inst getName] in orientation [$inst getOrient]" }
      }
      # Only the part deeper than the margin counts.
      set x0 [expr {$x + $x0 + $margin}]
      set y0 [expr {$y + $y0 + $margin}]
      set x1 [expr {$x + $x1 - $margin}]
      set y1 [expr {$y + $y1 - $margin}]
      if {$x0 < $x1 && $y0 < $y1} {
        dict lappend rects [[$obstruction getTechLayer] getName] [list $x0 $y0 $x1 $y1]
      }
    }
    lappend macros [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax] $rects]
  }
  return $macros
}

proc macro_crossings {macros} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set gx0 [$box xMin]
      set gy0 [$box yMin]
      set gx1 [$box xMax]
      set gy1 [$box yMax]
      foreach macro $macros {
        lassign $macro inst x0 y0 x1 y1 rects
        if {$gx1 <= $x0 || $gx0 >= $x1 || $gy1 <= $y0 || $gy0 >= $y1} {
          continue
        }
        set layer [[$guide getLayer] getName]
        if {![dict exists $rects $layer]} {
          continue
        }
        set own 0
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] eq $inst} {
            set own 1
          }
        }
        if {$own} {
          continue
        }
        foreach rect [dict get $rects $layer] {
          lassign $rect rx0 ry0 rx1 ry1
          if {$gx1 > $rx0 && $gx0 < $rx1 && $gy1 > $ry0 && $gy0 < $ry1} {
            dict set nets [$net getName] $net
            break
          }
        }
      }
    }
  }
  return $nets
}

# The incremental global route reroutes a net only if its pins
# changed: a net taken off one pin and put back again kept its route
# (reroute.tcl, destroy_wires). So each net is first routed without
# its loads and then with them again.
proc reroute_globally {nets} {
  set loads [dict create]
  routed_repair_global_route -start_incremental {*}$::reroute_args
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        dict lappend loads $name $iterm
        $iterm disconnect
      }
    }
  }
  routed_repair_global_route -end_incremental {*}$::reroute_args
  routed_repair_global_route -start_incremental {*}$::reroute_args
  dict for {name iterms} $loads {
    set net [dict get $nets $name]
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
  routed_repair_global_route -end_incremental {*}$::reroute_args -verbose
}

proc mend_macro_crossings {} {
  set macros [macro_obstructions]
  set nets [macro_crossings $macros]
  set found [dict size $nets]
  for {set round 1} {$round <= 5 && $found > 0} {incr round} {
    puts "routed_repair: [dict size $nets] nets with global routes over a macro,\
      round $round: [lrange [dict keys $nets] 0 9]"
    reroute_globally $nets
    set nets [macro_crossings $macros]
    if {[dict size $nets] >= $found} {
      break
    }
    set found [dict size $nets]
  }
  puts "routed_repair: [dict size $nets] nets with global routes over a macro left:\
    [lrange [dict keys $nets] 0 9]"
  return $nets
}

# Every later global route of the session, full or the end of an
# incremental one, is followed by the mend; the start of an
# incremental route is not.
if {[info procs routed_repair_global_route] eq ""} {
  rename global_route routed_repair_global_route
  proc global_route {args} {
    routed_repair_global_route {*}$args
    if {"-start_incremental" ni $args} {
      mend_macro_crossings
    }
  }
}

# ------------------------------------------------------------
# Detailed routes in sessions of their own
# ------------------------------------------------------------
# Replaces reroute.tcl's route_detailed in the closure and ECO
# sessions. A detailed router called again in the session that it
# routed before read shapes that the database no longer held: from
# K19's first antenna round on, every detailed route of the stage,
# whole ones too, reported the same 29 shorts of
# u_viterbi/u_traceback/net3228 inside u_dec2/u_macro, where the
# database written after them held no wire of any net and that net
# ran east around the macro; one pass of a new session on that
# database ended with none (runs/route.rst, section 38). So each
# detailed route runs in an OpenROAD of its own (route_child.tcl) on
# the database as the session holds it, and the routes it writes are
# copied back net by net (load_routes). The session's own router is
# never started.
#
# The router stops with DRT-1231 on a pin without an access point,
# often on a net beside a moved cell that was not touched. That
# net's wires are destroyed too and the route starts again. With a
# pass limit, the route ends there and the violations left are
# returned; without one, the router's own limit applies.
proc route_detailed {report {passes 0}} {
  set block [ord::get_db_block]
  set args [list -output_drc $report -verbose 1]
  if {$passes > 0} {
    lappend args -droute_end_iter $passes
  }
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set in $::env(RESULTS_DIR)/route_child_in.odb
  set out $::env(RESULTS_DIR)/route_child_out.odb
  set log_file $::env(LOG_DIR)/route_child.log
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    file delete $out $report
    write_db $in
    set failed [catch {exec env ROUTE_IN=$in ROUTE_OUT=$out ROUTE_ARGS=$args $openroad \
      -no_init -no_splash -exit -threads $::env(NUM_CORES) \
      [file join $::routed_repair_dir route_child.tcl] >& $log_file} message]
    set channel [open $log_file]
    set log [read $channel]
    close $channel
    puts $log
    file delete $in
    if {!$failed && [string match "*ROUTE DONE*" $log]} {
      set violations [route_violations $log]
      load_routes $out
      file delete $out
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

# Every signal net's wire is replaced by its wire in the routed
# database, which the session wrote before the route, so that nets
# and vias have the same numbers in both. The router adds no cell,
# net or via of its own; any difference in their counts, in a net's
# name or special flag, or in a copied wire's count of entries and
# segments stops the stage. Returns the count of nets with a wire.
proc load_routes {odb} {
  set block [ord::get_db_block]
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $odb
  set routed [[$routed_db getChip] getBlock]
  set counts [list [llength [$block getNets]] [llength [$block getVias]] [llength [$block getInsts]]]
  set routed_counts [list [llength [$routed getNets]] [llength [$routed getVias]] [llength [$routed getInsts]]]
  if {$counts ne $routed_counts} {
    odb::dbDatabase_destroy $routed_db
    error "routed_repair: nets, vias and cells $routed_counts in $odb, $counts in the session"
  }
  set wires 0
  set faults {}
  foreach routed_net [$routed getNets] {
    set net [odb::dbNet_getNet $block [$routed_net getId]]
    if {[$net getName] ne [$routed_net getName] || [$net isSpecial] != [$routed_net isSpecial]} {
      lappend faults "[$routed_net getName] against [$net getName]"
      continue
    }
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set routed_wire [$routed_net getWire]
    if {$routed_wire eq "NULL"} {
      continue
    }
    set wire [odb::dbWire_create $net]
    $wire append $routed_wire
    set entries [list [$wire length] [$wire count]]
    set routed_entries [list [$routed_wire length] [$routed_wire count]]
    if {$entries ne $routed_entries} {
      lappend faults "[$net getName] entries and segments $entries against $routed_entries"
    }
    incr wires
  }
  odb::dbDatabase_destroy $routed_db
  if {[llength $faults] > 0} {
    error "routed_repair: routes of $odb not copied: [lrange $faults 0 9]"
  }
  puts "routed_repair: routes of $wires nets loaded from the detailed route's database"
  return $wires
}

# ------------------------------------------------------------
# Reroute of the nets that a detailed route leaves in violation
# ------------------------------------------------------------
# Signal nets that the violations of a detailed router's report name
proc report_nets {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [regexp -all -inline {net:\S+} $names] {
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        error "routed_repair: net $name of $report is not found"
      }
      if {![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Replaces reroute.tcl's route_touched in the closure and ECO
# sessions. The touched nets are routed for at most the given
# passes; while violations are left, the nets that the report names
# are routed globally again (reroute_globally, then the mend) and in
# detail for as many passes, twice at most, and only then is the
# whole design routed again. A whole route on the same guides
# repeated the violations: K17's went from 44 to 77, and K18's left
# 29 of its 31 on the one net that its first antenna round had left
# with 29 (u_viterbi/u_traceback/net3228, runs/route.rst, section 37).
# A detailed router called again in one session kept the pass limit
# of its last call: K18's whole route after its first antenna round,
# which named none, stopped after the 20 passes of the reroute before
# it (21 lines of violations, 0 to 20), and on the smoke test's design
# gcd a whole route after a one-pass reroute wrote 2 such lines and
# ended at 130, against 46 lines with the limit named. Each route now
# runs in a session of its own (route_detailed), and the whole route
# still names the router's own limit of 64.
set ::routed_repair_passes 64

proc route_touched {tag report passes} {
  set violations [route_detailed $report $passes]
  for {set round 1} {$round <= 2 && $violations > 0} {incr round} {
    set nets [report_nets $report]
    puts "$tag: $violations violations after $passes passes on [dict size $nets] nets,\
      global reroute $round: [lrange [dict keys $nets] 0 9]"
    if {[dict size $nets] == 0} {
      break
    }
    reroute_globally $nets
    mend_macro_crossings
    set violations [route_detailed $report $passes]
  }
  if {$violations > 0} {
    puts "$tag: violations left after the global reroutes, whole route"
    destroy_other_wires
    route_detailed $report $::routed_repair_passes
  }
}

# ------------------------------------------------------------
# Whole route
# ------------------------------------------------------------
# Every wire goes, and the design is routed globally afresh, as the
# route stage does. An incremental route of the touched nets on the
# guides read back from the database left an overflow of 3,862 with
# 3 congestion iterations and of 2,704 with 50, at twice the
# wirelength, and the detailed route of the first stalled near 40
# violations (K05); in a new session the global router reads no
# usage from the wires that a database holds (E13).
# Diodes go on the global routes for the nets over the ratio less
# 20%, and own diodes on the nets that an earlier antenna report
# lists with diodes already, which the repair passes over. Two diode
# rounds follow the detailed route.
proc route_whole {tag drc_report antenna_report earlier_report} {
  destroy_other_wires
  global_route -congestion_iterations 50 -allow_congestion -verbose
  give_diodes "$tag predicted" 20 $earlier_report
  route_detailed $drc_report
  reroute_antennas $tag 2 $drc_report $antenna_report
}

# ------------------------------------------------------------
# Long routed nets
# ------------------------------------------------------------
# repair_design judges a net by its extracted slew and load but
# rebuilds it on a Steiner tree, and K12's last violators were nets
# whose routes run far longer than their trees: net6808 (one load,
# eleven diodes, pins over 666 um) has 4,100 um of wire and 4.41 ns
# at its load, and u_depuncture/u_combine/carry[21] (four loads over
# 316 um) has 3,142 um. The Steiner tree of such a net is within every
# limit, so the repair leaves it (runs/route.rst, section 31).
# Each net with a pin over its slew or load limit in the session's
# parasitics is repaired alone with a
# wire length limit of its own: the tree's extent scaled by the square
# root of 60% of the limit over the worst figure (slew in distributed
# RC grows with the square of the length), from 100 to 400 um. A net
# driven by a macro gets a buffer beside the macro's pin instead,
# since its tree is too short for any length limit. K13 set one
# limit of 500 um for every net, which added 1,343 buffers and did
# not route (section 30). SRAM address and mask pins are passed over:
# their run-time view's 0.10 ns limit is met by no cell at ss, and
# sign-off judges them by the project's own macro-pin limit. Returns
# the count of nets repaired.
proc repair_long_nets {tag report} {
  set block [ord::get_db_block]
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set worst [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit value]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || $limit <= 0} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    set inst [$db_pin getInst]
    if {[[$inst getMaster] isBlock] && [$db_pin isInputSignal] && $limit < 0.5} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} {
      continue
    }
    set key [get_full_name $net]
    set ratio [expr {$value / $limit}]
    if {![dict exists $worst $key] || [lindex [dict get $worst $key] 1] < $ratio} {
      dict set worst $key [list $net $ratio]
    }
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set buffered 0
  set repaired 0
  dict for {key entry} $worst {
    lassign $entry net ratio
    set db_net [sta::sta_to_db_net $net]
    set driver "NULL"
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      lappend xs $x
      lappend ys $y
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        set driver_xy [list $x $y]
      }
    }
    if {$driver eq "NULL" || [llength $xs] < 2} {
      puts "$tag long net $key: no placed driver, left"
      continue
    }
    set dbu [$block getDbUnitsPerMicron]
    set extent [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                             + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {[[[$driver getInst] getMaster] isBlock]} {
      lassign $driver_xy x y
      # Without a name of its own, insert_buffer stops this OpenROAD
      # with a segmentation fault in dbBlock::makeNewInstName.
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $key \
        -buffer_name long_net_buffer -net_name long_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr buffered
      puts [format "%s long net %s: %.2f of its limit, %.0f um, buffered at its macro pin" \
        $tag $key $ratio $extent]
      continue
    }
    set length [expr {min(400.0, max(100.0, $extent * sqrt(0.6 / $ratio)))}]
    rsz::repair_net_cmd $net [sta::distance_ui_sta $length] 0.2 0.2
    incr repaired
    puts [format "%s long net %s: %.2f of its limit, %.0f um, wire length limit %.0f um" \
      $tag $key $ratio $extent $length]
  }
  puts "$tag long nets: $repaired repaired alone, $buffered buffered at a macro pin"

  # The net repair sizes its buffers on Steiner estimates, and K15's
  # worst setup paths ran through its clkbuf_1 buffers on long routed
  # wires, which no later repair resized (runs/route.rst, section 33).
  # Each of its buffers weaker than buf_4 becomes a buf_4.
  set strong [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set upsized 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]
        && [regexp {^sky130_fd_sc_hd__(clk)?buf_[12]$} [[$inst getMaster] getName]]} {
      $inst swapMaster $strong
      incr upsized
    }
  }
  puts "$tag long nets: $upsized buffers made buf_4"
  return [expr {$repaired + $buffered}]
}

# ------------------------------------------------------------
# Repair on the extracted routes, and reroute of what it touched
# ------------------------------------------------------------
# The incremental global route follows every change, the clock tree
# is held, and only the nets that the repair touches are routed
# again, their antennas checked once more (one diode round). With a
# trunk limit above 0, the routed tree's trunk nets whose slew at ss
# exceeds it are split first (clock_trunks.tcl), before the tree is
# held: OpenDB refuses to disconnect a pin of a cell marked
# dont-touch. Returns the clock tree's objects, which a split
# changes.
#
# The repairs estimate the nets they change from Steiner trees; nets
# that no repair changes keep the extraction. Setup repair builds
# buffer trees from the session's global routes whatever that
# setting, and after one repair and its reroute some of those routes
# no longer reach every pin of their net: a second repair in a row
# stopped on one (RSZ-0074, "found route to 1 pins, expected 2", on
# the flow's example design gcd routed and repaired by these
# procedures), and ran to its end with buffering off. So a repair
# that follows another one's reroute sets buffering to 0, and its
# setup repair only sizes, swaps pins and clones.
# A repair command that stops on a global route short of its pins
# (RSZ-0074) is reported in a line of its own, and the stage goes on
# with what the command had done; any other error stops the stage.
proc routed_repair_step {tag command args} {
  if {[catch {$command {*}$args} message]} {
    if {![string match "*RSZ-0074*" $message]} {
      error $message
    }
    puts "$tag: $command stopped on a global route short of its pins: $message"
  }
}

proc repair_routed {tag stage clock_tree setup_margin hold_margin trunk_limit drc_report antenna_report
                    {buffering 1}} {
  set record [record_cells]
  global_route -start_incremental {*}$::reroute_args
  if {$trunk_limit > 0} {
    split_clock_trunks $trunk_limit 4 $tag
    set clock_tree [clock_tree_objects]
  }
  hold_clock_tree $clock_tree 1
  est::set_parasitics_src placement
  # No long-net repair here (repair_long_nets): in K14 it buffered 11
  # nets alone and 9 at macro pins after the whole route, among them
  # u_depuncture/u_combine's carry nets, and the reroute that followed
  # ended with 66 shorts in the 100 um window where those nets meet
  # about 350 antenna diodes; a whole detailed route of that database
  # ended with 69 (runs/route.rst, section 32). K12's second and
  # third repairs, without it, rerouted clean. It stays in the first
  # repairs, which a whole route follows.
  routed_repair_step "$tag $stage" repair_design -slew_margin 10 -cap_margin 10
  set setup_args [list -setup -setup_margin $setup_margin -skip_buffer_removal]
  if {!$buffering} {
    lappend setup_args -skip_buffering
  }
  routed_repair_step "$tag $stage" repair_timing {*}$setup_args
  routed_repair_step "$tag $stage" repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
  repair_figures $tag $stage
  hold_clock_tree $clock_tree 0
  legalize_changed $record
  set touched [touched_nets $record]
  destroy_wires $touched
  global_route -end_incremental {*}$::reroute_args -verbose
  if {[dict size $touched] > 0} {
    route_touched "$tag $stage" $drc_report 20
    reroute_antennas "$tag $stage" 1 $drc_report $antenna_report
  }
  return $clock_tree
}

# ------------------------------------------------------------
# Closing antenna rounds
# ------------------------------------------------------------
# Nets still over the antenna ratio after the last repair get rounds
# of their own, at most $rounds, until none is left. In round r each
# pin that the antenna report names on a net with diodes gets r own
# diodes (add_diodes, once for each), which then go from the sink
# cell's origin, where add_diodes puts them, to the centre of the
# pin's shapes (diodes_to_pins): a macro's origin is its corner, up
# to the macro's width from the pin. Legalization takes them to the
# nearest free sites. The nets without diodes get the repair's
# (place_diodes), and every net that got a diode is routed again.
# Returns the count of nets left over the ratio.
proc close_antennas {tag rounds drc_report antenna_report} {
  set antenna_nets [check_antennas -report_file $antenna_report]
  puts "$tag antenna nets before the closing rounds $antenna_nets"
  for {set round 1} {$round <= $rounds && $antenna_nets > 0} {incr round} {
    set label "$tag closing antenna round $round"
    set record [record_cells]
    global_route -start_incremental {*}$::reroute_args
    set nets [dict create]
    for {set copy 1} {$copy <= $round} {incr copy} {
      set nets [dict merge $nets [add_diodes $label $antenna_report]]
    }
    diodes_to_pins "$label:" [new_cells $record]
    legalize_changed $record
    destroy_wires [dict merge $nets [touched_nets $record]]
    global_route -end_incremental {*}$::reroute_args -verbose
    set nets [dict merge $nets [place_diodes "$label:" 10]]
    global_route -start_incremental {*}$::reroute_args
    destroy_wires $nets
    global_route -end_incremental {*}$::reroute_args -verbose
    route_touched $label $drc_report 20
    set antenna_nets [check_antennas -report_file $antenna_report]
    puts "$tag antenna nets after closing round $round $antenna_nets"
  }
  return $antenna_nets
}

# Each diode goes to the centre of the pin, on its net, of the cell
# whose origin it stands on.
proc diodes_to_pins {tag diodes} {
  set moved 0
  foreach diode $diodes {
    set net [[$diode findITerm DIODE] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"
          && [$inst getLocation] eq [$diode getLocation]} {
        set box [$iterm getBBox]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}]
        incr moved
        break
      }
    }
  }
  puts "$tag $moved of [llength $diodes] own diodes moved to their pins"
}
