# ============================================================
# pdn.tcl  Power grid of met1 rails, met4 and met5 straps
# ============================================================

# ------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VPWR$}  -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$}  -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# Strap sizing
# ------------------------------------------------------------
# About 80 mA a rail over the core less the keep-out (6.3 mm2)
# gives j = 12.7 nA/um2, and up to 1.4 j over the SRAM rows.
# A met5 strap of width w at same-net pitch p (0.0285 ohm/sq)
# carries j*p per um of its length L, and drops
#   j * (p/w) * 0.0285 * L^2 / 8   fed at both ends (L = 2940 um)
#   j * (p/w) * 0.0285 * L^2 / 2   fed at the west end only, where
#                                  the keep-out cuts it (L = 2450 um)
# With p/w = 20 the cut straps drop 22 mV (30 mV at 1.4 j) and the
# others 8 mV. The met4 straps and met1 rails add under 1 mV, so
# each rail stays inside 3% (54 mV).
set met5_width 5.0
set met5_pitch 100.0
set met4_width 1.6
set met4_pitch 27.14

# ------------------------------------------------------------
# Core grid
# ------------------------------------------------------------
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe  -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe  -grid core_grid -layer met4 -width $met4_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe  -grid core_grid -layer met5 -width $met5_width -pitch $met5_pitch -offset [expr {$met5_pitch / 4}] \
  -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------
# The met5 straps cross the SRAMs and drop onto their met4 supply
# ring (vccd1, vssd1) by via4.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -grid_over_boundary \
  -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
  -halo {2 2 2 2}
add_pdn_connect -grid sram_grid -layers {met4 met5}

# The flow runs pdngen once this file has defined the grids.
