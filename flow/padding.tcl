# ============================================================
# padding.tcl  Placement padding before legalization
# ============================================================

# A tie cell abutting some cells (o21ai_0, and3_1) breaks npc.2,
# so tie cells keep one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Repair adds buffers after the grid was connected, so their supply
# pins are joined to VDD and VSS before they are legalized.
global_connect
