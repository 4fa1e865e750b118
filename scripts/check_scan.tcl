# ============================================================
# check_scan.tcl  Scan chain rules on a placed database
# ============================================================

# Usage: CHECK_ODB=... SCAN_CHAINS=.../scan_chains.txt openroad -exit scripts/check_scan.tcl
# Ends with SCAN PASS, or SCAN FAIL and exit status 1.

set failures 0
set chains   8
set balance  0.10

proc result {verdict name message} {
  global failures
  puts [format "%-4s %-22s %s" $verdict $name $message]
  if {$verdict ne "PASS"} {
    incr failures
  }
}

proc check {name condition message} {
  result [expr {$condition ? "PASS" : "FAIL"}] $name $message
}

proc first {items} {
  return "[llength $items], first [lrange $items 0 2]"
}

proc is_buffer {master} {
  return [regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} [$master getName]]
}

proc is_clock_gate {master} {
  return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

proc is_flop {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && ![is_clock_gate $master]}]
}

proc is_latch {master} {
  return [expr {[$master findMTerm D] ne "NULL" && ([$master findMTerm GATE] ne "NULL" || [$master findMTerm GATE_N] ne "NULL")}]
}

proc is_first_stage {inst} {
  return [regexp {(^|/)stage1(\$|$)} [$inst getName]]
}

# Port behind an input pin, through buffers and clock gates
proc root_port {iterm} {
  global root_of
  set start [$iterm getNet]
  if {[info exists root_of($start)]} {
    return $root_of($start)
  }
  set root_of($start) [trace_root $start]
  return $root_of($start)
}

proc trace_root {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return "undriven"
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[is_clock_gate $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return "unconnected"
}

# Chain elements that a net reaches through buffers: scan inputs,
# lockup latch inputs and scan_out ports
proc successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [is_latch $master])} {
        lappend found [list inst $inst]
      } elseif {[is_buffer $master] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend found [list port $index]
      }
    }
  }
  return $found
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "SCAN FAIL: no database to check (CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------
set scan_flops {}
set plain      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} continue
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend scan_flops $inst
  } else {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
check scan_flops [expr {![llength $plain] && [llength $scan_flops]}] \
  [expr {[llength $plain] ? "plain flops [first $plain]" : "all [llength $scan_flops] flops are scan flops"}]

# ------------------------------------------------------------
# Chains
# ------------------------------------------------------------
# Each chain is traced from its scan_in port to the port it reaches.
set elements [dict create]
set broken   {}
set untraced 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set members {}
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set end ""
  set visited [dict create]
  while {$net ne "NULL"} {
    set next [successors $net]
    if {[llength $next] != 1} {
      lappend broken "chain $chain splits or stops after [llength $members] elements ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $visited $object]} {
      lappend broken "chain $chain loops at [$object getName]"
      break
    }
    dict set visited $object 1
    lappend members $object
    set net [[$object findITerm Q] getNet]
  }
  if {$net eq "NULL"} {
    lappend broken "chain $chain stops at an unconnected pin"
  }
  if {$end eq ""} {
    incr untraced
  } elseif {$end != $chain} {
    lappend broken "scan_in\[$chain\] reaches scan_out\[$end\]"
  }
  dict set elements $chain $members
}
check chain_count [expr {![llength $broken]}] \
  [expr {[llength $broken] ? [join [lrange $broken 0 3] "; "] : "$chains chains, each from scan_in\[i\] to scan_out\[i\]"}]

set on_chain [dict create]
set twice    {}
dict for {chain members} $elements {
  foreach inst $members {
    if {[dict exists $on_chain $inst]} {
      lappend twice [$inst getName]
    }
    dict set on_chain $inst $chain
  }
}
set missing {}
foreach inst $scan_flops {
  if {![dict exists $on_chain $inst]} {
    lappend missing [$inst getName]
  }
}
check chain_coverage [expr {![llength $missing] && ![llength $twice]}] \
  [expr {[llength $missing] || [llength $twice] ? "flops off every chain [llength $missing], on two chains [llength $twice]" : "every scan flop on exactly one chain"}]

set lengths {}
dict for {chain members} $elements {
  set count 0
  foreach inst $members {
    if {[is_flop [$inst getMaster]]} {
      incr count
    }
  }
  lappend lengths $count
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
check chain_balance [expr {$shortest > 0 && $longest <= (1.0 + $balance) * $shortest}] \
  "lengths $lengths, longest [format %.1f [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]]% over the shortest, limit [expr {round(100 * $balance)}]%"

# ------------------------------------------------------------
# Clock domains and lockup latches
# ------------------------------------------------------------
# Between two flops of different domains the chain must pass a
# latch that is transparent while the launching clock is low.
set segments  0
set crossings 0
set latches   0
set wrong     {}
set domains   [dict create]
dict for {chain members} $elements {
  set previous_domain ""
  set latch ""
  foreach inst $members {
    set master [$inst getMaster]
    if {[is_latch $master]} {
      incr latches
      set latch $inst
      continue
    }
    set domain [root_port [$inst findITerm CLK]]
    dict set domains $inst $domain
    if {$domain ni {clk reg_clk}} {
      lappend wrong "[$inst getName] clocked from $domain"
    }
    if {$domain ne $previous_domain} {
      incr segments
      if {$previous_domain ne ""} {
        incr crossings
        if {$latch eq ""} {
          lappend wrong "chain $chain crosses $previous_domain to $domain at [$inst getName] without a latch"
        } elseif {[$latch findITerm GATE_N] eq "NULL" || [root_port [$latch findITerm GATE_N]] ne $previous_domain} {
          lappend wrong "[$latch getName] is not gated low by $previous_domain"
        }
      }
    } elseif {$latch ne ""} {
      lappend wrong "[$latch getName] inside one $domain segment"
    }
    set previous_domain $domain
    set latch ""
  }
}
check chain_domains [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 3] "; "] : "$segments one-domain segments, $crossings crossings through $latches lockup latches"}]

# ------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------
set ends {}
dict for {chain members} $elements {
  set last [lindex $members end]
  if {$last ne "" && [is_first_stage $last]} {
    lappend ends "chain $chain ends on [$last getName]"
  }
}
check chain_ends [expr {![llength $ends] && !$untraced}] \
  [expr {[llength $ends] ? [join $ends "; "] : ($untraced ? "$untraced chains reach no scan_out port" : "no chain ends on a synchronizer's first stage")}]

# ------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------
set enables 0
set astray  {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm eq "NULL"} continue
  incr enables
  set port [root_port $iterm]
  if {$port ne "scan_en"} {
    lappend astray "[$inst getName] from $port"
  }
}
check scan_enable [expr {![llength $astray] && $enables > 0}] \
  [expr {[llength $astray] ? "SCE off scan_en [first $astray]" : "$enables SCE pins on scan_en"}]

# ------------------------------------------------------------
# Chain list
# ------------------------------------------------------------
# The list written at stitching must name the traced chains, in
# order, with their domains and latches.
set list_file [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : ""}]
if {$list_file eq "" || ![file exists $list_file]} {
  check chain_list 0 "no chain list (SCAN_CHAINS)"
} else {
  set traced {}
  dict for {chain members} $elements {
    set position 0
    foreach inst $members {
      if {[is_latch [$inst getMaster]]} {
        if {[llength $traced]} {
          lset traced end 3 [$inst getName]
        }
        continue
      }
      lappend traced [list $chain $position [dict get $domains $inst] - [$inst getName]]
      incr position
    }
  }
  set listed {}
  set handle [open $list_file]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend listed [regexp -inline -all {\S+} $line]
  }
  close $handle
  set differ {}
  for {set index 0} {$index < max([llength $traced], [llength $listed])} {incr index} {
    if {[lindex $traced $index] ne [lindex $listed $index]} {
      lappend differ "line [expr {$index + 1}]: list [list [lindex $listed $index]], database [list [lindex $traced $index]]"
    }
  }
  check chain_list [expr {![llength $differ]}] \
    [expr {[llength $differ] ? "[llength $differ] entries differ, first [lindex $differ 0]" : "[llength $listed] entries of [file tail $list_file] match the database"}]
}

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------
if {$failures} {
  puts "SCAN FAIL: $failures checks failed"
  exit 1
}
puts "SCAN PASS"
