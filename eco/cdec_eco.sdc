# ============================================================
# cdec_eco.sdc  Constraints of the ECO revision
# ============================================================

# The base constraints set clocks, modes and port budgets. Only the
# outdoor grade's hold uncertainty and transition limit differ.
source [file join [file dirname [file normalize [info script]]] .. constraints cdec.sdc]

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------
set_clock_uncertainty -hold 0.06 [all_clocks]

# ------------------------------------------------------------
# Electrical
# ------------------------------------------------------------
set_max_transition 1.0 [current_design]
