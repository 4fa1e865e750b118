# ============================================================
# cdec_eco.toml  Sign-off configuration of the ECO revision
# ============================================================

include  = "signoff/cdec.limits.toml"
name     = "cdec-eco"
design   = "design.json"
patience = 4

[vars]
eco = "build/flow/results/sky130hd/cdec/eco"

# The ECO starts from the copy of the routed base that eco.mk
# keeps beside its results, and is compared with it. Its netlist
# is proved against the base's synthesis.
[files]
synth = "build/flow/results/sky130hd/cdec/base/1_2_yosys.v"
odb   = "$eco/6_final.odb"
gds   = "$eco/6_final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
# The ECO constraints are the base's with 60 ps of hold
# uncertainty and a 1.0 ns transition limit. The limits file
# holds the base's 1.5 ns, which no later file may restate, so
# the electrical check holds every pin to the SDC's 1.0 ns.
[[mode]]
name = "func"
sdc  = ["eco/cdec_eco.sdc"]

[[mode]]
name = "shift"
sdc  = ["eco/cdec_eco.sdc"]

[power]
workload = "test=workload"

# ------------------------------------------------------------
# Outdoor grade
# ------------------------------------------------------------
[[timing.clock]]
name           = "clk"
uncertainty_ns = [0.06, 0.4]

[[timing.clock]]
name           = "reg_clk"
uncertainty_ns = [0.06, 0.4]

# ------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------
# Placement is held by figures: the ECO may move up to 3% of the
# base's 54,180 placed standard cells (fill, decap, tap and diode
# cells not counted), and it removes none. Only resized cells that
# no longer fit where they stood are moved.
[frozen]
start = "$eco/base.odb"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

[[goal]]
figure = "cells_moved"
max    = 1625

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "setup_slack_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.0

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------
# As in the base configuration: the LEF with antenna gate area,
# the kit's typical Liberty derated by the SDC.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib   = { typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", slow = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib   = { typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", slow = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name   = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the kit's Liberty gives 0.04 ns on the address and mask pins, and at ss even buf_16 gives 0.046 ns (review DR-8); each pin is driven by its wrapper's request register beside the macro, and is held to the SDC's 1.0 ns"

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains, their lockup latches and the scan enable tree are stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

[[allow]]
what   = "unread_input"
names  = [
  "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]",
  "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]",
  "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]",
  "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
  "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
  "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
  "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "no writable register field lies above bit 3, so bits 31 to 4 of the write data are ignored (interface specification, section 4.2)"

[[allow]]
what   = "constant_output"
names  = [
  "reg_rdata[16]", "reg_rdata[17]", "reg_rdata[21]", "reg_rdata[23]",
  "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]",
  "reg_rdata[31]",
]
reason = "no register has a one in these bits: above bit 15 only ID (0x43444543) and CONFIG's W field (24) set any (interface specification, section 4.2)"

# ------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.request"]
reason = "register request into the core, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.acknowledge"]
reason = "core acknowledge back to the register port"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.hold_write", "u_regport.hold_address", "u_regport.hold_data"]
reason = "request fields held stable while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.read_data"]
reason = "read data held by the core and captured behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each raw reset reaches only its domain's two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "scan_mode passes each raw reset straight to its domain, and the tester holds it inactive while shifting"
