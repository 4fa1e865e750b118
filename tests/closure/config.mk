# ============================================================
# config.mk  Smoke test of the closure stage's procedures
# ============================================================
# The flow's example design gcd, as its installation holds it, with
# a core of 20% utilization and a 5 ns clock (constraint.sdc), so
# that the repairs have room and setup paths to mend at ss.
export DESIGN_NAME     = gcd
export DESIGN_NICKNAME = gcd
export PLATFORM        = sky130hd
export VERILOG_FILES   = $(DESIGN_HOME)/src/gcd/gcd.v
export SDC_FILE        = $(SMOKE_DIR)/constraint.sdc
export ADDER_MAP_FILE :=
export CORE_UTILIZATION = 20
export TNS_END_PERCENT  = 100
export SMOKE_DIR
