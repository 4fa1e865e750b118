# ============================================================
# cdec.sdc  Clocks, modes and port budgets of the decoder
# ============================================================

# Sign-off reads this file once per mode with SIGNOFF_MODE set
# (func or shift). The implementation flow reads it without a
# mode: functional clocks, with scan_en and scan_mode left free
# so that shift paths are repaired for hold as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "cdec.sdc: unknown mode $mode"
}

set core_period     12.82
set register_period 25.0
set shift_period    40.0
# In shift mode one tester clock drives both clock pins with its
# edges together, so both clocks take its period and rise at 0.
if {$mode eq "shift"} {
  set core_period     $shift_period
  set register_period $shift_period
}

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------
create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.04 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------
# Derates
# ------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry a
# wider derate than the cells.
set sram_masters [get_lib_cells -quiet {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late  1.10 -cell_delay $sram_masters

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
if {$mode eq "func"} {
  # Functional mode: scan shifting is off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: reset synchronizers and clock gates work normally.
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  # Shift mode: every chain shifts and every clock gate passes the clock.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: the reset synchronizers are bypassed.
  set_case_analysis 1 [get_ports scan_mode]

  # Held scan inputs
  set scan_flops  [get_cells -hierarchical * -filter "ref_name =~ sky130_fd_sc_hd__s*df*"]
  set clock_gates [get_cells -hierarchical * -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
  set held_inputs [concat \
    [get_pins -of_objects $scan_flops  -filter "lib_pin_name == D"] \
    [get_pins -of_objects $scan_flops  -filter "lib_pin_name == DE"] \
    [get_pins -of_objects $clock_gates -filter "lib_pin_name == GATE"]]
  # scan_en holds SCE at 1 on every scan flop and clock gate, so D, DE
  # and GATE are not captured while shifting, and hold from registers
  # into them is not checked. The kit's Liberty puts no condition on
  # these checks, so case analysis leaves them in. Setup and the port
  # paths stay timed. scripts/check_shift_exceptions.tcl proves that
  # each pin sits on a cell whose SCE comes from scan_en through
  # buffers only.
  set_false_path -hold -from [all_registers] -to $held_inputs
}

# ------------------------------------------------------------
# Electrical
# ------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# Sign-off holds clock pins to 150 ps at typical. The flow works at
# ss and ff only, so it holds clock paths to 0.25 ns at ss, about
# 150 ps at typical, to give the tree and its repair that target.
if {$mode eq "flow"} {
  set_max_transition 0.25 -clock_path [all_clocks]
}

# The SRAM address and mask pins are held to 0.10 ns by the
# run-time Liberty copy, because set_max_transition takes no pins.

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

set equalizer_inputs [get_ports {eq0_* eq1_*} -filter {direction == input}]
set equalizer_ready  [get_ports {eq0_ready eq1_ready}]
set link_inputs      [get_ports dec_ready]
set link_outputs     [get_ports dec_* -filter {direction == output}]
set register_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set scan_inputs      [get_ports {scan_en scan_mode scan_in*}]
set scan_outputs     [get_ports scan_out*]

if {$mode eq "shift"} {
  set_input_delay  {*}$core_clock     -max 16.0 [concat $equalizer_inputs $link_inputs $scan_inputs]
  set_input_delay  {*}$core_clock     -min 0.0  [concat $equalizer_inputs $link_inputs $scan_inputs]
  set_output_delay {*}$core_clock     -max 16.0 [concat $equalizer_ready $link_outputs $scan_outputs]
  set_output_delay {*}$core_clock     -min 0.0  [concat $equalizer_ready $link_outputs $scan_outputs]
  set_input_delay  {*}$register_clock -max 16.0 $register_inputs
  set_input_delay  {*}$register_clock -min 0.0  $register_inputs
  set_output_delay {*}$register_clock -max 16.0 $register_outputs
  set_output_delay {*}$register_clock -min 0.0  $register_outputs
} else {
  set_input_delay  {*}$core_clock     -max 5.1  [concat $equalizer_inputs $scan_inputs]
  set_input_delay  {*}$core_clock     -min 0.0  [concat $equalizer_inputs $scan_inputs]
  set_output_delay {*}$core_clock     -max 6.4  [concat $equalizer_ready $scan_outputs]
  set_output_delay {*}$core_clock     -min 0.0  [concat $equalizer_ready $scan_outputs]
  set_input_delay  {*}$core_clock     -max 6.4  $link_inputs
  set_input_delay  {*}$core_clock     -min 0.0  $link_inputs
  set_output_delay {*}$core_clock     -max 6.4  $link_outputs
  set_output_delay {*}$core_clock     -min 0.0  $link_outputs
  set_input_delay  {*}$register_clock -max 11.0 $register_inputs
  set_input_delay  {*}$register_clock -min 0.0  $register_inputs
  set_output_delay {*}$register_clock -max 11.0 $register_outputs
  set_output_delay {*}$register_clock -min 0.0  $register_outputs
}

# The flow leaves scan_en and scan_mode free and times them from
# the start of the functional cycle. That asks more of their trees
# than the shift mode's 24 ns without sending repair after a net
# that is constant in func mode.
if {$mode eq "flow"} {
  set_input_delay  {*}$core_clock     -max 0.0  [get_ports {scan_en scan_mode}]
}

# ------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------
# Each raw reset reaches only its own two-stage synchronizer and,
# in shift mode, the bypass. Its input delay only anchors the path.
set raw_resets [get_ports {rst_n reg_rst_n}]
set_input_delay -clock clk     0.0 [get_ports rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]
# Raw resets are asynchronous, so they are bounded instead of timed to an edge.
set_max_delay 12.0 -ignore_clock_latency -from $raw_resets
# Reset assertion is asynchronous, so hold is not checked.
set_false_path -hold -from $raw_resets

# ------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------
# In shift mode clk and reg_clk are one tester clock, so paths
# between them are timed as paths within one clock. A chain passes
# between the domains through a lockup latch, and a functional
# crossing ends on a held scan input (Modes above).
if {$mode ne "shift"} {
  # clk and reg_clk are asynchronous and every crossing is a
  # synchronized handshake or data held stable under it, so each
  # path from the core to the register port is bounded to 12 ns.
  set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
  # Register-port requests and write data into the core, same scheme.
  set_max_delay 12.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
  # Hold across the asynchronous boundary has no meaning.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
  # Likewise in the other direction.
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
}
