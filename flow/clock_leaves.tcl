# ============================================================
# clock_leaves.tcl  Far clock sinks onto leaf buffers
# ============================================================

# ------------------------------------------------------------
# Tree walks
# ------------------------------------------------------------
proc clock_leaves_is_buffer {inst} {
  return [regexp {__(clkbuf|clkinv|inv|buf|clkdlybuf|dlygate)} [[$inst getMaster] getName]]
}

proc clock_leaves_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc clock_leaves_slew {net_name} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net_name] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc clock_leaves_move {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# ------------------------------------------------------------
# Far sinks
# ------------------------------------------------------------
# limit   clock-path slew at ss over which a net is read (ns)
# fewest  sinks below which a net is left as it is
# reach   distance from a leaf buffer beyond which an SRAM clock
#         pin gets a buffer of its own (um)
proc move_clock_leaves {limit fewest reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set reach [expr {$reach * [$block getDbUnitsPerMicron]}]
  estimate_parasitics -placement

  # SRAM clock pins
  # An SRAM clock pin hangs on the nearest register leaf, up to
  # 620 um from its buffer, and that wire slows the leaf's
  # registers. Each one beyond the reach gets a clkbuf_16 of its own
  # on the leaf buffer's input net, the reach short of the pin.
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
      set leaf [clock_leaves_driver $net]
      if {$leaf eq "NULL" || [[$leaf getMaster] getName] ne [$master getName]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance <= $reach} {
        continue
      }
      set share [expr {$reach / double($distance)}]
      lappend moves [list $iterm $leaf [expr {$x + ($leaf_x - $x) * $share}] [expr {$y + ($leaf_y - $y) * $share}]]
    }
  }
  set count 0
  foreach move $moves {
    lassign $move iterm leaf x y
    set name clksplit_[incr count]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    clock_leaves_move $iterm $net
  }
  puts "clock_leaves: [llength $moves] SRAM clock pins on leaf buffers of their own"
  estimate_parasitics -placement

  # Registers on last-level nets
  # The tree builder hangs a few registers straight on a last-level
  # net over the limit, a stage above the other registers and at the
  # end of its long wires. Each joins the nearest leaf buffer of its
  # net, whose registers arrive near the mean.
  set nets 0
  set joined 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [clock_leaves_slew [$net getName]] <= $limit} {
      continue
    }
    set driver [clock_leaves_driver $net]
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
      incr buffers [clock_leaves_is_buffer [$iterm getInst]]
    }
    if {[llength $points] <= $fewest || $buffers * 2 < [llength $points]} {
      continue
    }
    incr nets

    set leaves {}
    foreach point $points {
      if {[[[[lindex $point 2] getInst] getMaster] getName] eq [$master getName]} {
        lappend leaves $point
      }
    }
    foreach point $points {
      lassign $point x y iterm
      if {[clock_leaves_is_buffer [$iterm getInst]] || [llength $leaves] == 0} {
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
      clock_leaves_move $iterm [[[$best getInst] findITerm X] getNet]
      incr joined
    }
  }
  puts "clock_leaves: $nets nets over the limit, $joined registers onto leaves"
  detailed_placement
  estimate_parasitics -placement
}
