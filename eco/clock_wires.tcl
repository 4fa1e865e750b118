# ============================================================
# clock_wires.tcl  Clock routing kept through the ECO round
# ============================================================
# While kept, each clock net is special and its shapes stand as fixed
# metal for both routers, while its own wire waits detached from it.
# The wire comes back before each database is written.

# ------------------------------------------------------------
# Shapes of a routed net
# ------------------------------------------------------------
# Segments and patches as layer and box, vias by name and origin.
# The path iterator passes over patches (RECT in the wire's code),
# so those are decoded apart: the decoder gives their layer and
# anchor, and the operands after each RECT code their offsets.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set kind tech_via
        if {$via eq "NULL"} {
          set via [$shape getVia]
          set kind via
        }
        set point [$path_shape cget -point]
        lappend shapes [list $kind [$via getName] [$point getX] [$point getY]]
      } else {
        set box [$shape getBox]
        lappend shapes [list box [[$shape getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  rename $paths ""
  rename $path ""
  rename $path_shape ""

  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      set offset [list [$wire getData $index]]
      foreach next {1 2 3} {
        lappend offset [$wire getData [expr {$index + $next}]]
      }
      lappend offsets $offset
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set patch 0
  while {[set code [$decoder next]] != 12} {
    if {$code != 8} {
      continue
    }
    lassign [$decoder getPoint] x y
    lassign [lindex $offsets $patch] x1 y1 x2 y2
    lappend shapes [list box [[$decoder getLayer] getName] \
      [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    incr patch
  }
  rename $decoder ""
  if {$patch != [llength $offsets]} {
    error "clock_wires: [[$wire getNet] getName] has [llength $offsets] patches, $patch decoded"
  }
  return $shapes
}

# The wire's code exactly, entry by entry
proc wire_code {wire} {
  set code {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend code [$wire getOpcode $index]:[$wire getData $index]
  }
  return $code
}

# Names with plain slashes, since the ECO round escapes them at its
# end as the flow writes them
proc plain_name {object} {
  return [string map {\\/ /} [$object getName]]
}

# Cells and pins on a net, by name
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# ------------------------------------------------------------
# Record of the base
# ------------------------------------------------------------
# Every clock net with its pins, wire code and shapes, and each cell
# with a pin on one, with its master, place and orientation
proc record_clock_wires {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set cells [dict create]
  set shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[$net isSpecial]} {
      error "clock_wires: clock net [$net getName] is special already"
    }
    set wire [$net getWire]
    set code {}
    set net_shapes {}
    if {$wire ne "NULL"} {
      set code [wire_code $wire]
      set net_shapes [wire_shapes $wire]
    }
    incr shapes [llength $net_shapes]
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via_layer [$guide getViaLayer]
      lappend guides [list [$guide getLayer] $via_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set nets [plain_name $net] [list $net [net_pins $net] $code $net_shapes $guides]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set cells [plain_name $inst] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  set ::clock_wires [dict create nets $nets cells $cells shapes $shapes]
  set ::clock_wires_detached [dict create]
  set ::clock_obstructions {}
  puts "clock wires: [dict size $nets] clock nets, $shapes shapes, [dict size $cells] cells on them"
}

# ------------------------------------------------------------
# Cells on the clock nets
# ------------------------------------------------------------
# A kept wire reaches its pins only while every cell on it keeps its
# master and place. Cells of the tree are held by hold_clock_tree,
# while registers, clock gates and macros must stay free, since
# set_dont_touch on a register stops hold repair at its D pin
# (RSZ-3009, insert_buffer failed with no loads left). Their
# masters' families are made dont-use instead, so that no repair
# can resize them. Placement is kept by legalize_changed, which
# locks every unchanged cell.
proc freeze_clock_cells {clock_tree} {
  set block [ord::get_db_block]
  set held [dict create]
  foreach object $clock_tree {
    if {[string match *dbInst $object]} {
      dict set held [plain_name $object] 1
    }
  }
  set families {}
  dict for {name entry} [dict get $::clock_wires cells] {
    if {[dict exists $held $name]} {
      continue
    }
    set master [[ord::get_db] findMaster [lindex $entry 0]]
    if {[$master isBlock]} {
      continue
    }
    lappend families [regsub {_[0-9]+$} [$master getName] {}]
  }
  set families [lsort -unique $families]
  foreach family $families {
    set_dont_use [get_lib_cells -quiet [list */$family */${family}_*]]
  }
  puts "clock wires: masters of [llength $families] families on the clock nets made dont-use: $families"
}

# ------------------------------------------------------------
# Obstructions of the kept shapes
# ------------------------------------------------------------
# The routers see the kept shapes as obstructions. The detailed
# router reads a special wire's box as a path and extends its ends by
# half its width, so it reported spacing faults 70 nm beyond the end
# of a met1 clock wire, which never cleared. Obstructions it reads
# exactly, and the global router takes them off its capacity.
proc copy_clock_shapes {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set copied 0
  set ::clock_pads [dict create]
  dict for {name entry} [dict get $::clock_wires nets] {
    foreach shape [lindex $entry 3] {
      if {[lindex $shape 0] eq "box"} {
        lassign $shape type layer x1 y1 x2 y2
        lappend ::clock_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
      } else {
        lassign $shape type via_name x y
        set via [expr {$type eq "via" ? [$block findVia $via_name] : [$tech findVia $via_name]}]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          set pad [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          lappend ::clock_obstructions [odb::dbObstruction_create $block $layer {*}[lrange $pad 1 end]]
          if {[lindex $pad 0] in {met1 met2}} {
            dict set ::clock_pads $pad 1
          }
        }
      }
      incr copied
    }
  }
  return $copied
}

# The global router sees no via pad of the kept wires on met1 or met2.
# Its layer adjustments (flow/fastroute.tcl) keep back the capacity of
# those layers that pin access takes, the clock pins' via stacks among
# them, as in the base's global route, where those stacks took none;
# their pads as obstructions take it a second time. On K22's final
# database alone, the whole global route with the clock wires kept
# overflowed by 1,970, by 1,720 with those pads left out, and by 1,481
# with no wire kept (E23 to E25, runs/eco.rst, section 18). The pads
# stand again as soon as each global route ends, for the detailed
# router and the placement.
proc lift_clock_pads {} {
  set block [ord::get_db_block]
  set kept {}
  set lifted 0
  foreach obstruction $::clock_obstructions {
    set box [$obstruction getBBox]
    if {[dict exists $::clock_pads [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      odb::dbObstruction_destroy $obstruction
      incr lifted
    } else {
      lappend kept $obstruction
    }
  }
  set ::clock_obstructions $kept
  return $lifted
}

proc restore_clock_pads {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  foreach pad [dict keys $::clock_pads] {
    lassign $pad layer x1 y1 x2 y2
    lappend ::clock_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
  }
}

if {[info commands clock_pads_global_route] eq ""} {
  rename global_route clock_pads_global_route
  proc global_route {args} {
    if {!$::clock_wires_kept} {
      return [clock_pads_global_route {*}$args]
    }
    lift_clock_pads
    set failed [catch {clock_pads_global_route {*}$args} message options]
    restore_clock_pads
    return -options $options $message
  }
}

proc remove_clock_shapes {} {
  foreach obstruction $::clock_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set ::clock_obstructions {}
}

# ------------------------------------------------------------
# Keep and release
# ------------------------------------------------------------
# A kept net is special, so that destroy_other_wires passes it over
# and neither router routes it. Three hazards of the detailed router
# are avoided while it is kept:
#   - it destroys the wire of every special net at its end, so the
#     own wire is detached from the net and attached again later
#   - it stops on a special net's guides (DRT-0218, guide is not
#     connected to design), so the guides are taken off and put back
#   - it stops with a segmentation fault in dbITerm::setAccessPoint
#     on a pin of a special net that holds a preferred access point,
#     so those are cleared for good (the next route makes its own)
proc keep_clock_wires {} {
  set block [ord::get_db_block]
  dict for {name entry} [dict get $::clock_wires nets] {
    set net [lindex $entry 0]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      dict set ::clock_wires_detached $name $wire
    }
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    $net clearGuides
    $net setSpecial
  }
  set copied [copy_clock_shapes]
  set ::clock_wires_kept 1
  puts "clock wires kept: [dict size [dict get $::clock_wires nets]] nets, $copied shapes"
}

proc release_clock_wires {} {
  set block [ord::get_db_block]
  remove_clock_shapes
  dict for {name entry} [dict get $::clock_wires nets] {
    set net [lindex $entry 0]
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "clock_wires: clock net $name was routed while kept"
    }
    if {[dict exists $::clock_wires_detached $name]} {
      [dict get $::clock_wires_detached $name] attach $net
      dict unset ::clock_wires_detached $name
    }
    foreach guide [lindex $entry 4] {
      lassign $guide layer via_layer x1 y1 x2 y2 congested connected jumper
      set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $copy setIsConnectedToTerm $connected
      $copy setIsJumper $jumper
    }
  }
  set ::clock_wires_kept 0
  puts "clock wires released: [dict size [dict get $::clock_wires nets]] nets"
}

# A database on disk holds the clock nets as plain nets, so that
# extraction, sign-off and later sessions see their wires as routed.
proc write_db_released {file} {
  release_clock_wires
  write_db $file
  keep_clock_wires
}

# Detailed placement runs with a placement blockage under each kept
# shape on li1 and met1, so that no new, resized or moved cell is
# placed with a pin under a clock wire, where the router can only
# short to it (a repair buffer on gcd under a met1 clock wire, whose
# short stayed through every pass). Unchanged cells stay locked in
# place under the wires, as in the base. The legalizer passes over
# placement blockages for the cells of a region, and left 22 new or
# resized cells of the ACS fence under kept met1 wires in E17, whose
# detailed route held the shorts at their pins (E18). So every
# movable cell with a pin still beside a kept shape after it is moved
# to the nearest free sites off the shapes (move_off_clock_shapes).
set ::clock_wires_kept 0
if {[info commands clock_free_placement] eq ""} {
  rename detailed_placement clock_free_placement
  proc detailed_placement {args} {
    if {!$::clock_wires_kept} {
      return [clock_free_placement {*}$args]
    }
    set block [ord::get_db_block]
    set blockages {}
    foreach obstruction $::clock_obstructions {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] in {li1 met1}} {
        lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set failed [catch {clock_free_placement {*}$args} message options]
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
    if {!$failed} {
      move_off_clock_shapes
    }
    return -options $options $message
  }
}

# ------------------------------------------------------------
# Movable cells off the kept shapes
# ------------------------------------------------------------
# Rows by index from the lowest: y, height, site pitch and the
# segments [x1 x2 origin orientation] that rows at that y cover
proc clock_rows {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    dict lappend rows $y [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0] [$row getOrient] \
      [$box yMax] [$row getSpacing]]
  }
  set ys [lsort -integer [dict keys $rows]]
  set first [lindex [dict get $rows [lindex $ys 0]] 0]
  set height [expr {[lindex $first 4] - [lindex $ys 0]}]
  return [list [lindex $ys 0] $height [lindex $first 5] $rows]
}

# Intervals [x1 x2] of each row index that boxes cover, each box
# widened by a margin on both sides
proc row_intervals {boxes y0 height margin} {
  set intervals [dict create]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set first [expr {max(0, ($y1 - $y0) / $height)}]
    set last [expr {($y2 - 1 - $y0) / $height}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend intervals $index [list [expr {$x1 - $margin}] [expr {$x2 + $margin}]]
    }
  }
  return $intervals
}

proc interval_free {intervals index x1 x2} {
  if {![dict exists $intervals $index]} {
    return 1
  }
  foreach interval [dict get $intervals $index] {
    lassign $interval u1 u2
    if {$u1 < $x2 && $u2 > $x1} {
      return 0
    }
  }
  return 1
}

# Free stretches of [x1 x2] between the intervals given
proc free_gaps {intervals x1 x2} {
  set gaps {}
  set at $x1
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval u1 u2
    if {$u1 > $at} {
      lappend gaps [list $at [expr {min($u1, $x2)}]]
    }
    set at [expr {max($at, $u2)}]
    if {$at >= $x2} {
      break
    }
  }
  if {$at < $x2} {
    lappend gaps [list $at $x2]
  }
  return $gaps
}

# Moves each cell that is neither locked nor fixed and has a signal
# pin within 0.3 um of a kept li1 or met1 shape, where the pin's via
# landing would touch or crowd it, to the nearest free sites (up to
# 20 rows and 200 um away) whose span holds no other cell, blockage or
# kept shape, nor one within met1 spacing of its ends, inside its own
# region and outside every other. A tie cell's span includes its
# padding. Stops if a cell finds none.
proc move_off_clock_shapes {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set margin [[$tech findLayer met1] getSpacing]
  lassign [clock_rows] y0 height pitch rows
  set shape_boxes {}
  foreach obstruction $::clock_obstructions {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in {li1 met1}} {
      lappend shape_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set shapes [row_intervals $shape_boxes $y0 $height $margin]
  set shape_rows [dict create]
  foreach shape $shape_boxes {
    lassign $shape x1 y1 x2 y2
    for {set index [expr {max(0, ($y1 - $y0) / $height)}]} {$index <= ($y2 - 1 - $y0) / $height} {incr index} {
      dict lappend shape_rows $index $shape
    }
  }

  # A cell moves if a signal pin of it lies within reach of a kept
  # shape: the pin's box widened by the via landing and spacing
  set movers {}
  set wanted [dict create]
  set access 300
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set index [expr {([$box yMin] - $y0) / $height}]
    if {[interval_free $shapes $index [$box xMin] [$box xMax]]} {
      continue
    }
    set reached 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      foreach shape [dict get $shape_rows $index] {
        lassign $shape x1 y1 x2 y2
        if {$x1 < [$pin xMax] + $access && $x2 > [$pin xMin] - $access
            && $y1 < [$pin yMax] + $access && $y2 > [$pin yMin] - $access} {
          set reached 1
          break
        }
      }
      if {$reached} {
        break
      }
    }
    if {$reached} {
      lappend movers $inst
      for {set row [expr {$index - 20}]} {$row <= $index + 20} {incr row} {
        dict set wanted $row 1
      }
    }
  }
  puts "clock wires: [llength $movers] movable cells on kept shapes"
  if {[llength $movers] == 0} {
    return 0
  }

  # Cells, macros with their halos, and blockages in the rows wanted
  set taken [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y1 [$box yMin]
    set y2 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x1 [expr {$x1 - [$halo xMin]}]
      set y1 [expr {$y1 - [$halo yMin]}]
      set x2 [expr {$x2 + [$halo xMax]}]
      set y2 [expr {$y2 + [$halo yMax]}]
    }
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      set x1 [expr {$x1 - $pitch}]
      set x2 [expr {$x2 + $pitch}]
    }
    set first [expr {max(0, ($y1 - $y0) / $height)}]
    set last [expr {($y2 - 1 - $y0) / $height}]
    for {set index $first} {$index <= $last} {incr index} {
      if {[dict exists $wanted $index]} {
        dict lappend taken $index [list $x1 $x2 $inst]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict for {index interval} [row_intervals [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] \
                                 $y0 $height 0] {
      if {[dict exists $wanted $index]} {
        dict lappend taken $index [list {*}[lindex $interval 0] blockage]
      }
    }
  }
  set regions {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend regions [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set moved 0
  set farthest 0
  set reach 200000
  foreach inst $movers {
    set box [$inst getBBox]
    # A tie cell keeps its padding of one site on each side, as
    # legalization keeps it: its span is sought one site wider at
    # both ends, and it stands one site in from the span's start.
    set pad 0
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      set pad $pitch
    }
    set width [expr {[$box xMax] - [$box xMin] + 2 * $pad}]
    set home [expr {([$box yMin] - $y0) / $height}]
    set group [$inst getGroup]
    set fenced [expr {$group ne "NULL" && [$group getRegion] ne "NULL"}]
    set w1 [expr {[$box xMin] - $reach}]
    set w2 [expr {[$box xMax] + $reach}]
    set best {}
    for {set distance 0} {$distance <= 20} {incr distance} {
      if {$best ne "" && $distance * $height >= [lindex $best 0]} {
        break
      }
      foreach step [lsort -unique [list $distance [expr {-$distance}]]] {
        set index [expr {$home + $step}]
        set y [expr {$y0 + $index * $height}]
        if {![dict exists $rows $y]} {
          continue
        }
        # What lies in the window of this row, the other regions, and
        # for a fenced cell the span of its own region in this row
        set near {}
        foreach source [list $shapes $taken] {
          if {[dict exists $source $index]} {
            foreach interval [dict get $source $index] {
              lassign $interval u1 u2 owner
              if {$owner ne $inst && $u1 < $w2 && $u2 > $w1} {
                lappend near [list $u1 $u2]
              }
            }
          }
        }
        set spans {}
        if {!$fenced} {
          set spans [list [list $w1 $w2]]
        }
        foreach fence $regions {
          lassign $fence fence_group f1 g1 f2 g2
          if {$fence_group eq $group && $y >= $g1 && $y + $height <= $g2} {
            lappend spans [list $f1 $f2]
          } elseif {$fence_group ne $group && $y < $g2 && $y + $height > $g1} {
            lappend near [list $f1 $f2]
          }
        }
        foreach segment [dict get $rows $y] {
          lassign $segment r1 r2 origin orient
          foreach span $spans {
            lassign $span s1 s2
            foreach gap [free_gaps $near [expr {max($r1, $s1, $w1)}] [expr {min($r2, $s2, $w2)}]] {
              lassign $gap g1 g2
              set low [expr {$origin + int(ceil(double($g1 - $origin) / $pitch)) * $pitch}]
              set high [expr {$origin + int(floor(double($g2 - $width - $origin) / $pitch)) * $pitch}]
              if {$low > $high} {
                continue
              }
              set x [expr {min(max([$box xMin] - $pad, $low), $high)}]
              set x [expr {$origin + (($x - $origin) / $pitch) * $pitch}]
              if {$x < $low} {
                set x $low
              }
              set cost [expr {abs($x + $pad - [$box xMin]) + $distance * $height}]
              if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x $y $orient $index]
              }
            }
          }
        }
      }
    }
    if {$best eq ""} {
      error "clock_wires: no free sites off the kept shapes within 20 rows and 200 um of [$inst getName]"
    }
    lassign $best cost x y orient index
    set farthest [expr {max($farthest, $cost)}]
    $inst setOrient $orient
    $inst setLocation [expr {$x + $pad}] $y
    dict lappend taken $index [list $x [expr {$x + $width}] $inst]
    incr moved
  }
  puts "clock wires: $moved movable cells moved off kept shapes, the farthest by [expr {$farthest / 1000.0}] um"
  return $moved
}

# ------------------------------------------------------------
# Check against the record
# ------------------------------------------------------------
# Every clock net keeps its pins and wire code, and every cell on
# them its master, place and orientation. Stops at the first net
# or cell that differs.
proc check_clock_wires {tag} {
  set block [ord::get_db_block]
  set nets [dict get $::clock_wires nets]
  set now_nets [dict create]
  foreach net [$block getNets] {
    dict set now_nets [plain_name $net] $net
    if {[$net getSigType] eq "CLOCK" && ![dict exists $nets [plain_name $net]]} {
      error "$tag clock wires: clock net [$net getName] is not in the base"
    }
  }
  dict for {name entry} $nets {
    lassign $entry kept pins code
    if {![dict exists $now_nets $name] || [dict get $now_nets $name] ne $kept} {
      error "$tag clock wires: clock net $name is gone"
    }
    if {[$kept isSpecial] || [llength [$kept getSWires]] > 0} {
      error "$tag clock wires: clock net $name is still kept"
    }
    if {[net_pins $kept] ne $pins} {
      error "$tag clock wires: clock net $name has other pins than in the base"
    }
    set wire [$kept getWire]
    set now {}
    if {$wire ne "NULL"} {
      set now [wire_code $wire]
    }
    if {$now ne $code} {
      error "$tag clock wires: clock net $name differs from the base"
    }
  }
  set now_cells [dict create]
  foreach inst [$block getInsts] {
    dict set now_cells [plain_name $inst] $inst
  }
  dict for {name entry} [dict get $::clock_wires cells] {
    if {![dict exists $now_cells $name]} {
      error "$tag clock wires: cell $name is gone"
    }
    set inst [dict get $now_cells $name]
    if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $entry} {
      error "$tag clock wires: cell $name on a clock net was resized or moved"
    }
  }
  puts "$tag clock nets: [dict size $nets]"
  puts "$tag clock wires kept: [dict size $nets] nets, [dict get $::clock_wires shapes] shapes, identical to the base"
}
