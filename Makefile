# ============================================================
# Makefile  Build flow of the cdec decoder block
# ============================================================

# Threads of synthesis to the tree, and of routing, closure and the
# final stage, which run alone on the machine's 15 cores. A stage
# repeats exactly only at the same count.
NUM_CORES   ?= 4
ROUTE_CORES ?= 14
DIE_WIDTH   ?= 2962
BUILD       := build/flow
VIEWS       := $(BUILD)/views
RESULTS     := $(BUILD)/results/sky130hd/cdec/base
LOGS        := $(BUILD)/logs/sky130hd/cdec/base
REPORTS     := $(BUILD)/reports/sky130hd/cdec/base
SRAM_DIR    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS       := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       PROJECT_ROOT=$(CURDIR) \
       WORK_HOME=$(CURDIR)/$(BUILD) \
       NUM_CORES=$(NUM_CORES) \
       DIE_WIDTH=$(DIE_WIDTH)

RTL         := $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL         := $(if $(RTL),$(RTL),build/flow-scratch/cdec_scratch.sv)
SDC         := constraints/cdec.sdc
SRAM_VIEWS  := $(foreach sram,$(SRAMS),$(VIEWS)/$(sram).lef $(VIEWS)/$(sram)_TT_1p8V_25C.lib)
FLOORPLAN   := flow/scan.tcl flow/floorplan.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl flow/fastroute.tcl
PLACE       := flow/padding.tcl flow/blockages.tcl flow/scan_stitch.tcl flow/post_global_place.tcl \
               flow/port_gates.tcl
CTS         := flow/pre_cts.tcl flow/sram_clocks.tcl flow/clock_leaves.tcl flow/post_cts.tcl

.PHONY: all synth cells floorplan place cts route closure final gds closure-smoke eco-smoke check-floorplan scan-shift shift-exceptions removed-registers views regport-sweep coverage clock-tree eco-clock-tree signoff clean FORCE
.DELETE_ON_ERROR:

all: gds

# ------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------
# Liberty copy with 0.10 ns in place of the 0.04 ns slew limit on
# address and mask pins, which no cell meets at ss.
$(VIEWS)/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e 's/max_transition *: *0\.04 *;/max_transition : 0.10 ;/' $< > $@
	@test $$(grep -c 'max_transition : 0.10 ;' $@) -eq 3

# LEF copy with antenna gate area on every input pin, which the kit
# omits, so the router can repair antennas on nets into the SRAMs.
$(VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@
	@test $$(grep -c 'ANTENNAGATEAREA' $@) -eq $$(grep -c 'DIRECTION INPUT' $@)

views: $(SRAM_VIEWS)

# ------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------
# Each stage keeps its database and a stamp, the hash of its
# inputs' content and of the stage before it. A stamp is rewritten
# only when that hash changes, so a fresh checkout over a kept
# build folder redoes no stage whose inputs are unchanged. The SDC
# enters at the floorplan, since synthesis takes only the period.
STAMPS           := $(BUILD)/stamps
INPUTS_synth     := $(RTL) flow/config.mk flow/synth.tcl
INPUTS_floorplan := $(STAMPS)/synth.sha $(SDC) $(FLOORPLAN)
INPUTS_place     := $(STAMPS)/floorplan.sha $(PLACE)
INPUTS_cts       := $(STAMPS)/place.sha $(CTS)
INPUTS_route     := $(STAMPS)/cts.sha flow/route.mk flow/fastroute.tcl flow/pre_global_route.tcl flow/post_global_route.tcl \
                    flow/reroute.tcl flow/padding.tcl
INPUTS_closure   := $(STAMPS)/route.sha flow/closure.mk flow/closure.tcl flow/extract.tcl flow/reroute.tcl \
                    flow/padding.tcl flow/fastroute.tcl flow/clock_trunks.tcl \
                    flow/routed_repair.tcl flow/route_child.tcl flow/clock_leaves.tcl
INPUTS_final     := $(STAMPS)/closure.sha
CORES_synth      := $(NUM_CORES)
CORES_floorplan  := $(NUM_CORES)
CORES_place      := $(NUM_CORES)
CORES_cts        := $(NUM_CORES)
CORES_route      := $(ROUTE_CORES)
CORES_closure    := $(ROUTE_CORES)
CORES_final      := $(ROUTE_CORES)

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@(sha1sum $(INPUTS_$*) | sed 's|  .*/|  |'; echo $(DIE_WIDTH) $(CORES_$*)) | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha $(SRAM_VIEWS)
	$(ORFS) clean_synth
	$(ORFS) synth

# Standard cells of each unit after synthesis
cells: $(RESULTS)/1_synth.odb
	CHECK_ODB=$(RESULTS)/1_synth.odb openroad -no_init -no_splash -exit scripts/count_cells.tcl 2>&1 \
	  | sed -n '/^unit/,$$p' | tee $(BUILD)/cells.txt

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	cp $(SDC) $(RESULTS)/1_synth.sdc
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) clean_place
	$(ORFS) place

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS) clean_cts
	$(ORFS) cts

# Global and detailed routing end with 5_2_route.odb. The closure
# stage repairs on its wires before fill (flow/closure.tcl) and ends
# with 5_route.odb.
route: $(RESULTS)/5_2_route.odb
$(RESULTS)/5_2_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(ORFS) clean_route
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_1_grt do-5_2_route

closure: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb $(STAMPS)/closure.sha
	rm -f $(RESULTS)/5_2_closure.odb $(RESULTS)/5_3_fillcell.odb $@
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_3_fillcell do-5_route do-5_route.sdc
	@grep -q '^CLOSURE closed antenna nets' $(LOGS)/5_3_fillcell.log

final: $(RESULTS)/6_final.odb
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/final.sha
	$(ORFS) clean_finish
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-finish do-gds

gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------
# Floorplan and scan rules on the placed database; CHECK_ODB
# picks another, SCAN_CHAINS the chain list written at stitching.
CHECK_ODB   ?= $(RESULTS)/3_place.odb
SCAN_CHAINS ?= $(REPORTS)/scan_chains.txt

check-floorplan: $(if $(filter $(RESULTS)/%,$(CHECK_ODB)),$(CHECK_ODB))
	CHECK_ODB=$(CHECK_ODB) MACRO_CHANNEL=60 \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(BUILD)/check_floorplan.log
	CHECK_ODB=$(CHECK_ODB) SCAN_CHAINS=$(SCAN_CHAINS) \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_scan.tcl 2>&1 \
	  | tee $(BUILD)/check_scan.log
	@grep -q '^FLOORPLAN PASS' $(BUILD)/check_floorplan.log
	@grep -q '^SCAN PASS' $(BUILD)/check_scan.log

# Shift through every chain of the netlist written from CHECK_ODB
scan-shift: $(if $(filter $(RESULTS)/%,$(CHECK_ODB)),$(CHECK_ODB))
	python3 scripts/scan_shift --odb $(CHECK_ODB) --chains $(SCAN_CHAINS) --work $(BUILD)/scan_shift 2>&1 \
	  | tee $(BUILD)/scan_shift.log
	@grep -q '^SCAN SHIFT PASS' $(BUILD)/scan_shift.log

# Shift-mode exceptions proved on a netlist: every held pin sits on
# a cell whose SCE comes from scan_en through buffers
CHECK_NETLIST ?= $(RESULTS)/6_final.v

shift-exceptions: $(if $(filter $(RESULTS)/%,$(CHECK_NETLIST)),$(CHECK_NETLIST))
	mkdir -p $(BUILD)/shift
	CHECK_NETLIST=$(CHECK_NETLIST) CHECK_WORK=$(BUILD)/shift \
	sta -no_init -no_splash -exit scripts/check_shift_exceptions.tcl 2>&1 | tee $(BUILD)/shift_exceptions.log
	@grep -q '^SHIFT EXCEPTIONS PASS' $(BUILD)/shift_exceptions.log

# Registers that synthesis removes: constant after their first
# load, or never read, proved on the RTL
# Smoke test of the closure stage's procedures (flow/reroute.tcl,
# clock_trunks.tcl, routed_repair.tcl) on the flow's example design
# gcd, routed afresh: tests/closure/closure_smoke.tcl, in the closure
# stage's order, as the fill stage's hook. About five minutes.
SMOKE_BUILD := build/closure-smoke
SMOKE_LIBS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SMOKE_RCX   := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
SMOKE_ORFS   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/tests/closure/config.mk \
               WORK_HOME=$(CURDIR)/$(SMOKE_BUILD) SMOKE_DIR=$(CURDIR)/tests/closure NUM_CORES=2

closure-smoke:
	rm -rf $(SMOKE_BUILD)
	$(SMOKE_ORFS) route
	$(SMOKE_ORFS) CORNERS='slow fast' \
	  SLOW_LIB_FILES=$(SMOKE_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  FAST_LIB_FILES=$(SMOKE_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	  CLOSURE_RCX_SLOW=$(SMOKE_RCX).max.calibre CLOSURE_RCX_FAST=$(SMOKE_RCX).min.calibre \
	  PRE_FILLCELL_TCL=$(CURDIR)/tests/closure/closure_smoke.tcl do-5_3_fillcell
	grep '^SMOKE' $(SMOKE_BUILD)/logs/sky130hd/gcd/base/5_3_fillcell.log
	grep -q '^SMOKE PASS' $(SMOKE_BUILD)/logs/sky130hd/gcd/base/5_3_fillcell.log

# Smoke test of the ECO round's kept clock wires (eco/clock_wires.tcl)
# on the same routed gcd, in a build of its own: the first repair
# with every other wire gone, the whole route, a second repair with
# its incremental reroute, and the checks with the wires released.
ECO_SMOKE_BUILD ?= build/eco-smoke
ECO_SMOKE_ORFS   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(CURDIR)/tests/closure/config.mk \
                   WORK_HOME=$(abspath $(ECO_SMOKE_BUILD)) SMOKE_DIR=$(CURDIR)/tests/closure NUM_CORES=2

eco-smoke:
	rm -rf $(ECO_SMOKE_BUILD)
	$(ECO_SMOKE_ORFS) route
	$(ECO_SMOKE_ORFS) CORNERS='slow fast' \
	  SLOW_LIB_FILES=$(SMOKE_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  FAST_LIB_FILES=$(SMOKE_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	  CLOSURE_RCX_SLOW=$(SMOKE_RCX).max.calibre CLOSURE_RCX_FAST=$(SMOKE_RCX).min.calibre \
	  PRE_FILLCELL_TCL=$(CURDIR)/tests/eco/eco_smoke.tcl do-5_3_fillcell
	grep '^SMOKE' $(ECO_SMOKE_BUILD)/logs/sky130hd/gcd/base/5_3_fillcell.log
	$(MAKE) --no-print-directory clock-wires CLOCK_BASE=$(ECO_SMOKE_BUILD)/results/sky130hd/gcd/base/5_2_route.odb \
	  CLOCK_REVISION=$(ECO_SMOKE_BUILD)/results/sky130hd/gcd/base/smoke_eco.odb \
	  CLOCK_WORK=$(ECO_SMOKE_BUILD)/clock_wires
	grep -q '^SMOKE PASS' $(ECO_SMOKE_BUILD)/logs/sky130hd/gcd/base/5_3_fillcell.log

removed-registers:
	mkdir -p $(BUILD)
	scripts/removed_registers 2>&1 | tee $(BUILD)/removed_registers.log
	@grep -q '^REMOVED REGISTERS PASS' $(BUILD)/removed_registers.log

# ------------------------------------------------------------
# Model, cases and bench
# ------------------------------------------------------------
model-test:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

# The committed cases must equal a fresh run of the generator.
cases-check:
	python3 model/make_cases.py --check

# Lock, design.json, bench and mutants, in a folder of their own.
# Without BENCH_JOBS, signoff takes every core.
BENCH_JOBS ?=

bench-signoff: views
	rm -rf build/signoff/bench
	signoff run signoff/cdec.toml --only lock,design,bench,mutants $(if $(BENCH_JOBS),-j $(BENCH_JOBS)) --out build/signoff/bench

# Four-state simulation: no control output unknown after reset
xcheck:
	mkdir -p build/xcheck
	iverilog -g2012 -o build/xcheck/xcheck.vvp -I rtl $(RTL) tb/models/*.v scripts/reset_xcheck_tb.sv
	vvp -n build/xcheck/xcheck.vvp | tee build/xcheck/run.log
	@grep -q '^XCHECK PASS' build/xcheck/run.log

# Register port handshake over short core resets, reg_clk phases
# and crossing delays up to the 12 ns bound. CI runs a coarser grid.
REGPORT_RTL  := rtl/cdec_pkg.sv tb/models/sky130_fd_sc_hd__sdlclkp_4.v rtl/cdec_clock_gate.sv \
                tb/regport_sync.sv rtl/cdec_reset_sync.sv rtl/cdec_regport_counter.sv \
                rtl/cdec_context_table.sv rtl/cdec_regport.sv tb/regport_tb.sv
REGPORT_GRID ?= +phase_step=0.5 +offset_step=0.5

regport-sweep:
	mkdir -p build/regport
	iverilog -g2012 -o build/regport/regport.vvp $(REGPORT_RTL)
	vvp -n build/regport/regport.vvp $(REGPORT_GRID) > build/regport/run.log
	grep -E '^(SUMMARY|PASS|FAIL)' build/regport/run.log | head -n 20
	@grep -q '^PASS' build/regport/run.log

# Line and branch coverage of the bench runs
coverage:
	mkdir -p build/coverage
	python3 scripts/coverage --work build/coverage 2>&1 | tee build/coverage/coverage.log
	@grep -q '^COVERAGE PASS' build/coverage/coverage.log

# ------------------------------------------------------------
# Clock tree: skew and insertion delay, one corner a session
# ------------------------------------------------------------
# CLOCK_SPEF may name the parasitics folder of a sign-off run, whose
# files carry the corners' names; without it wires are estimated.
# CLOCK_OUT holds the logs.
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_OUT ?= $(BUILD)/clock

clock-tree: $(if $(filter $(RESULTS)/%,$(CLOCK_ODB)),$(CLOCK_ODB))
	mkdir -p $(CLOCK_OUT)
	for pair in slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95; do \
	  corner=$${pair%%:*}; \
	  CHECK_ODB=$(CLOCK_ODB) CHECK_CORNER=$$corner $(if $(CLOCK_SPEF),CHECK_SPEF=$(CLOCK_SPEF)/$${pair#*:}.spef) \
	  openroad -no_init -no_splash -exit -threads 1 scripts/clock_tree.tcl > $(CLOCK_OUT)/$$corner.log 2>&1; \
	  grep -v '^\[' $(CLOCK_OUT)/$$corner.log | grep -v STA-; \
	done
	@for corner in slow typical fast; do grep -q '^CLOCK TREE PASS' $(CLOCK_OUT)/$$corner.log || exit 1; done

# The ECO revision's tree on its own sign-off parasitics
eco-clock-tree:
	$(MAKE) --no-print-directory clock-tree CLOCK_ODB=$(abspath $(ECO_RESULTS)/6_final.odb) \
	  CLOCK_SPEF=$(abspath build/signoff/eco/parasitics) CLOCK_OUT=$(BUILD)/clock_eco

# ------------------------------------------------------------
# Constraint gate and early sign-off on the placed database
# ------------------------------------------------------------
MODE ?= func

check-flow: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$(SDC) SIGNOFF_MODE=$(MODE) \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_flow.tcl 2>&1 \
	  | tee $(BUILD)/check_flow_$(MODE).log
	@grep -q '^FLOW CHECK PASS' $(BUILD)/check_flow_$(MODE).log

early: $(CHECK_ODB)
	rm -rf build/signoff/early
	signoff run signoff/cdec.toml --early $(CHECK_ODB) --out build/signoff/early

# ------------------------------------------------------------
# Global route of the placed database, for its overflow
# ------------------------------------------------------------
congestion: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) CONGESTION_REPORT=$(BUILD)/congestion.rpt \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/congestion.tcl 2>&1 \
	  | tee $(BUILD)/congestion.log

# ------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------
PICTURE_ODB ?= $(RESULTS)/3_place.odb
PICTURE_PNG ?= $(BUILD)/layout.png

picture: $(PICTURE_ODB)
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_BOXES=$(BUILD)/layout_boxes.txt \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	PICTURE_BOXES=$(BUILD)/layout_boxes.txt PICTURE_PNG=$(PICTURE_PNG) \
	$(PYTHON_EXE) scripts/layout_picture.py

# ------------------------------------------------------------
# Whole sign-off run
# ------------------------------------------------------------
# The base to GDS and its sign-off with --record, then the ECO
# revision from the base's extraction and its own sign-off, then the
# project's own checks on the base and the ECO revision. Every step runs, and the target
# fails if any of them failed. Failing items are listed in each run's
# misses.txt, and each step's log in build/signoff/status. A sign-off
# run whose misses all stand in its pending list ends OPEN with exit 0.
SIGNOFF_JOBS ?= 14
OWN_CHECKS   := scan-shift xcheck clock-tree check-floorplan shift-exceptions removed-registers eco-share
ECO_CHECKS   := clock-wires eco-clock-tree

signoff: views gds
	rm -rf build/signoff/full build/signoff/eco build/signoff/status
	mkdir -p build/signoff/status
	signoff run signoff/cdec.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/full \
	  > build/signoff/status/base.log 2>&1; echo $$? > build/signoff/status/base
	-python3 scripts/signoff_misses build/signoff/full/report.json > build/signoff/full/misses.txt
	$(MAKE) --no-print-directory eco ECO_SPEF_DIR=build/signoff/full/parasitics \
	  > build/signoff/status/eco.log 2>&1; echo $$? > build/signoff/status/eco
	signoff run signoff/cdec_eco.toml -D eco=$(ECO_RESULTS) -j $(SIGNOFF_JOBS) --record --out build/signoff/eco \
	  > build/signoff/status/eco_signoff.log 2>&1; echo $$? > build/signoff/status/eco_signoff
	-python3 scripts/signoff_misses build/signoff/eco/report.json > build/signoff/eco/misses.txt
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_ODB=$(abspath $(RESULTS)/6_final.odb) \
	    CLOCK_ODB=$(abspath $(RESULTS)/6_final.odb) CLOCK_SPEF=$(abspath build/signoff/full/parasitics) \
	    > build/signoff/status/$$check.log 2>&1; \
	  echo $$? > build/signoff/status/$$check; \
	done
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > build/signoff/status/$$check.log 2>&1; \
	  echo $$? > build/signoff/status/$$check; \
	done
	@failed=0; for step in base eco eco_signoff $(OWN_CHECKS) $(ECO_CHECKS); do \
	  if [ "$$(cat build/signoff/status/$$step)" = 0 ]; then result=pass; else result=fail; failed=1; fi; \
	  printf '%-20s %-5s %s\n' $$step $$result "$$(tail -n 1 build/signoff/status/$$step.log)"; \
	done; exit $$failed

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(VIEWS)

# ------------------------------------------------------------
# Hand-off views of a revision
# ------------------------------------------------------------
include flow/handoff.mk

# ------------------------------------------------------------
# ECO revision
# ------------------------------------------------------------
include eco/eco.mk
