# ============================================================
# cdec.toml  Sign-off configuration of the base revision
# ============================================================

include  = "signoff/cdec.limits.toml"
design   = "design.json"
patience = 4

# The flow's results; -D base=FOLDER judges another build of them.
[vars]
base = "build/flow/results/sky130hd/cdec/base"

[files]
synth = "$base/1_2_yosys.v"
odb   = "$base/6_final.odb"
gds   = "$base/6_final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cdec.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cdec.sdc"]

[power]
workload = "test=workload"

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------
# The LEF is the run-time copy made by 'make views', with antenna
# gate area on every input pin, which the kit's LEF lacks. Sign-off
# reads the kit's own Liberty view, the only one it ships (typical);
# the SDC derates it by 10%. Its 0.04 ns slew limit on the address
# and mask pins, which no cell meets at ss, is listed below under
# [[timing.macro_pin]] (review DR-8); the flow's run-time copy
# holds those pins to 0.10 ns.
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
reason = "the kit's Liberty gives 0.04 ns on the address and mask pins, and at ss even buf_16 gives 0.046 ns (review DR-8); each pin is driven by its wrapper's request register beside the macro"

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains, their lockup latches and the scan enable tree are stitched after global placement"

# Synthesis removes twenty RTL registers (R13 in the synthesis run
# record): six hold 1 from their first load, since every load is a
# constant 1 and they have no reset, and fourteen have no reader.
# scripts/removed_registers proves both on the RTL. What they feed
# rests on the check's random runs.
[[retimed]]
registers = ["u_writer0.burst_beats[2]", "u_writer1.burst_beats[2]",
             "u_viterbi.u_acs.level4_state[10]", "u_viterbi.u_acs.level4_state[17]",
             "u_viterbi.u_acs.level4_state[22]", "u_viterbi.u_acs.level4_state[23]",
             "u_depuncture.u_combine.carry[0]", "u_depuncture.u_combine.carry[1]",
             "u_depuncture.u_combine.carry[2]", "u_depuncture.u_combine.carry[3]",
             "u_depuncture.u_combine.carry[4]", "u_depuncture.u_combine.carry[5]",
             "u_depuncture.u_combine.carry[6]", "u_depuncture.u_combine.carry[7]",
             "u_depuncture.u_walk.residue[1]",
             "u_depuncture.u_walk.residue[12]", "u_depuncture.u_walk.residue[23]",
             "u_depuncture.u_walk.residue[34]", "u_depuncture.u_walk.residue[45]",
             "u_depuncture.u_walk.residue[56]"]
reason = "synthesis removes registers that are constant after their first load or never read"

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
