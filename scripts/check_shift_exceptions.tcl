# ============================================================
# check_shift_exceptions.tcl  Shift-mode exceptions on the netlist
# ============================================================

# Usage: CHECK_NETLIST=.../6_final.v [CHECK_SDC=constraints/cdec.sdc]
#        sta -no_init -exit scripts/check_shift_exceptions.tcl
# Run from the project's root. Ends with SHIFT EXCEPTIONS PASS, or
# SHIFT EXCEPTIONS FAIL and exit status 1.

set failures 0
set shown    0

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc fail {message} {
  global failures shown
  incr failures
  if {[incr shown] <= 20} {
    puts "FAIL $message"
  }
}

proc port_of {pin} {
  return [[$pin liberty_port] name]
}

proc pin_of {instance name} {
  set iterator [$instance pin_iterator]
  set found ""
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[port_of $pin] eq $name} {
      set found $pin
    }
  }
  $iterator finish
  return $found
}

proc has_port {cell name} {
  return [expr {[$cell find_liberty_port $name] ne "NULL"}]
}

# Source of a pin's net through buffers: "port NAME", or what stops the walk
proc buffered_source {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin net]
    if {$net eq "NULL"} {
      return "no net"
    }
    set ports   [get_ports -quiet -of_objects $net]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $ports] + [llength $drivers] != 1} {
      return "[llength $ports] ports and [llength $drivers] drivers on [get_full_name $net]"
    }
    if {[llength $ports]} {
      return "port [get_full_name [lindex $ports 0]]"
    }
    set instance [[lindex $drivers 0] instance]
    set cell     [$instance liberty_cell]
    if {![$cell is_buffer]} {
      return "[$cell name] [get_full_name $instance]"
    }
    set pin [pin_of $instance A]
    if {$pin eq ""} {
      return "buffer [get_full_name $instance] without A"
    }
  }
  return "more than 64 buffers"
}

# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------
set libraries $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $libraries/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $libraries/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $libraries/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_verilog [setting CHECK_NETLIST build/flow/results/sky130hd/cdec/base/6_final.v]
link_design cdec

# ------------------------------------------------------------
# Exceptions as the timer holds them
# ------------------------------------------------------------
set ::env(SIGNOFF_MODE) shift
source [setting CHECK_SDC constraints/cdec.sdc]
set written [file join [setting CHECK_WORK /tmp] shift_exceptions_[pid].sdc]
write_sdc -no_timestamp $written

set reader [interp create -safe]
foreach kind {ports pins clocks cells nets lib_cells lib_pins} {
  $reader eval [list proc get_$kind {name args} "return $kind:\$name"]
}
$reader eval {
  set exceptions {}
  proc exception {command arguments} {
    lappend ::exceptions [list $command $arguments]
  }
  foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
    proc $command {args} "exception $command \$args"
  }
  proc current_design {args} {}
}
$reader alias unknown list
$reader invokehidden source $written
set exceptions [$reader eval {set exceptions}]
interp delete $reader
file delete $written

# ------------------------------------------------------------
# Named pins
# ------------------------------------------------------------
# A pin that an exception ends on or passes through must be D or DE
# of a scan flop or GATE of a clock gate, with SCE from scan_en
# through buffers only, and the exception must leave setup timed.
set named 0
set using 0
foreach entry $exceptions {
  lassign $entry command arguments
  set pins {}
  set option ""
  foreach argument $arguments {
    if {[string match -* $argument]} {
      set option $argument
      continue
    }
    if {$option ni {-to -rise_to -fall_to -through -rise_through -fall_through}} continue
    foreach word $argument {
      if {[string match pins:* $word]} {
        lappend pins [string range $word 5 end]
      }
    }
  }
  if {![llength $pins]} continue
  incr using
  if {$command ne "set_false_path" || "-hold" ni $arguments} {
    fail "$command [lrange $arguments 0 2] names pins and is not a hold-only false path"
  }
  foreach name $pins {
    incr named
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      fail "$name: no such pin"
      continue
    }
    set instance [$pin instance]
    set cell     [$instance liberty_cell]
    set port     [port_of $pin]
    set flop     [expr {[has_port $cell SCD] && [has_port $cell SCE] && ![has_port $cell GCLK]}]
    set gate     [expr {[has_port $cell SCE] && [has_port $cell GCLK]}]
    if {!(($flop && $port in {D DE}) || ($gate && $port eq "GATE"))} {
      fail "$name: $port of [$cell name] is no held scan input"
      continue
    }
    set enable [pin_of $instance SCE]
    set source [buffered_source $enable]
    if {$source ne "port scan_en"} {
      fail "$name: SCE comes from $source, not scan_en through buffers"
      continue
    }
    if {[sta::pin_sim_logic_value $enable] ne "1"} {
      fail "$name: SCE is [sta::pin_sim_logic_value $enable] under the shift mode's case analysis"
    }
  }
}

# ------------------------------------------------------------
# Result
# ------------------------------------------------------------
puts "pins named: $named, in $using exceptions"
if {!$using} {
  fail "no shift-mode exception names a pin"
}
if {$failures} {
  puts "SHIFT EXCEPTIONS FAIL ($failures)"
  exit 1
}
puts "SHIFT EXCEPTIONS PASS"
