# ============================================================
# clock_split.tcl  Last-level clock nets split, tree rebalanced
# ============================================================

# ------------------------------------------------------------
# Tree walks and figures
# ------------------------------------------------------------
proc clock_split_is_buffer {inst} {
  return [regexp {__(clkbuf|clkinv|inv|buf|clkdlybuf|dlygate)} [[$inst getMaster] getName]]
}

proc clock_split_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register and SRAM clock pins below a net, through buffers and
# inverters; dummy loads end the walk.
proc clock_split_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![clock_split_is_buffer $inst]} {
      lappend sinks [clock_split_pin_name $iterm]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_split_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

# Latest arrival over the loaded corners, that is at ss
proc clock_split_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Mean change of arrival of a group's pins since the split began
proc clock_split_lateness {before pin_names} {
  set sum 0.0
  foreach name $pin_names {
    set sum [expr {$sum + [clock_split_arrival $name] - [dict get $before $name]}]
  }
  return [expr {$sum / max(1, [llength $pin_names])}]
}

proc clock_split_slew {net_name} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net_name] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc clock_split_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Sinks in groups by place: k-means on Manhattan distance, seeded
# along x. Each point is {x y item}; returns the groups and their
# centres.
proc clock_split_groups {points count} {
  set sorted [lsort -integer -index 0 $points]
  set total [llength $sorted]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    set seed [lindex $sorted [expr {int(($i + 0.5) * $total / $count)}]]
    lappend centres [lrange $seed 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lset groups $best [linsert [lindex $groups $best] end $point]
    }
    set centres {}
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      set size [expr {max(1, [llength $group])}]
      lappend centres [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
    }
  }
  return [list $groups $centres]
}

# New buffer of the given master, its input on one net and its
# output on a new net of its own
proc clock_split_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc clock_split_move {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Early groups delayed by cells in front of their buffer. Every
# group is read before any cell is added, since an added cell leaves
# its nets without parasitics until they are estimated again.
proc clock_split_delay {before groups round overshoot} {
  set db [ord::get_db]
  set count 0
  # Nominal delays at ss into one clkbuf_16
  set delays {
    {sky130_fd_sc_hd__clkbuf_2}                                  0.26
    {sky130_fd_sc_hd__clkdlybuf4s18_2}                           0.41
    {sky130_fd_sc_hd__clkdlybuf4s25_2}                           0.56
    {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s18_2} 0.67
    {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s25_2} 0.82
    {sky130_fd_sc_hd__clkdlybuf4s50_2}                           0.95
  }
  # Closest delay, at most the overshoot past the group's earliness
  set choices {}
  foreach entry $groups {
    lassign $entry buffer pins
    if {[llength $pins] == 0} {
      continue
    }
    set early [expr {-[clock_split_lateness $before $pins]}]
    set best {}
    set best_error $early
    foreach {cells delay} $delays {
      if {$delay <= $early + $overshoot && abs($early - $delay) < $best_error} {
        set best $cells
        set best_error [expr {abs($early - $delay)}]
      }
    }
    if {[llength $best] > 0} {
      lappend choices [list $buffer $best]
    }
  }
  foreach choice $choices {
    lassign $choice buffer cells
    lassign [$buffer getLocation] x y
    set input [$buffer findITerm A]
    foreach name $cells {
      incr count
      set delay [clock_split_buffer "clksplit_delay${round}_$count" [$db findMaster $name] [$input getNet] $x $y]
      clock_split_move [list $input] [[$delay findITerm X] getNet]
      set input [$delay findITerm A]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  return [llength $choices]
}

# ------------------------------------------------------------
# Split and rebalance
# ------------------------------------------------------------
proc split_clock_nets {limit group_size reach overshoot} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach * $dbu}]
  estimate_parasitics -placement

  # Arrivals before the split
  set before {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![clock_split_is_buffer [$iterm getInst]]} {
        set pin [clock_split_pin_name $iterm]
        dict set before $pin [clock_split_arrival $pin]
      }
    }
  }

  # Far SRAM clock pins
  # An SRAM clock pin hangs on the nearest register leaf, up to
  # 620 um from its buffer. Each one farther than the reach gets a
  # clkbuf_16 of its own on the leaf buffer's input net, the reach
  # short of the pin, so that the long wire no longer loads the
  # registers' leaf.
  set count 0
  set moves {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set leaf [clock_split_driver $net]
      if {$leaf eq "NULL" || [[$leaf getMaster] getName] ne [$master getName]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$distance <= $reach} {
        continue
      }
      set share [expr {$reach / double($distance)}]
      lappend moves [list $iterm $leaf [expr {$x + ($lx - $x) * $share}] [expr {$y + ($ly - $y) * $share}]]
    }
  }
  foreach move $moves {
    lassign $move iterm leaf x y
    incr count
    set buffer [clock_split_buffer "clksplit_$count" $master [[$leaf findITerm A] getNet] $x $y]
    clock_split_move [list $iterm] [[$buffer findITerm X] getNet]
  }
  puts "clock_split: [llength $moves] SRAM clock pins on leaf buffers of their own"
  estimate_parasitics -placement

  # Nets over the limit
  # A tree clkbuf_16 whose net is over the limit keeps one group of
  # its sinks, and copies of it beside it, on its input net, drive
  # the other groups. No stage is added and the parent net takes
  # only the copies' pins, so every group arrives early and is
  # delayed below.
  set nets {}
  set joined 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [clock_split_slew [$net getName]] <= $limit} {
      continue
    }
    set driver [clock_split_driver $net]
    if {$driver eq "NULL" || [[$driver getMaster] getName] ne [$master getName]
        || [string match clkroot_* [$driver getName]]} {
      continue
    }
    set points {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y $iterm]
      incr buffers [clock_split_is_buffer [$iterm getInst]]
    }
    # Nets of few sinks are over the limit by the length of their
    # wire, which no grouping shortens. Leaf nets are over it by a
    # far SRAM pin, taken off above.
    if {[llength $points] <= $group_size || $buffers * 2 < [llength $points]} {
      continue
    }

    # Registers on the net
    # The tree builder hangs a few registers straight on a
    # last-level net, a stage above the other registers and at the
    # end of its long wires. Each joins the nearest leaf buffer of
    # its net, whose registers arrive near the mean.
    set leaves {}
    foreach point $points {
      if {[[[[lindex $point 2] getInst] getMaster] getName] eq [$master getName]} {
        lappend leaves $point
      }
    }
    set kept {}
    foreach point $points {
      lassign $point x y iterm
      if {[clock_split_is_buffer [$iterm getInst]] || [llength $leaves] == 0} {
        lappend kept $point
        continue
      }
      set best ""
      foreach leaf $leaves {
        set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [lindex $leaf 2]
          set best_distance $distance
        }
      }
      clock_split_move [list $iterm] [[[$best getInst] findITerm X] getNet]
      incr joined
    }
    lappend nets [list $net $driver $kept]
  }
  # Groups and copies
  set split {}
  foreach entry $nets {
    lassign $entry net driver points
    lassign [$driver getLocation] x y
    set input_net [[$driver findITerm A] getNet]
    set sinks [llength $points]
    set groups [lindex [clock_split_groups $points [expr {int(ceil($sinks / double($group_size)))}]] 0]
    set first 1
    foreach group $groups {
      if {[llength $group] == 0} {
        continue
      }
      if {$first} {
        set first 0
        continue
      }
      incr count
      set buffer [clock_split_buffer "clksplit_$count" $master $input_net $x $y]
      set iterms {}
      foreach point $group {
        lappend iterms [lindex $point 2]
      }
      clock_split_move $iterms [[$buffer findITerm X] getNet]
      lappend split [list $buffer [clock_split_sinks [[$buffer findITerm X] getNet]]]
    }
    lappend split [list $driver [clock_split_sinks $net]]
  }
  puts "clock_split: [llength $nets] nets split, $count buffers, $joined registers onto leaves"
  detailed_placement
  estimate_parasitics -placement

  # Early groups delayed
  # The split nets' groups go back to the arrival their pins had
  # before the split, in two rounds: the second takes what the
  # nominal delays of the first left. The SRAM leaves are not
  # delayed, since the SRAMs are the latest sinks of the tree.
  set delayed [clock_split_delay $before $split 1 $overshoot]
  incr delayed [clock_split_delay $before $split 2 $overshoot]

  # Remainders below one delay cell
  # A group still early by more than 0.04 ns, the least that a
  # clkbuf_8 adds at these loads at ss, is driven by a clkbuf_8.
  # Left early, such groups pull the clock's mean arrival down and
  # widen the spread above it. A group whose net the clkbuf_8 takes
  # over the limit keeps its clkbuf_16.
  set smaller [$db findMaster sky130_fd_sc_hd__clkbuf_8]
  set resized {}
  foreach entry $split {
    lassign $entry buffer pins
    set net_name [[[$buffer findITerm X] getNet] getName]
    if {[llength $pins] > 0 && [clock_split_lateness $before $pins] < -0.04
        && [clock_split_slew $net_name] <= $limit} {
      lappend resized $buffer
    }
  }
  foreach buffer $resized {
    $buffer swapMaster $smaller
  }
  estimate_parasitics -placement

  set restored {}
  foreach buffer $resized {
    if {[clock_split_slew [[[$buffer findITerm X] getNet] getName]] > $limit} {
      lappend restored $buffer
    }
  }
  foreach buffer $restored {
    $buffer swapMaster $master
  }
  estimate_parasitics -placement
  puts "clock_split: $delayed groups delayed, [expr {[llength $resized] - [llength $restored]}] on a clkbuf_8"
}
