# ============================================================
# clock_trunks.tcl  Slow trunk nets of the routed clock tree split
# ============================================================
# Sourced by the closure stage, which reads the tree's wires as its
# whole route left them, extracted at ss. A trunk net is a clock
# net that a clkbuf_16 drives and on which buffers are most of the
# sinks. One whose slew at ss exceeds the limit is split: its
# sinks are halved along the longer side of their bounding box, the
# driver moves to the centre of the half nearer to it, and a copy of
# it, on the same input net, drives the other half from that half's
# centre. Legalization then places both.
#
# On K08's closed database, clknet_4_9_0_clk_regs drove 0.742 pF at
# a slew of 1.235 ns at ss, the next trunk net 0.879 ns, and the
# latest register of the tree (u_dec1/read_valid1, 1.301 ns above the
# clk mean) lay behind it (runs/cts.rst, section 13).

# The tree walks of the tree stage's sink moves: driver, buffer and
# worst slew of a net
source [file join [file dirname [info script]] clock_leaves.tcl]

set ::clock_trunks_count 0

# Centre of a list of {x y iterm} points
proc clock_trunks_centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# limit   slew at ss over which a trunk net is split (ns)
# fewest  sinks below which a net is left as it is
# tag     prefix of the output lines
# Returns the number of nets split.
proc split_clock_trunks {limit fewest tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set chosen {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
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
    if {[llength $points] < $fewest || $buffers * 2 < [llength $points]} {
      continue
    }
    set slew [clock_leaves_slew [$net getName]]
    if {$slew > $limit} {
      lappend chosen [list $net $driver $points $slew]
    }
  }

  foreach item $chosen {
    lassign $item net driver points slew
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    set first [lrange $sorted 0 [expr {$half - 1}]]
    set second [lrange $sorted $half end]

    # The driver keeps the half whose centre lies nearer to it.
    set inst $driver
    lassign [$inst getLocation] driver_x driver_y
    set centres [list [clock_trunks_centre $first] [clock_trunks_centre $second]]
    set distances {}
    foreach centre $centres {
      lappend distances [expr {abs([lindex $centre 0] - $driver_x) + abs([lindex $centre 1] - $driver_y)}]
    }
    if {[lindex $distances 1] < [lindex $distances 0]} {
      set kept $second
      set moved $first
      set centres [lreverse $centres]
    } else {
      set kept $first
      set moved $second
    }

    set name clktrunk_[incr ::clock_trunks_count]
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    foreach point $moved {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [lindex $centres 0] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    lassign [lindex $centres 1] x y
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    puts [format "%s trunk %s split: slew %.3f ns at ss, %d sinks kept by %s, %d moved to %s" \
      $tag [$net getName] $slew [llength $kept] [$inst getName] [llength $moved] $name]
  }
  puts "$tag trunk nets over [format %.2f $limit] ns at ss split: [llength $chosen]"
  return [llength $chosen]
}
