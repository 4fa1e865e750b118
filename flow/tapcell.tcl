# ============================================================
# tapcell.tcl  Well taps and row cuts around the macros
# ============================================================

# Rows under 14 um beside a macro get no tap, which is why the
# macros stand flush with the core edge where they face it.
tapcell \
  -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -distance       14 \
  -halo_width_x   2 \
  -halo_width_y   2
