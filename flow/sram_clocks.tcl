# ============================================================
# sram_clocks.tcl  SRAM clock pins onto the register tree
# ============================================================

set block [ord::get_db_block]

# Each pin joins the leaf of its clock's free register tree whose
# buffer lies nearest, so that the macro is clocked with the
# registers of its wrapper and never behind a unit's clock gate.
proc leaf_buffers {block clock} {
  # The tree builder names the register tree of a clock that also
  # has macro or clock-gate sinks CLOCK_regs.
  set tree $clock
  if {[$block findNet "${clock}_regs"] ne "NULL"} {
    set tree "${clock}_regs"
  }
  set buffers {}
  foreach net [$block getNets] {
    if {![regexp "^clknet_leaf_\\d+_${tree}\$" [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lappend buffers [list [$driver getInst] $net]
  }
  return $buffers
}

set leaves {}
foreach record $::sram_clock_pins {
  lassign $record inst_name pin clock
  if {![dict exists $leaves $clock]} {
    dict set leaves $clock [leaf_buffers $block $clock]
  }
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach entry [dict get $leaves $clock] {
    lassign $entry buffer net
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "post_cts: no leaf of $clock for $inst_name/$pin"
  }
  $iterm connect $best
  puts "post_cts: $inst_name/$pin on [$best getName], [expr {$best_distance / 1000.0}] um from its buffer"
}
