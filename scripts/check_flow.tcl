# ============================================================
# check_flow.tcl  Constraint, macro and supply gate of a database
# ============================================================

set failures 0

proc result {ok name message} {
  global failures
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $message]
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "FLOW CHECK FAIL: $failures checks failed"
    exit 1
  }
  puts "FLOW CHECK PASS"
  exit 0
}

# ------------------------------------------------------------
# Database, views and constraints
# ------------------------------------------------------------
set mode $::env(SIGNOFF_MODE)
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  result 0 database "no database to check (CHECK_ODB)"
  finish
}
read_db $::env(CHECK_ODB)

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $cell_lib
foreach view [glob -nocomplain build/flow/views/*.lib] {
  read_liberty $view
}

# A warning while the constraints are read means that a name
# matched nothing or a command was refused.
sta::redirect_string_begin
set read_error [catch {read_sdc $::env(CHECK_SDC)} error_text]
set messages [sta::redirect_string_end]
set warnings [regexp -all -line {^\[(WARNING|ERROR)} $messages]
result [expr {!$read_error && !$warnings}] sdc_$mode \
  [expr {$read_error ? $error_text : "$warnings warnings while reading [file tail $::env(CHECK_SDC)]"}]
if {$warnings} {
  puts $messages
}

# ------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
result [expr {$setup_report eq ""}] constrained_$mode \
  [expr {$setup_report eq "" ? "check_setup is clean" : "check_setup reports problems"}]
if {$setup_report ne ""} {
  puts [join [lrange [split $setup_report "\n"] 0 40] "\n"]
}

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------
set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set illegal {}
foreach macro $macros {
  set box  [$macro getBBox]
  set name [$macro getName]
  if {![$macro isPlaced]} {
    lappend illegal "$name unplaced"
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name outside the die"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend illegal "$name off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
result [expr {[llength $macros] == 10 && ![llength $illegal]}] macros \
  "[llength $macros] macros [expr {[llength $illegal] ? [join $illegal {, }] : {placed legally}}]"

# ------------------------------------------------------------
# Supplies
# ------------------------------------------------------------
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {![llength $unconnected]}] supplies \
  [expr {[llength $unconnected] ? "[llength $unconnected] supply pins off VDD and VSS, first [lindex $unconnected 0]" : "every supply pin on VDD or VSS"}]

finish
