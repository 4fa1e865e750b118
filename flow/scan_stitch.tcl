# ============================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ============================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains 8

proc scan_buffer {master} {
  return [regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} [$master getName]]
}

proc scan_clock_gate {master} {
  return [string match sky130_fd_sc_hd__sdlclkp_* [$master getName]]
}

# Output pin or port that drives a net, as {kind object}
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm $bterm]
    }
  }
  return [list none ""]
}

# Clock port behind a clock pin, through buffers and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lassign [scan_driver $net] kind driver
    if {$kind eq "bterm"} {
      return [$driver getName]
    }
    if {$kind eq "none"} {
      break
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[scan_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[scan_clock_gate $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "[$master getName] ([$inst getName])"
    }
  }
  return "nothing"
}

# Net that a port's signal reaches past its input buffers
proc scan_port_net {block name} {
  set net [[$block findBTerm $name] getNet]
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![scan_buffer [$inst getMaster]]} break
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} break
    set net $output
  }
  return $net
}

# Net on an output pin, made when the pin has none
proc scan_output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getId]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_pin_centre {block name} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cell placed on a reference cell, in its placement group, for the
# detailed placer to legalize
proc scan_place {inst reference} {
  $inst setLocation {*}[$reference getLocation]
  $inst setPlacementStatus PLACED
  set group [$reference getGroup]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}

# Buffer on the member nearest the members' centre, with a new net
proc scan_tree_buffer {block master name members} {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign [scan_centre $member] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  set nearest ""
  foreach member $members {
    lassign [scan_centre $member] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $member
      set best $distance
    }
  }
  set buffer [odb::dbInst_create $block $master $name]
  scan_place $buffer $nearest
  [$buffer findITerm X] connect [odb::dbNet_create $block "${name}_out"]
  return $buffer
}

# Distance along a Hilbert curve over a 1024 x 1024 grid of the die
proc scan_hilbert {x y} {
  set side 1024
  set distance 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr distance [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $distance
}

# ------------------------------------------------------------
# Flops and clock domains
# ------------------------------------------------------------
set die     [$block getDieArea]
set domains {clk reg_clk}
set flops   [dict create]
set roots   [dict create]
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[scan_clock_gate $master]} continue
  if {[$master findMTerm CLK] eq "NULL" && [$master findMTerm GATE] eq "NULL" && [$master findMTerm GATE_N] eq "NULL"} continue
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    lappend refused "$name ([$master getName]) has no scan input"
    continue
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    lappend refused "$name is already stitched"
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $clock_net]} {
    dict set roots $clock_net [scan_clock_root [$inst findITerm CLK]]
  }
  set domain [dict get $roots $clock_net]
  if {$domain ni $domains} {
    lappend refused "$name is clocked from $domain"
    continue
  }
  lassign [scan_centre $inst] x y
  set grid_x [expr {min(1023, int(1024.0 * ($x - [$die xMin]) / [$die dx]))}]
  set grid_y [expr {min(1023, int(1024.0 * ($y - [$die yMin]) / [$die dy]))}]
  dict set flops $inst [list $domain [scan_hilbert $grid_x $grid_y] $x $y]
}
if {[llength $refused]} {
  foreach line [lrange $refused 0 19] {
    puts "scan: $line"
  }
  error "scan: [llength $refused] flops cannot be placed in a chain"
}
set total [dict size $flops]
if {$total < $chains} {
  error "scan: $total flops for $chains chains"
}

# ------------------------------------------------------------
# Order by location
# ------------------------------------------------------------
# The clk flops follow one Hilbert curve over the die, and the
# reg_clk flops form one block at their median place on it.
set by_domain [dict create clk {} reg_clk {}]
dict for {inst record} $flops {
  dict lappend by_domain [lindex $record 0] [list $inst [lindex $record 1]]
}
set core_order [lsort -integer -index 1 [dict get $by_domain clk]]
set port_order [lsort -integer -index 1 [dict get $by_domain reg_clk]]

set order [lmap entry $core_order {lindex $entry 0}]
set register_block [lmap entry $port_order {lindex $entry 0}]
if {[llength $register_block]} {
  set median [lindex $port_order [expr {[llength $port_order] / 2}] 1]
  set at 0
  while {$at < [llength $core_order] && [lindex $core_order $at 1] < $median} {
    incr at
  }
  set order [linsert $order $at {*}$register_block]
}

# ------------------------------------------------------------
# Synchronizer stages
# ------------------------------------------------------------
# Each first stage is followed by its own second stage, so that its
# scan output feeds nothing but that flop and never ends a chain.
set second_of [dict create]
foreach inst $order {
  if {![regexp {(^|/)stage1(\$|$)} [$inst getName]]} continue
  set net [[$inst findITerm Q] getNet]
  set second ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm getMTerm] eq [[$load getMaster] findMTerm D] && [dict exists $flops $load]} {
        set second $load
      }
    }
  }
  if {$second eq "" || [lindex [dict get $flops $second] 0] ne [lindex [dict get $flops $inst] 0]} {
    error "scan: no second stage in the domain of [$inst getName]"
  }
  dict set second_of $inst $second
}
set seconds [dict values $second_of]
set paired {}
foreach inst $order {
  if {$inst in $seconds} continue
  lappend paired $inst
  if {[dict exists $second_of $inst]} {
    lappend paired [dict get $second_of $inst]
  }
}
set order $paired

# ------------------------------------------------------------
# Cut into chains
# ------------------------------------------------------------
# A chain ends only between units: a single flop, a synchronizer
# pair, or the whole reg_clk block. Each cut is taken at the unit
# boundary nearest its share of the total, so the lengths differ
# by at most one unit.
set units   {}
set pending {}
set skip    ""
foreach inst $order {
  if {$inst eq $skip} continue
  if {$inst in $register_block} {
    lappend pending $inst
    if {[llength $pending] == [llength $register_block]} {
      lappend units $pending
      set pending {}
    }
  } elseif {[dict exists $second_of $inst]} {
    set skip [dict get $second_of $inst]
    lappend units [list $inst $skip]
  } else {
    lappend units [list $inst]
  }
}
set chain_flops {}
set current {}
set placed 0
set chain 0
foreach unit $units {
  set target [expr {round(double($total) * ($chain + 1) / $chains)}]
  set size [llength $unit]
  if {$chain < $chains - 1 && [llength $current] && abs($placed + $size - $target) > abs($target - $placed)} {
    lappend chain_flops $current
    set current {}
    incr chain
  }
  lappend current {*}$unit
  incr placed $size
}
lappend chain_flops $current
if {[llength $chain_flops] != $chains} {
  error "scan: [llength $chain_flops] chains cut instead of $chains"
}

# ------------------------------------------------------------
# Stitch
# ------------------------------------------------------------
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set tie_master    [$db findMaster sky130_fd_sc_hd__conb_1]
set list_lines    {}
set wire          0
set latches       0

for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $chain_flops $chain]
  set source_net [scan_port_net $block "scan_in\[$chain\]"]
  lassign [scan_pin_centre $block "scan_in\[$chain\]"] last_x last_y
  set previous ""

  for {set position 0} {$position < [llength $members]} {incr position} {
    set inst [lindex $members $position]
    lassign [dict get $flops $inst] domain distance x y
    set latch_name "-"
    if {$previous ne "" && $domain ne [lindex [dict get $flops $previous] 0]} {
      # Lockup latch on the launching flop's clock: it opens while
      # that clock is low and holds the bit through the capturing
      # domain's edge, whatever the skew between the two trees.
      set latch_name "scan_lockup_${chain}_$latches"
      set latch [odb::dbInst_create $block $lockup_master $latch_name]
      scan_place $latch $previous
      [$latch findITerm D] connect $source_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set source_net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm Q] connect $source_net
      lset list_lines end 4 $latch_name
      incr latches
    }
    [$inst findITerm SCD] connect $source_net
    set source_net [scan_output_net $block $inst Q]
    incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    lassign [list $x $y] last_x last_y
    lappend list_lines [list $chain $position $domain [$inst getName] "-"]
    set previous $inst
  }
  lassign [scan_pin_centre $block "scan_out\[$chain\]"] x y
  incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]

  # The tie that held scan_out low gives its loads to the last flop.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set net $port_net
  while {1} {
    lassign [scan_driver $net] kind driver
    if {$kind ne "iterm"} {
      error "scan: scan_out\[$chain\] is not driven by a tie cell"
    }
    set inst [$driver getInst]
    if {[scan_buffer [$inst getMaster]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[$inst getMaster] ne $tie_master} {
      error "scan: scan_out\[$chain\] is driven by [$inst getName], not a tie cell"
    }
    break
  }
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      $iterm disconnect
      $iterm connect $source_net
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $source_net
  }
  $driver disconnect
  odb::dbNet_destroy $net
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

# ------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------
# A single scan_en net to every flop becomes a string of slew
# repair buffers over 10 ns deep. Instead a two-level tree drives
# groups of neighbours along the chain order, and the resizer
# repairs only the port net and the branch wires.
set leaf_master   [$db findMaster sky130_fd_sc_hd__buf_8]
set branch_master [$db findMaster sky130_fd_sc_hd__buf_16]
set leaf_size     32
set branch_size   16
set enable_net    [scan_port_net $block scan_en]

set leaves {}
for {set start 0} {$start < [llength $order]} {incr start $leaf_size} {
  set members [lrange $order $start [expr {$start + $leaf_size - 1}]]
  set leaf [scan_tree_buffer $block $leaf_master "scan_enable_leaf_[llength $leaves]" $members]
  foreach inst $members {
    [$inst findITerm SCE] connect [[$leaf findITerm X] getNet]
  }
  lappend leaves $leaf
}
set branches 0
for {set start 0} {$start < [llength $leaves]} {incr start $branch_size} {
  set members [lrange $leaves $start [expr {$start + $branch_size - 1}]]
  set branch [scan_tree_buffer $block $branch_master "scan_enable_branch_$branches" $members]
  foreach leaf $members {
    [$leaf findITerm A] connect [[$branch findITerm X] getNet]
  }
  [$branch findITerm A] connect $enable_net
  incr branches
}

# The new cells join the supply nets by the grid's rules.
global_connect

# ------------------------------------------------------------
# Chain list
# ------------------------------------------------------------
set lengths [lmap members $chain_flops {llength $members}]
set reports [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}]
set list_file [open [file join $reports scan_chains.txt] w]
puts $list_file [format "%-5s %-5s %-7s %-13s %s" "#chain" order domain latch flop]
foreach line $list_lines {
  lassign $line chain position domain name latch_name
  puts $list_file [format "%-6s %-5s %-7s %-13s %s" $chain $position $domain $latch_name $name]
}
close $list_file

puts [format "scan: %d flops in %d chains of %d to %d, %d lockup latches, %.0f um of chain wire" \
  $total $chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $latches \
  [expr {double($wire) / [$block getDbUnitsPerMicron]}]]
puts "scan: chain lengths $lengths"
puts "scan: scan_en tree of $branches branch and [llength $leaves] leaf buffers"
