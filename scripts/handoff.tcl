# ============================================================
# handoff.tcl  Hand-off views of one revision of cdec
# ============================================================

set view   $::env(HANDOFF_VIEW)
set odb    $::env(HANDOFF_ODB)
set output $::env(HANDOFF_FILE)

proc need {path} {
  if {![file isfile $path]} {
    error "handoff: missing input $path"
  }
  return $path
}

# Liberty of every corner, the design and its parasitics
proc load_design {corners} {
  global odb
  set cell_dir $::env(HANDOFF_CELL_LIB_DIR)

  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [need $cell_dir/sky130_fd_sc_hd__$corner.lib]
    foreach lib $::env(HANDOFF_MACRO_LIBS) {
      read_liberty -corner $corner [need $lib]
    }
  }
  read_db [need $odb]

  # Buffers that the tree builder put under a kept module carry
  # escaped slashes in the database, and the extraction names them
  # with plain ones. The names change in this session alone.
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
    }
  }

  # The extraction names nets across hierarchy with its own divider,
  # so the reader is given that divider for the file alone.
  foreach corner $corners {
    set spef [need $::env(HANDOFF_SPEF_PREFIX)$corner.spef]
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
  set_cmd_units -time ns -capacitance pF
}

# Every driver with a load must carry parasitics, or the SPEF is
# from another revision than the database. Outputs that drive
# nothing (Q_N, spare tie and SRAM read data) have no entry.
proc check_annotation {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> total]} {
    error "handoff: cannot read report_parasitic_annotation"
  }
  set missing {}
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {[set bterm [$block findBTerm [string map {\\ {}} $name]]] ne "NULL"} {
      set net [$bterm getNet]
    } else {
      error "handoff: unannotated driver $name not found"
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend missing $name
    }
  }
  puts "handoff: $total drivers without parasitics, [llength $missing] of them with a load"
  if {[llength $missing]} {
    error "handoff: no parasitics on [llength $missing] loaded drivers ([lrange $missing 0 4] ...), so the SPEF does not match $::odb"
  }
}

proc write_atomic {path text} {
  set channel [open $path.part w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.part $path
}

# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------
proc view_netlist {} {
  global odb output
  read_db [need $odb]
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
      }
      if {!$signals} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $output.part
  file rename -force $output.part $output
}

# Every cell, with its supply pins, for the chip's LVS
proc view_pg_netlist {} {
  global odb output
  read_db [need $odb]
  write_verilog -include_pwr_gnd $output.part
  file rename -force $output.part $output
}

# ------------------------------------------------------------
# SDC of one mode
# ------------------------------------------------------------
# All three corners are loaded, so that the port budgets refer to
# the register nearest the mean clock arrival at every corner.
proc view_sdc {} {
  global odb output
  load_design $::env(HANDOFF_CORNERS)
  check_annotation
  set ::clock_tree_built 1
  source [need $::env(HANDOFF_SDC)]
  write_sdc -no_timestamp -digits 4 $output.part
  file rename -force $output.part $output
}

# ------------------------------------------------------------
# Liberty timing model of one corner
# ------------------------------------------------------------
# One corner a session: with several loaded, a fast model takes
# the slow clock-to-output. The inputs are left undriven, because
# the model would count the SDC's buf_2 into every arc, and the
# outputs unloaded, because the model keeps the SDC's port load in
# every entry of its tables on top of the load that indexes them
# (0.105 ns late on dec_valid at ss with 0.020 pF left on, H02;
# a set_load after timing has been updated does not reach nets
# with parasitics, so the lines are left out of the SDC). The SDC's
# derates do not reach the model (one written with them and one
# written with them at 1.0 were the same, H02): the chip applies
# its own to the block's arcs, as to any cell's.
proc view_model {} {
  global odb output
  set corner $::env(HANDOFF_CORNER)
  load_design [list $corner]
  check_annotation

  set lines {}
  set channel [open [need $::env(HANDOFF_SDC)]]
  foreach line [split [read $channel] \n] {
    if {![string match set_driving_cell* $line] && ![string match set_load* $line]} {
      lappend lines $line
    }
  }
  close $channel
  set undriven [file rootname $output].undriven.sdc
  write_atomic $undriven [join $lines \n]
  read_sdc $undriven
  file delete $undriven
  set_operating_conditions -analysis_type on_chip_variation

  # Flat arrivals at a few outputs, for comparison with the model
  set flat {}
  foreach port $::env(HANDOFF_COMPARE_PORTS) {
    foreach side {max min} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -path_delay $side -${edge}_to [get_ports $port]]
        if {![llength $ends]} {
          error "handoff: no $side path to $port ($edge)"
        }
        set end [lindex $ends 0]
        append flat [format "%s %s %s %s %.4f\n" $port $side $edge \
          [get_full_name [$end target_clk]] [sta::time_sta_ui [$end data_arrival_time]]]
      }
    }
  }
  write_atomic [file rootname $output].flat.txt $flat

  write_timing_model -scene $corner -library_name cdec_$corner -cell_name cdec $output.part

  # The model writes the supply ports as signal inputs. They become
  # supply pins at the corner's voltage, as in the abstract.
  set channel [open $output.part]
  set text [read $channel]
  close $channel
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "handoff: the model has no nominal voltage"
  }
  set maps {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    switch [$bterm getSigType] {
      POWER   { set type primary_power;  set level $voltage }
      GROUND  { set type primary_ground; set level 0.00 }
      default { continue }
    }
    set pin "    pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
    set supply "    pg_pin(\"$name\") \{\n      pg_type : $type;\n      voltage_name : \"$name\";\n    \}\n"
    set at [string first $pin $text]
    if {$at < 0} {
      error "handoff: supply port $name not found in the model"
    }
    set text [string replace $text $at [expr {$at + [string length $pin] - 1}] $supply]
    append maps "  voltage_map ($name, $level);\n"
  }
  regsub {(  nom_voltage[^\n]*\n)} $text "\\1$maps" text
  write_atomic $output $text
  file delete $output.part
}

# ------------------------------------------------------------
# Abstract
# ------------------------------------------------------------
proc keepout_boxes {lef keepout layer} {
  foreach box [dict get $keepout $layer] {
    puts $lef "     RECT  $box ;"
  }
}

proc view_abstract {} {
  global odb output
  read_db [need $odb]
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]

  write_abstract_lef $output.raw

  # Keep-out boxes by layer, from the block's own obstructions
  set keepout [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    dict lappend keepout [$layer getName] [format "%.3f %.3f %.3f %.3f" \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  set routing_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend routing_layers [$layer getName]
    if {![dict exists $keepout [$layer getName]]} {
      error "handoff: the database has no keep-out obstruction on [$layer getName]"
    }
  }

  # Antenna gate and diffusion area that each port's net meets
  # inside the block, from the cell library's own LEF. The abstract
  # carries none, so the top's antenna check would pass nets that
  # break the rule in the GDS.
  set gate_area [dict create]
  set diff_area [dict create]
  set channel [open [need $::env(HANDOFF_CELL_LEF)]]
  set macro ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s+ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
      dict set gate_area $macro/$pin $area
    } elseif {[regexp {^\s+ANTENNADIFFAREA\s+([0-9.]+)} $line -> area]} {
      dict set diff_area $macro/$pin $area
    }
  }
  close $channel

  set antenna [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set gate 0.0
    set diff 0.0
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {[dict exists $gate_area $key]} { set gate [expr {$gate + [dict get $gate_area $key]}] }
        if {[dict exists $diff_area $key]} { set diff [expr {$diff + [dict get $diff_area $key]}] }
      }
    }
    set lines {}
    if {$gate > 0} { lappend lines [format "    ANTENNAGATEAREA %.6f ;" $gate] }
    if {$diff > 0} { lappend lines [format "    ANTENNADIFFAREA %.6f ;" $diff] }
    dict set antenna [$bterm getName] $lines
  }

  # Antenna lines after each pin's USE, keep-out boxes in OBS
  set channel [open $output.raw]
  set lef [open $output.part w]
  set section ""
  set seen_layers {}
  set pins_with_antenna 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
      set section macro
    } elseif {[regexp {^  PIN (\S+)} $line -> pin]} {
      set section pin
    } elseif {$line eq "  OBS"} {
      set section obs
    } elseif {$section eq "obs" && $line eq "  END"} {
      foreach layer $routing_layers {
        if {$layer ni $seen_layers} {
          puts $lef "    LAYER $layer ;"
          keepout_boxes $lef $keepout $layer
          lappend seen_layers $layer
        }
      }
      set section done
    } elseif {$section ne "done" && [info exists macro] && $line eq "END $macro"} {
      puts $lef "  OBS"
      foreach layer $routing_layers {
        puts $lef "    LAYER $layer ;"
        keepout_boxes $lef $keepout $layer
        lappend seen_layers $layer
      }
      puts $lef "  END"
      set section done
    }
    puts $lef $line
    if {$section eq "pin" && [regexp {^    USE } $line] && [dict exists $antenna $pin] && [llength [dict get $antenna $pin]]} {
      foreach extra [dict get $antenna $pin] { puts $lef $extra }
      incr pins_with_antenna
    }
    if {$section eq "obs" && [regexp {^    LAYER (\S+) ;} $line -> layer] && [dict exists $keepout $layer]} {
      keepout_boxes $lef $keepout $layer
      lappend seen_layers $layer
    }
  }
  close $channel
  close $lef
  file delete $output.raw
  if {[lsort -unique $seen_layers] ne [lsort $routing_layers]} {
    error "handoff: keep-out written on [lsort $seen_layers], expected [lsort $routing_layers]"
  }
  puts "handoff: antenna areas on $pins_with_antenna pins, keep-out on [join $routing_layers {, }]"
  file rename -force $output.part $output
}

# ------------------------------------------------------------
# Run
# ------------------------------------------------------------
if {[info procs view_$view] eq ""} {
  error "handoff: unknown view $view"
}
view_$view
