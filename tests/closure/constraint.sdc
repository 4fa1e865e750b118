# ============================================================
# constraint.sdc  Clock of the closure smoke test
# ============================================================
current_design gcd
set clk_period 5.0
set clk_port [get_ports clk]
create_clock -name core_clock -period $clk_period $clk_port
set non_clock_inputs [all_inputs -no_clocks]
set_input_delay [expr {$clk_period * 0.2}] -clock core_clock $non_clock_inputs
set_output_delay [expr {$clk_period * 0.2}] -clock core_clock [all_outputs]
