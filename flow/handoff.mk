# ============================================================
# handoff.mk  Hand-off views of one revision for the chip
# ============================================================

# A revision is named by its final database and the parasitics
# folder of its sign-off run. An ECO revision gives its own three
# and a folder of its own:
#   make handoff HANDOFF_ODB=... HANDOFF_SPEF_DIR=... HANDOFF_OUT=build/handoff/eco1
HANDOFF_ODB      ?= build/flow/results/sky130hd/cdec/base/6_final.odb
HANDOFF_GDS      ?= $(basename $(HANDOFF_ODB)).gds
HANDOFF_SPEF_DIR ?= build/signoff/full/parasitics
HANDOFF_OUT      ?= build/handoff/base
HANDOFF_THREADS  ?= 2

HANDOFF_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES    := func shift
HANDOFF_COMPARE  := dec_valid eq0_ready reg_ack

# Ports that the func mode's model leaves without arcs: the scan
# controls that the mode holds at 0, the write-data bits that no
# register reads, and the read-data bits that no register sets.
HANDOFF_NO_ARCS  := scan_en scan_mode \
                    $(foreach bit,4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31,reg_wdata[$(bit)]) \
                    $(foreach bit,16 17 21 23 26 27 28 29 31,reg_rdata[$(bit)])

HANDOFF_KIT      := $(PDK_ROOT)/sky130A/libs.ref
HANDOFF_LIB_DIR  := $(HANDOFF_KIT)/sky130_fd_sc_hd/lib
HANDOFF_CELL_LEF := $(HANDOFF_KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
HANDOFF_SRAMS    := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
HANDOFF_SRAM_LIB := $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_KIT)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)

# Inputs are named by absolute path, so that no rule of the flow
# matches them: handing off a revision never rebuilds it, and a
# missing input stops make.
handoff_odb  := $(abspath $(HANDOFF_ODB))
handoff_gds  := $(abspath $(HANDOFF_GDS))
handoff_spef := $(abspath $(HANDOFF_SPEF_DIR))
handoff_log  := $(HANDOFF_OUT)/log

HANDOFF_VIEWS := $(HANDOFF_OUT)/cdec.gds $(HANDOFF_OUT)/cdec.lef $(HANDOFF_OUT)/cdec.v $(HANDOFF_OUT)/cdec_pg.v \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/cdec_$(corner).spef $(HANDOFF_OUT)/cdec_$(corner).lib) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/cdec_$(mode).sdc)

handoff_env = HANDOFF_ODB=$(handoff_odb) \
              HANDOFF_SPEF_PREFIX=$(abspath $(HANDOFF_OUT))/cdec_ \
              HANDOFF_CELL_LIB_DIR=$(HANDOFF_LIB_DIR) \
              HANDOFF_CELL_LEF=$(HANDOFF_CELL_LEF) \
              HANDOFF_MACRO_LIBS="$(HANDOFF_SRAM_LIB)" \
              HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
              HANDOFF_COMPARE_PORTS="$(HANDOFF_COMPARE)"

# One view script run with its log kept; the log's tail on failure
handoff_run = $(handoff_env) HANDOFF_VIEW=$(1) HANDOFF_FILE=$@ $(2) \
              openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff.tcl \
              > $(handoff_log)/$(notdir $@).log 2>&1 \
              || { tail -n 20 $(handoff_log)/$(notdir $@).log; exit 1; }

.PHONY: handoff handoff-views handoff-check

handoff: handoff-check

handoff-views: $(HANDOFF_VIEWS)

$(handoff_log):
	mkdir -p $@

# ------------------------------------------------------------
# Copies
# ------------------------------------------------------------
$(HANDOFF_OUT)/cdec.gds: $(handoff_gds) | $(handoff_log)
	cp $< $@.part && mv $@.part $@

$(HANDOFF_OUT)/cdec_%.spef: $(handoff_spef)/%.spef | $(handoff_log)
	cp $< $@.part && mv $@.part $@

# ------------------------------------------------------------
# Written views
# ------------------------------------------------------------
$(HANDOFF_OUT)/cdec.v: $(handoff_odb) scripts/handoff.tcl | $(handoff_log)
	$(call handoff_run,netlist)

$(HANDOFF_OUT)/cdec_pg.v: $(handoff_odb) scripts/handoff.tcl | $(handoff_log)
	$(call handoff_run,pg_netlist)

$(HANDOFF_OUT)/cdec.lef: $(handoff_odb) $(HANDOFF_CELL_LEF) scripts/handoff.tcl | $(handoff_log)
	$(call handoff_run,abstract)

$(HANDOFF_OUT)/cdec_%.sdc: $(handoff_odb) constraints/cdec.sdc scripts/handoff.tcl \
                           $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/cdec_$(corner).spef) | $(handoff_log)
	$(call handoff_run,sdc,SIGNOFF_MODE=$* HANDOFF_SDC=constraints/cdec.sdc)

# Every corner's model is written from the func mode's SDC.
$(HANDOFF_OUT)/cdec_%.lib: $(handoff_odb) $(HANDOFF_OUT)/cdec_func.sdc $(HANDOFF_OUT)/cdec_%.spef \
                           scripts/handoff.tcl | $(handoff_log)
	$(call handoff_run,model,HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_OUT)/cdec_func.sdc)

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------
# The abstract read back against the database, then the models,
# netlist and SDC in OpenSTA. Each log ends in PASS or FAIL.
handoff-check: $(HANDOFF_VIEWS)
	cmp $(handoff_gds) $(HANDOFF_OUT)/cdec.gds
	for corner in $(HANDOFF_CORNERS); do \
	  cmp $(handoff_spef)/$$corner.spef $(HANDOFF_OUT)/cdec_$$corner.spef || exit 1; \
	done
	HANDOFF_ODB=$(handoff_odb) HANDOFF_LEF=$(HANDOFF_OUT)/cdec.lef \
	openroad -no_init -no_splash -exit -threads 1 scripts/handoff_check_lef.tcl \
	  > $(handoff_log)/check_lef.log 2>&1; grep -v '^\[' $(handoff_log)/check_lef.log
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_COMPARE_PORTS="$(HANDOFF_COMPARE)" \
	  HANDOFF_NO_ARCS="$(HANDOFF_NO_ARCS)" \
	  sta -no_init -no_splash -exit scripts/handoff_check_lib.tcl \
	    > $(handoff_log)/check_lib_$$corner.log 2>&1; grep -v '^\[' $(handoff_log)/check_lib_$$corner.log; \
	done
	@grep -q '^HANDOFF LEF PASS' $(handoff_log)/check_lef.log
	@for corner in $(HANDOFF_CORNERS); do grep -q "^HANDOFF LIB PASS $$corner" $(handoff_log)/check_lib_$$corner.log || exit 1; done
