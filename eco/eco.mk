# ============================================================
# eco.mk  ECO revision from the routed base database
# ============================================================

# ------------------------------------------------------------
# Settings
# ------------------------------------------------------------
# ECO_BASE      routed base database, copied before the ECO runs
# ECO_SPEF_DIR  sign-off parasitics of that database, one file a
#               corner (ss_100C_1v60.spef, ff_n40C_1v95.spef)
# ECO_WORK      work folder of the ECO's flow variant
# ECO_VARIANT   flow variant that holds the ECO's results
# ECO_MODE      mode whose constraints the round repairs (func
#               unless set; shift for a round of its own)
# ROUTE_CORES   threads of every OpenROAD run, as in the closure
#               stage, whose whole route the round repeats
ECO_BASE     ?= $(RESULTS)/6_final.odb
ECO_SPEF_DIR ?= build/signoff/full/parasitics
ECO_WORK     ?= $(BUILD)
ECO_VARIANT  ?= eco

ECO_RESULTS   = $(ECO_WORK)/results/sky130hd/cdec/$(ECO_VARIANT)
ECO_LOGS      = $(ECO_WORK)/logs/sky130hd/cdec/$(ECO_VARIANT)
ECO_ORFS      = $(ORFS) NUM_CORES=$(ROUTE_CORES) WORK_HOME=$(abspath $(ECO_WORK)) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco eco-share clock-wires

# ------------------------------------------------------------
# ECO round
# ------------------------------------------------------------
# The script reads a copy, so the base stays as the flow left it.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BASE) eco/cdec_eco.tcl eco/clock_wires.tcl eco/cdec_eco.sdc $(SDC) $(SRAM_VIEWS) \
                             flow/reroute.tcl flow/routed_repair.tcl flow/route_child.tcl flow/extract.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_BASE) $(ECO_RESULTS)/base.odb
	ECO_BASE_ODB=$(abspath $(ECO_RESULTS)/base.odb) \
	ECO_SDC=$(CURDIR)/eco/cdec_eco.sdc \
	ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) \
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/cdec_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	@grep -q '^ECO DONE' $(ECO_LOGS)/6_0_eco.log

# ------------------------------------------------------------
# Finish stage and GDS
# ------------------------------------------------------------
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

eco: $(ECO_RESULTS)/6_final.gds

# ------------------------------------------------------------
# Hold-buffer and moved-cell shares against the base
# ------------------------------------------------------------
eco-share: $(ECO_RESULTS)/6_final.gds
	python3 scripts/eco_share --base $(ECO_RESULTS)/base.odb --eco $(ECO_RESULTS)/6_final.odb \
	  --work $(ECO_RESULTS)/share 2>&1 | tee $(ECO_LOGS)/eco_share.log
	@grep -q '^ECO SHARE PASS' $(ECO_LOGS)/eco_share.log

# ------------------------------------------------------------
# Clock routing against the base
# ------------------------------------------------------------
# CLOCK_BASE and CLOCK_REVISION may name any two routed databases;
# a missing one fails the check.
CLOCK_BASE     ?= $(ECO_RESULTS)/base.odb
CLOCK_REVISION ?= $(ECO_RESULTS)/6_final.odb
CLOCK_WORK     ?= $(ECO_RESULTS)/clock_wires

clock-wires:
	mkdir -p $(CLOCK_WORK)
	python3 scripts/clock_wires --base $(CLOCK_BASE) --eco $(CLOCK_REVISION) --work $(CLOCK_WORK) 2>&1 \
	  | tee $(CLOCK_WORK)/clock_wires.log
	@grep -q '^CLOCK WIRES PASS' $(CLOCK_WORK)/clock_wires.log
