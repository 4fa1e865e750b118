# ============================================================
# clock_split.tcl  Clock nets split among copies of their buffer
# ============================================================
# Sourced by post_cts.tcl. The tree builder ends its H-tree with
# nets that carry 10 to 28 leaf buffers from a clkbuf_16 up to
# 300 um away, which read up to 0.72 ns of slew at ss against the
# 0.25 ns that the SDC sets on clock paths (C12 in the tree run
# record). Each clock net over the limit whose driver is a tree
# clkbuf_16 has its sinks grouped by place, a few to a group and at
# least two groups; the driver moves to the first group's centre and
# a copy of it, on the same input net, drives each other group from
# that group's centre. SRAM clock pins, hung on the nearest leaf
# after the tree is built, are sinks like the others. No level is added, so the insertion delay stays close.
# A net that feeds the copies may go over the limit in turn, so
# the pass repeats.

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

# Worst input slew on a net, at the worst corner loaded
proc clock_split_slew {net_name} {
  set net [get_nets -quiet $net_name]
  set worst 0
  if {$net eq ""} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc split_clock_nets {limit group_size passes} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set copies 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set split 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [clock_split_slew [$net getName]] <= $limit} {
        continue
      }
      set driver "NULL"
      set points {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y $iterm]
      }
      # Only tree buffers are copied: the root buffers at the clock
      # pins and the clock gates stay as they are.
      if {$driver eq "NULL" || [[$driver getMaster] getName] ne [$master getName]
          || [string match clkroot_* [$driver getName]]} {
        continue
      }
      # At least two groups, so that a net over the limit is split
      # even with few sinks; a net with one sink gets its driver
      # moved beside it.
      set sinks [llength $points]
      set count [expr {min($sinks, max(2, int(ceil($sinks / double($group_size)))))}]
      if {$count < 1} {
        continue
      }
      lassign [clock_split_groups $points $count] groups centres
      set input_net [[$driver findITerm A] getNet]
      set first 1
      foreach group $groups centre $centres {
        if {[llength $group] == 0} {
          continue
        }
        lassign $centre x y
        if {$first} {
          $driver setLocation [expr {int($x)}] [expr {int($y)}]
          set first 0
          continue
        }
        incr copies
        set copy [odb::dbInst_create $block $master "[$driver getName]_split$copies"]
        set copy_net [odb::dbNet_create $block "[$net getName]_split$copies"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        [$copy findITerm X] connect $copy_net
        foreach point $group {
          set iterm [lindex $point 2]
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation [expr {int($x)}] [expr {int($y)}]
        $copy setPlacementStatus PLACED
      }
      incr split
    }
    detailed_placement
    puts "clock_split: pass $pass, $split nets split, $copies buffer copies in all"
  }
  estimate_parasitics -placement
}
