# ============================================================
# count_cells.tcl  Standard cells of each unit in a database
# ============================================================

read_db $::env(CHECK_ODB)

set counts [dict create]
set macros 0
set total  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
    continue
  }
  if {[string match *tapvpwrvgnd* [$master getName]]} {
    continue
  }
  set unit [lindex [split [$inst getName] "/."] 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  regsub {^u_(writer|ring|ir|dec)[0-9]$} $unit {u_\1*} unit
  dict incr counts $unit
  incr total
}

puts [format "%-16s %8s" unit cells]
foreach unit [lsort [dict keys $counts]] {
  puts [format "%-16s %8d" $unit [dict get $counts $unit]]
}
puts [format "%-16s %8d" total $total]
puts [format "%-16s %8d" macros $macros]
