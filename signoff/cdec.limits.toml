# Nisqually-CDEC sign-off limits, from the specification (base revision)

kind = "block"
kit = "sky130hd"
cells = 72000                      # ceiling: the plan's 36,000 doubled; 32 states per cycle give about 50,200

# Corners: ss 1.60 V 100 C for setup and hold, ff 1.95 V -40 C for hold
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # grid on met4 and met5

[power]
macro_mw = { "sky130_sram_2kbyte_1rw1r_32x512_8" = 9.0, "sky130_sram_1kbyte_1rw1r_32x256_8" = 7.0 }

[timing]
max_slew_ns = 1.5                  # maximum transition
max_delay_ns = 12.0                # longest bound on a crossing or an asynchronous input

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.82                  # 78 MHz, six times 13 MHz

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 25.0                   # register port, 40 MHz, asynchronous

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift, 25 MHz

[[timing.clock]]
name = "*"
uncertainty_ns = [0.04, 0.4]       # hold, setup

# Port budgets by interface and mode
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.1]              # equalizers, west edge
output_ns = [0.0, 6.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]             # tester, 40% of the shift period each way
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Throughput on the sustained workload, at the accepted 32 states per cycle
[[goal]]
figure = "bench_block_latency_cycles"
max = 800

[[goal]]
figure = "bench_timeslot_latency_cycles"
max = 3000

# Outline fixed at RTL freeze for 46% utilization: 2,962.00 x 2,278.46 um
[[goal]]
figure = "die_area_um2"
min = 6748000
max = 6749000
