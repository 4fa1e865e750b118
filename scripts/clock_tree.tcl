# ============================================================
# clock_tree.tcl  Skew and insertion delay at one corner
# ============================================================

# Usage: CHECK_ODB=... CHECK_CORNER=slow|typical|fast [CHECK_SPEF=...]
#        openroad -exit scripts/clock_tree.tcl
# One corner is loaded a session, so that no delay of another
# corner leaks into the figures. Without CHECK_SPEF the wires are
# estimated from placement. Ends with CLOCK TREE PASS, or CLOCK
# TREE FAIL and exit status 1.

set failures 0

proc result {verdict name message} {
  global failures
  puts [format "%-4s %-26s %s" $verdict $name $message]
  if {$verdict ne "PASS"} {
    incr failures
  }
}

proc check {name condition message} {
  result [expr {$condition ? "PASS" : "FAIL"}] $name $message
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc finish {} {
  global failures
  if {$failures == 0} {
    puts "CLOCK TREE PASS"
    exit 0
  }
  puts "CLOCK TREE FAIL ($failures)"
  exit 1
}

# ------------------------------------------------------------
# Corner and design
# ------------------------------------------------------------
set corner [setting CHECK_CORNER ""]
set cell_libs {
  slow    sky130_fd_sc_hd__ss_100C_1v60
  typical sky130_fd_sc_hd__tt_025C_1v80
  fast    sky130_fd_sc_hd__ff_n40C_1v95
}
if {![dict exists $cell_libs $corner]} {
  result FAIL corner "CHECK_CORNER is '$corner', not slow, typical or fast"
  finish
}

set odb [setting CHECK_ODB ""]
set views [setting CHECK_VIEWS build/flow/views]
set liberty [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $cell_libs $corner].lib \
  $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
foreach file [concat [list $odb] $liberty] {
  if {![file exists $file]} {
    result FAIL inputs "missing $file"
    finish
  }
}

read_db $odb
foreach file $liberty {
  read_liberty $file
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source [setting CHECK_SDC constraints/cdec.sdc]

set spef [setting CHECK_SPEF ""]
if {$spef ne ""} {
  if {![file exists $spef]} {
    result FAIL inputs "missing $spef"
    finish
  }
  read_spef $spef
  set wires "extracted ($spef)"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
}
puts "corner $corner, wires $wires"

# ------------------------------------------------------------
# Limits
# ------------------------------------------------------------
# Every sink of a clock arrives within the spread below of the
# clock's mean, at every corner (specification, section 6.1).
set spread_limit    [setting CLOCK_SPREAD_NS 1.0]
set insertion_limit [setting CLOCK_INSERTION_NS 8.0]

# ------------------------------------------------------------
# Sinks of each clock
# ------------------------------------------------------------
# Registers, latches and the SRAM clock pins. A sink that no
# buffer drives means that the tree was not built.
proc sram_pins {} {
  set pins {}
  foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {![string match sky130_sram_* $master]} continue
    foreach name {clk0 clk1} {
      lappend pins [get_pins [get_full_name $inst]/$name]
    }
  }
  return $pins
}

proc driver_master {pin} {
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_property [get_cells -of_objects $driver] ref_name]
  }
  return port
}

set srams [sram_pins]
foreach clock {clk reg_clk} {
  # A tied clock pin (an unused SRAM port) has no clock and is no sink
  set all_sinks {}
  set macro_sinks {}
  foreach pin [concat [all_registers -clock_pins -clock $clock] [all_registers -level_sensitive -clock_pins -clock $clock] $srams] {
    foreach pin_clock [get_property $pin clocks] {
      if {[get_property $pin_clock full_name] eq $clock} {
        lappend all_sinks $pin
        if {[lsearch -exact $srams $pin] >= 0} {
          lappend macro_sinks $pin
        }
      }
    }
  }
  set all_sinks [lsort -unique $all_sinks]
  set macro_sinks [lsort -unique $macro_sinks]
  set count [llength $all_sinks]
  if {$count == 0} {
    result FAIL "$clock sinks" "no register or macro clock pin is clocked by $clock"
    continue
  }

  set arrivals {}
  set unbuffered 0
  foreach pin $all_sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      result FAIL "$clock arrival" "no arrival at [get_full_name $pin]"
      continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
    set master [driver_master $pin]
    if {![string match sky130_fd_sc_hd__clkbuf* $master] && ![string match sky130_fd_sc_hd__clkinv* $master]} {
      incr unbuffered
      if {$unbuffered <= 5} {
        puts "     unbuffered sink [get_full_name $pin] driven by $master"
      }
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin

  set macro_arrivals {}
  foreach pin $macro_sinks {
    lappend macro_arrivals [get_property $pin arrival_max_rise]
  }
  set macro_text "no SRAM"
  if {[llength $macro_arrivals] > 0} {
    set macro_arrivals [lsort -real $macro_arrivals]
    set macro_text [format "SRAMs %.3f to %.3f" [lindex $macro_arrivals 0] [lindex $macro_arrivals end]]
  }

  puts [format "%s: %d sinks, insertion %.3f to %.3f ns, mean %.3f, skew %.3f, %s" \
    $clock $count $earliest $latest $mean [expr {$latest - $earliest}] $macro_text]
  puts [format "     earliest %s\n     latest   %s" $earliest_pin $latest_pin]

  check "$clock tree built" [expr {$unbuffered == 0}] "$unbuffered of $count sinks without a clock buffer"
  check "$clock spread" [expr {$latest - $mean <= $spread_limit && $mean - $earliest <= $spread_limit}] \
    [format "%.3f below and %.3f above the mean, limit %.2f" [expr {$mean - $earliest}] [expr {$latest - $mean}] $spread_limit]
  check "$clock insertion" [expr {$latest <= $insertion_limit}] [format "latest %.3f ns, limit %.2f" $latest $insertion_limit]
}

finish
