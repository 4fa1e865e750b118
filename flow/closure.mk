# ============================================================
# closure.mk  Closure stage of cdec, included by route.mk
# ============================================================
# Read by the fill stage alone, which runs the closure stage on the
# detailed routes before it places the fill (flow/closure.tcl).

export PRE_FILLCELL_TCL = $(FLOW_DIR)/closure.tcl

# Extraction rules of the slow and fast corners, as sign-off's
# parasitics use them (maximum and minimum wire RC).
export CLOSURE_RCX_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export CLOSURE_RCX_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
