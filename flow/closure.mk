# ============================================================
# closure.mk  Closure stage of cdec, included by route.mk
# ============================================================
# Read by the fill stage alone, which runs the closure stage on the
# detailed routes before it places the fill (flow/closure.tcl).

export PRE_FILLCELL_TCL = $(FLOW_DIR)/closure.tcl
