DESIGN := bistre_sc
BUILD := build/flow
THREADS := 8
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

RTL_DIR ?= rtl
RTL_FILES = $(RTL_DIR)/bistre_sc_pkg.sv $(filter-out $(RTL_DIR)/bistre_sc_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
FLOW_SDC ?= constraints/flow.sdc
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_NAMES := fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
SS_LIBS := $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# DFFHQx4 has no scan twin. Scan flops come from the swap after the floorplan, clock gates from the source.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE := $(DONT_USE) DFFL* DHL* DLL*

include tools/flow.mk
include tools/verify.mk
include tools/checks.mk

ORFS_WORK := $(abspath $(BUILD))
RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
REPORTS := $(ORFS_WORK)/reports/asap7/$(DESIGN)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ORFS_WORK) FLOW_BUILD=$(abspath $(BUILD)) PROJECT_DIR=$(CURDIR) FLOW_SDC=$(abspath $(FLOW_SDC)) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" $(PNR_VARS) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place ci-flow check-floorplan check-floorplan-fails ci-checks-fail equivalence clean-flow

# synthesis and the cell count by unit
synth: $(BUILD)/synth/bistre_sc.v $(BUILD)/synth/unit_cells.txt

$(BUILD)/synth/unit_cells.txt: $(BUILD)/synth/count/bistre_sc.v flow/unit_cells.py
	$(PYTHON) flow/unit_cells.py $< > $@
	cat $@

# floorplan
# OUTLINE (width and height in um) freezes the bounding box, else it is sized from each synthesis
OUTLINE ?=

$(BUILD)/floorplan/floorplan.mk: $(BUILD)/synth/bistre_sc.v flow/floorplan.py
	@mkdir -p $(BUILD)/floorplan
	$(PYTHON) flow/floorplan.py --netlist $< --lef $(CELL_LEFS) $(MACRO_LEFS) $(if $(OUTLINE),--outline $(OUTLINE)) \
	  --make $@ --tcl $(BUILD)/floorplan/floorplan.tcl --report $(BUILD)/floorplan/floorplan.txt

$(RESULTS)/1_2_yosys.v: $(BUILD)/synth/bistre_sc.v
	@mkdir -p $(RESULTS)
	cp $< $@
	echo "source $(abspath $(FLOW_SDC))" > $(RESULTS)/1_2_yosys.sdc

floorplan: $(BUILD)/floorplan.def

$(BUILD)/floorplan.def: $(RESULTS)/1_2_yosys.v $(BUILD)/floorplan/floorplan.mk flow/config.mk \
  flow/pins.tcl flow/post_floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/2_*
	$(ORFS) floorplan
	DB=$(RESULTS)/2_floorplan.odb OUT=$@ $(PNR_RUN) flow/write_def.tcl

# placement
$(BUILD)/placed_gp.def: $(BUILD)/floorplan.def flow/scan_stitch.tcl
	rm -f $(RESULTS)/3_*
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	DB=$(RESULTS)/3_3_place_gp.odb OUT=$@ VERILOG=$(BUILD)/placed_gp.v $(PNR_RUN) flow/write_def.tcl

$(BUILD)/placed_gp.v: $(BUILD)/placed_gp.def

place: $(BUILD)/placed.def $(BUILD)/reports/placement.txt

$(BUILD)/placed.def: $(BUILD)/placed_gp.def
	$(ORFS) place
	DB=$(RESULTS)/3_place.odb OUT=$@ $(PNR_RUN) flow/write_def.tcl

MODES := rate_a rate_b scan_shift
REPORT_VARS = LIBS="$(SS_LIBS) $(MACRO_LIBS)" DB=$(RESULTS)/3_place.odb \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4

$(BUILD)/reports/placement.txt: $(BUILD)/placed.def flow/report_placement.tcl flow/image.tcl scripts/check_floorplan.py
	@mkdir -p $(BUILD)/reports doc/images
	for mode in $(MODES); do \
	  extra=; [ $$mode = rate_a ] && extra=CONGESTION=$(BUILD)/reports/congestion; \
	  env $(REPORT_VARS) $$extra SDC=constraints/$$mode.sdc MODE=$$mode REPORT=$(BUILD)/reports/setup_$$mode.txt \
	    DETAIL=$(BUILD)/reports/paths_$$mode.txt $(PNR_RUN) flow/report_placement.tcl \
	    > $(BUILD)/reports/placement_$$mode.log 2>&1 || exit 1; \
	done
	$(PYTHON) scripts/check_floorplan.py --after-repair --def $< --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --settings $(BUILD)/floorplan/floorplan.tcl --config flow/config.mk --chains $(BUILD)/scan_chains.txt \
	  > $(BUILD)/reports/floorplan_check.txt || true
	cat $(BUILD)/reports/setup_*.txt $(BUILD)/reports/floorplan_check.txt > $@
	grep -A30 "Final congestion report" $(BUILD)/reports/placement_rate_a.log >> $@ || echo "congestion report missing" >> $@
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $<) IMAGE=doc/images/placement.png openroad -no_init -exit flow/image.tcl
	cat $@

CHECK_VARS = LIBS="$(SS_LIBS) $(MACRO_LIBS)" FLOORPLAN_SETTINGS=$(BUILD)/floorplan/floorplan.tcl

# CI through global placement
ci-flow: $(BUILD)/placed_gp.def
	for sdc in $(FLOW_SDC) $(foreach mode,$(MODES),constraints/$(mode).sdc); do \
	  $(CHECK_VARS) DB=$(RESULTS)/3_3_place_gp.odb SDC=$$sdc $(PNR_RUN) flow/ci_checks.tcl || exit 1; \
	done
	$(CHECK_VARS) DB=$(RESULTS)/2_floorplan.odb GRID=1 $(PNR_RUN) flow/ci_checks.tcl
	$(MAKE) --no-print-directory equivalence
	signoff run $(SIGNOFF_CONFIG) --early $(abspath $(BUILD)/placed_gp.def)
	$(MAKE) --no-print-directory check-floorplan

check-floorplan: $(BUILD)/placed_gp.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/placed_gp.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --settings $(BUILD)/floorplan/floorplan.tcl --config flow/config.mk --chains $(BUILD)/scan_chains.txt

# the floorplan check on a bad layout
check-floorplan-fails:
	@mkdir -p $(BUILD)
	$(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --settings tests/cases/floorplan_bad.tcl --config flow/config.mk --chains tests/cases/floorplan_bad_chains.txt \
	  > $(BUILD)/floorplan_bad.txt; test $$? -eq 1
	grep -q "u_sram is placed E, not R0 or MY" $(BUILD)/floorplan_bad.txt
	grep -q "notch not blocked on M8" $(BUILD)/floorplan_bad.txt
	grep -q "die0_valid at x 30.01 on M5" $(BUILD)/floorplan_bad.txt
	grep -q "chain 0 ends on a synchronizer's first stage" $(BUILD)/floorplan_bad.txt
	@echo "check_floorplan rejects the bad floorplan"

# the gate checks on a bad constraint
ci-checks-fail: $(BUILD)/placed_gp.def
	$(CHECK_VARS) DB=$(RESULTS)/3_3_place_gp.odb SDC=tests/cases/ci_bad.sdc $(PNR_RUN) flow/ci_checks.tcl \
	  > $(BUILD)/ci_bad.txt 2>&1; test $$? -eq 1
	grep -q "ci_bad.sdc: .*port 'die8_valid' not found" $(BUILD)/ci_bad.txt
	@echo "the gate checks reject the bad constraints"

clean-flow:
	rm -rf $(BUILD)

# checks that run on every change, in this order
SIGNOFF_OUT := build/signoff_ci
CI_DEF := $(BUILD)/placed_gp.def

.PHONY: check check-function check-flow check-own

check-function:
	$(MAKE) --no-print-directory model-tests
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function -j 4
	$(MAKE) --no-print-directory unit-benches reset-xcheck reset-xcheck-bad

check-flow:
	$(MAKE) --no-print-directory ci-flow check-floorplan-fails ci-checks-fail

check-own: $(CI_DEF)
	$(MAKE) --no-print-directory check-slvt SLVT_INPUT=$(CI_DEF)
	$(MAKE) --no-print-directory check-slvt-cases check-clocks-tiny rate-switch rate-switch-bad
	$(MAKE) --no-print-directory check-clocks-ideal PLACED_DEF=$(CI_DEF)
	$(MAKE) --no-print-directory scan-shift scan-shift-broken SCAN_DEF=$(CI_DEF)

check:
	@bash scripts/run_checks.sh check-function check-flow check-own
