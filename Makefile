DESIGN := bistre_sc
BUILD := build/flow
THREADS := 8
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

RTL_DIR ?= rtl
RTL_FILES = $(RTL_DIR)/bistre_sc_pkg.sv $(filter-out $(RTL_DIR)/bistre_sc_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
FLOW_SDC ?= constraints/flow.sdc
# the files that the flow's constraints source
FLOW_SDC_FILES = $(FLOW_SDC) $(addprefix constraints/,clocks.sdc grade_base.sdc grade_1125.sdc environment.sdc \
  core_ports.sdc egress_ports.sdc resets.sdc egress_crossings.sdc)
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

# A stage is redone when the content of a source input changes, not its date:
# each source file is stood for by a stamp under $(BUILD)/stamps that is
# written again only when the file's SHA-256 changes.
STAMPS = $(BUILD)/stamps
content = $(foreach file,$(1),$(STAMPS)/$(file).sha256)

$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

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
# FAx1's carry to sum arc starts at an output pin, which the timing models leave out.
# Of the platform's weak xp cells, the delay cells (HB*) are left to hold repair.
WEAK_CELLS := *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* \
  NAND*xp*_ASAP7* NOR*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*
DONT_USE := $(WEAK_CELLS) SDF* ICG* DFFHQx4* FAx1*
SYNTH_DONT_USE := $(DONT_USE) HB* DFFL* DHL* DLL*

# the L's layout is the flow's final database; the views, sign-off and the
# project's own checks take it
LAYOUT_DEF := $(BUILD)/final.def
LAYOUT_GDS := $(BUILD)/final.gds
LAYOUT_NETLIST := $(BUILD)/final.v
LAYOUT_RESULTS := $(abspath $(BUILD))/results/asap7/$(DESIGN)/eco

# SHAPE=rect lays out the derivative Bistre-SC-R, a rectangle with the L's
# west edge, from its own floorplan generator and hooks.
SHAPE ?= l
ifeq ($(SHAPE),rect)
FLOORPLAN_GENERATOR := flow/rect/floorplan.py
FLOORPLAN_ARGS = --height $(word 2,$(OUTLINE))
FLOW_CONFIG := flow/rect/config.mk
SHAPE_FILES := flow/floorplan.py flow/rect/config.mk flow/rect/pins.tcl flow/rect/post_floorplan.tcl
LAYOUT_DEF := $(BUILD)/rect.def
LAYOUT_GDS := $(BUILD)/rect.gds
LAYOUT_NETLIST := $(BUILD)/rect.v
LAYOUT_RESULTS := $(abspath $(BUILD))/results/asap7/$(DESIGN)/shift
LAYOUT_IMAGE := doc/images/layout_rect.png
PLACEMENT_IMAGE := doc/images/placement_rect.png
SIGNOFF_CONFIG := signoff/$(DESIGN)_r.toml
CHECK_FLOORPLAN := scripts/check_floorplan.py
SIGNOFF_CONFIGS := signoff/$(DESIGN)_r.toml signoff/$(DESIGN)_r_g1125.toml
SIGNOFF_INPUTS = $(LAYOUT_DEF) $(LAYOUT_GDS) $(BUILD)/synth/bistre_sc.v
OWN_CHECKS := checks rate-switch-layout-bad views-check views-check-bad top-route top-route-bad layout-figures \
  layout-figures-bad die-input-hold die-input-hold-bad
# The bump array starts 4.08 um inside the west edge, so that four VDD columns
# reach the east edge's FIFO read side (the L's alignment left its read clock
# buffers 26 um from the nearest VDD column and dropped 2.31%, run R3).
POWER_CONFIG := signoff/layout_r.toml
BUMP_OFFSET := --offset -9.478 5.0
# views: the rectangle's abstract, its width from the floorplan settings
VIEW_ABSTRACT := flow/rect/abstract_lef.tcl
VIEW_OUTLINE = --shape rect --outline $(shell sed -n 's/^set ::floorplan(width) //p' $(BUILD)/floorplan/floorplan.tcl) \
  $(word 2,$(OUTLINE))
VIEW_BAD_PIN := egr_valid
VIEW_BAD_ARC := egr_valid clk_xs
VIEW_BAD_OUTLINE = awk '/^  SIZE / { width = $$2; height = $$4 } /^  END$$/ { printf "    LAYER OVERLAP ;\n      POLYGON 0 0 %s 0 %s %.3f %.3f %.3f %.3f %s 0 %s ;\n", \
  width, width, height / 2, width / 2, height / 2, width / 2, height, height } { print }'
else
FLOORPLAN_GENERATOR := flow/floorplan.py
FLOORPLAN_ARGS = $(if $(OUTLINE),--outline $(OUTLINE))
FLOW_CONFIG := flow/config.mk
SHAPE_FILES :=
LAYOUT_IMAGE := doc/images/layout.png
PLACEMENT_IMAGE := doc/images/placement.png
SIGNOFF_CONFIGS := signoff/$(DESIGN).toml signoff/$(DESIGN)_g1125.toml
CHECK_FLOORPLAN := scripts/check_floorplan.py
SIGNOFF_INPUTS = $(LAYOUT_DEF) $(LAYOUT_GDS) $(BUILD)/synth/bistre_sc.v
OWN_CHECKS := checks rate-switch-layout-bad check-clocks-spare-bad views-check views-check-bad layout-figures \
  layout-figures-bad die-input-hold die-input-hold-bad
POWER_CONFIG := signoff/layout.toml
BUMP_OFFSET :=
# views: the L's abstract and frozen outline
VIEW_ABSTRACT := flow/abstract_lef.tcl
VIEW_OUTLINE = --outline $(OUTLINE)
VIEW_BAD_PIN := die0_valid
VIEW_BAD_ARC := die0_ready clk_a
VIEW_BAD_OUTLINE :=
endif

include tools/flow.mk
include tools/verify.mk
include tools/checks.mk
include tools/rate_gate.mk

ORFS_WORK := $(abspath $(BUILD))
RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
REPORTS := $(ORFS_WORK)/reports/asap7/$(DESIGN)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(ORFS_WORK) FLOW_BUILD=$(abspath $(BUILD)) PROJECT_DIR=$(CURDIR) FLOW_SDC=$(abspath $(FLOW_SDC)) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" $(PNR_VARS) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts grt route final ci-flow check-floorplan check-floorplan-fails check-floorplan-name-order ci-checks-fail equivalence equivalence-bad clean-flow

# synthesis and the cell count by unit
synth: $(BUILD)/synth/bistre_sc.v $(BUILD)/synth/unit_cells.txt

$(BUILD)/synth/unit_cells.txt: $(BUILD)/synth/count/bistre_sc.v $(call content,flow/unit_cells.py)
	$(PYTHON) flow/unit_cells.py $< > $@
	cat $@

# floorplan
# The bounding box is frozen at the size of the first full build, so RTL changes move no macro or pin.
# OUTLINE= sizes it from the netlist again.
OUTLINE ?= 168.048 168.480

$(BUILD)/floorplan/floorplan.mk: $(BUILD)/synth/bistre_sc.v $(call content,$(FLOORPLAN_GENERATOR) $(filter %.py,$(SHAPE_FILES)))
	@mkdir -p $(BUILD)/floorplan
	$(PYTHON) $(FLOORPLAN_GENERATOR) --netlist $< --lef $(CELL_LEFS) $(MACRO_LEFS) $(FLOORPLAN_ARGS) \
	  --make $@ --tcl $(BUILD)/floorplan/floorplan.tcl --report $(BUILD)/floorplan/floorplan.txt

$(RESULTS)/1_2_yosys.v: $(BUILD)/synth/bistre_sc.v
	@mkdir -p $(RESULTS)
	cp $< $@
	echo "source $(abspath $(FLOW_SDC))" > $(RESULTS)/1_2_yosys.sdc

floorplan: $(BUILD)/floorplan.def

$(BUILD)/floorplan.def: $(RESULTS)/1_2_yosys.v $(BUILD)/floorplan/floorplan.mk \
  $(call content,flow/config.mk flow/pins.tcl flow/post_floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl $(SHAPE_FILES))
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/2_*
	$(ORFS) floorplan
	DB=$(RESULTS)/2_floorplan.odb OUT=$@ $(PNR_RUN) flow/write_def.tcl

# placement
$(BUILD)/placed_gp.def: $(BUILD)/floorplan.def $(call content,flow/post_global_place.tcl flow/notch_clear.tcl flow/scan_stitch.tcl \
  flow/spare_cells.tcl)
	rm -f $(RESULTS)/3_*
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	DB=$(RESULTS)/3_3_place_gp.odb OUT=$@ VERILOG=$(BUILD)/placed_gp.v $(PNR_RUN) flow/write_def.tcl

$(BUILD)/placed_gp.v: $(BUILD)/placed_gp.def

place: $(BUILD)/placed.def $(BUILD)/reports/placement.txt

$(BUILD)/placed.def: $(BUILD)/placed_gp.def
	$(ORFS) place
	DB=$(RESULTS)/3_place.odb OUT=$@ $(PNR_RUN) flow/write_def.tcl

# clock tree
cts: $(BUILD)/cts.def

$(BUILD)/cts.def: $(BUILD)/placed.def $(call content,flow/late_stages.mk tools/flow.mk flow/pre_cts.tcl flow/post_cts.tcl \
  flow/scan_reorder.tcl)
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) do-cts
	DB=$(RESULTS)/4_cts.odb OUT=$@ $(PNR_RUN) flow/write_def.tcl

# routing
grt: $(BUILD)/grt.def

$(BUILD)/grt.def: $(BUILD)/cts.def
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) do-5_1_grt
	DB=$(RESULTS)/5_1_grt.odb OUT=$@ $(PNR_RUN) flow/write_def.tcl

route: $(BUILD)/route.def

$(BUILD)/route.def: $(BUILD)/grt.def
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	DB=$(RESULTS)/5_route.odb OUT=$@ $(PNR_RUN) flow/write_def.tcl

# extracted database before the ECO
$(BUILD)/routed_final.def: $(BUILD)/route.def $(call content,flow/final_report.tcl)
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish
	cp $(RESULTS)/6_final.def $@

# timing ECO on the routed database
# One round times every mode at ss and ff on the extracted parasitics, repairs
# hold, routes the touched nets again, and hands the result to the flow's
# final report as the fill stage of the variant eco.
ECO_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/eco
ECO_HOLD_MARGIN := 5
# The layout is signed off at both speed grades, so the round also times rate A
# at grade 1125.
ECO_MODES = $(MODES) rate_a_g1125
ECO_VARS = DONT_USE_CELLS="$(DONT_USE)" SLOW_LIBS="$(SS_LIBS) $(MACRO_LIBS)" FAST_LIBS="$(FF_LIBS) $(MACRO_LIBS)" MODES="$(ECO_MODES)" \
  SDC_DIR=constraints DB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  FILL_CELLS="$(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))"

$(ECO_RESULTS)/6_1_fill.odb: $(BUILD)/routed_final.def $(call content,flow/eco.tcl)
	@rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) $(BUILD)/reports
	$(ECO_VARS) OUT_DB=$@ $(PNR_RUN) flow/eco.tcl > $(BUILD)/reports/eco.log 2>&1 || { tail -20 $(BUILD)/reports/eco.log; exit 1; }
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	grep "^eco:\|^worst slack" $(BUILD)/reports/eco.log

# final database, GDS and netlist
final: $(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/final.v

$(BUILD)/final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report
	cp $(ECO_RESULTS)/6_final.def $@
	cp $(ECO_RESULTS)/6_final.v $(BUILD)/final.v

$(BUILD)/final.v: $(BUILD)/final.def

$(BUILD)/final.gds: $(BUILD)/final.def
	$(ORFS) FLOW_VARIANT=eco do-gds
	cp $(ECO_RESULTS)/6_final.gds $@

ifeq ($(SHAPE),rect)
# Bistre-SC-R: the last hold misses mended by delay cells
# The routed round leaves a few endpoints short of its margin (RSZ-0064), and
# a second round in scan shift alone left the same one. Each such pin gets delay
# cells of its own on the round's extracted database, as the variant shift.
SHIFT_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/shift

$(SHIFT_RESULTS)/6_1_fill.odb: $(BUILD)/final.def $(call content,flow/rect/hold_fix.tcl flow/rect/hold_short.tcl)
	@rm -rf $(SHIFT_RESULTS) && mkdir -p $(SHIFT_RESULTS)/lists $(BUILD)/reports
	for mode in $(ECO_MODES); do \
	  LIBS="$(FF_LIBS) $(MACRO_LIBS)" DB=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO_RESULTS)/6_final.spef SDC=constraints/$$mode.sdc \
	    CHECK=hold ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) REPORT=$(SHIFT_RESULTS)/lists/hold_$$mode.txt \
	    $(PNR_RUN) flow/rect/hold_short.tcl > $(SHIFT_RESULTS)/lists/hold_$$mode.log 2>&1 || exit 1; \
	done
	for mode in $(ECO_MODES); do \
	  LIBS="$(SS_LIBS) $(MACRO_LIBS)" DB=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO_RESULTS)/6_final.spef SDC=constraints/$$mode.sdc \
	    CHECK=setup HOLD_LISTS="$(SHIFT_RESULTS)/lists/hold_*.txt" REPORT=$(SHIFT_RESULTS)/lists/setup_$$mode.txt \
	    $(PNR_RUN) flow/rect/hold_short.tcl > $(SHIFT_RESULTS)/lists/setup_$$mode.log 2>&1 || exit 1; \
	done
	$(ECO_VARS) DB=$(ECO_RESULTS)/6_final.odb HOLD_CELL=HB1xp67_ASAP7_75t_R OUT_DB=$@ \
	  HOLD_LISTS="$(SHIFT_RESULTS)/lists/hold_*.txt" SETUP_LISTS="$(SHIFT_RESULTS)/lists/setup_*.txt" \
	  $(PNR_RUN) flow/rect/hold_fix.tcl > $(BUILD)/reports/hold_fix.log 2>&1 || { tail -20 $(BUILD)/reports/hold_fix.log; exit 1; }
	cp $(ECO_RESULTS)/6_1_fill.sdc $(SHIFT_RESULTS)/6_1_fill.sdc
	grep "^hold fix:" $(BUILD)/reports/hold_fix.log

$(BUILD)/rect.def: $(SHIFT_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=shift do-6_report
	cp $(SHIFT_RESULTS)/6_final.def $@
	cp $(SHIFT_RESULTS)/6_final.v $(BUILD)/rect.v

$(BUILD)/rect.v: $(BUILD)/rect.def

$(BUILD)/rect.gds: $(BUILD)/rect.def
	$(ORFS) FLOW_VARIANT=shift do-gds
	cp $(SHIFT_RESULTS)/6_final.gds $@

endif

# the signed-off layout of the shape: the L, or Bistre-SC-R
.PHONY: layout
layout: $(LAYOUT_DEF) $(LAYOUT_GDS) $(LAYOUT_NETLIST)

# Bistre-SC-R, the derivative in a rectangle
# Its stages are the L's rules, run in a build folder of its own with SHAPE=rect.
RECT_BUILD := build/rect
RECT_MAKE = $(MAKE) --no-print-directory SHAPE=rect BUILD=$(RECT_BUILD) CHECKS=$(RECT_BUILD)/checks

rect-%:
	$(RECT_MAKE) $*

MODES := rate_a rate_b scan_shift

# clock tree as built, rate A at ss and tt, with the routed parasitics
TT_LIBS := $(subst _SS_,_TT_,$(SS_LIBS))
FF_LIBS := $(subst _SS_,_FF_,$(SS_LIBS))

clock-tree-report: $(BUILD)/reports/clock_tree_ss.txt $(BUILD)/reports/clock_tree_tt.txt

$(BUILD)/reports/clock_tree_%.txt: $(LAYOUT_DEF) $(call content,flow/report_clock_tree.tcl)
	@mkdir -p $(BUILD)/reports
	LIBS="$(if $(filter tt,$*),$(TT_LIBS),$(SS_LIBS)) $(MACRO_LIBS)" DB=$(LAYOUT_RESULTS)/6_final.odb SPEF=$(LAYOUT_RESULTS)/6_final.spef \
	  SDC=constraints/rate_a.sdc MODE=rate_a CORNER=$* REPORT=$@ $(PNR_RUN) flow/report_clock_tree.tcl \
	  > $(BUILD)/reports/clock_tree_$*.log 2>&1 || { tail -20 $(BUILD)/reports/clock_tree_$*.log; exit 1; }
	cat $@

# hand-off views
# Timing models are written one corner a session, from constraints without
# set_driving_cell, because the driver's delay would be counted into every arc.
# The kit has one set of extraction rules, so the three SPEF files are equal.
VIEWS := $(BUILD)/views
VIEW_SDC := $(VIEWS)/constraints
VIEW_DB = $(LAYOUT_RESULTS)/6_final.odb
VIEW_CORNERS := ss tt ff
VIEW_LIBS_ss = $(SS_LIBS) $(MACRO_LIBS)
VIEW_LIBS_tt = $(TT_LIBS) $(MACRO_LIBS)
VIEW_LIBS_ff = $(FF_LIBS) $(MACRO_LIBS)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)

# speed grades on the one layout, each with its modes and the period of clk_a (ps)
VIEW_GRADES := base 1125
VIEW_MODES_base := $(MODES)
VIEW_MODES_1125 := $(addsuffix _g1125,$(MODES))
VIEW_PERIOD_base := 1000.0
VIEW_PERIOD_1125 := 888.9
VIEW_MODES := $(foreach grade,$(VIEW_GRADES),$(VIEW_MODES_$(grade)))

VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_physical.v $(VIEW_SPEFS) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))

.PHONY: views views-check views-check-bad clock-tree-report

views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN).gds: $(LAYOUT_GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(LAYOUT_DEF) $(call content,flow/write_views.tcl)
	@mkdir -p $(VIEWS)
	LIBS="$(VIEW_LIBS_ss)" DB=$(VIEW_DB) NETLIST=$@ PHYSICAL_NETLIST=$(VIEWS)/$(DESIGN)_physical.v \
	  $(PNR_RUN) flow/write_views.tcl > $(VIEWS)/netlist.log 2>&1 || { tail -20 $(VIEWS)/netlist.log; exit 1; }

$(VIEWS)/$(DESIGN)_physical.v: $(VIEWS)/$(DESIGN).v

$(VIEWS)/$(DESIGN)_ss.spef: $(LAYOUT_DEF) $(call content,flow/write_views.tcl)
	@mkdir -p $(VIEWS)
	LIBS="$(VIEW_LIBS_ss)" DB=$(VIEW_DB) RULES=$(PLATFORM_DIR)/rcx_patterns.rules OUT_SPEF=$@ \
	  $(PNR_RUN) flow/write_views.tcl > $(VIEWS)/spef.log 2>&1 || { tail -20 $(VIEWS)/spef.log; exit 1; }

$(VIEWS)/$(DESIGN)_tt.spef $(VIEWS)/$(DESIGN)_ff.spef: $(VIEWS)/$(DESIGN)_ss.spef
	cp $< $@

$(VIEWS)/$(DESIGN).lef: $(LAYOUT_DEF) $(call content,$(VIEW_ABSTRACT))
	@mkdir -p $(VIEWS)
	DB=$(VIEW_DB) FLOORPLAN_SETTINGS=$(BUILD)/floorplan/floorplan.tcl LEF=$@ \
	  $(PNR_RUN) $(VIEW_ABSTRACT) > $(VIEWS)/lef.log 2>&1 || { tail -20 $(VIEWS)/lef.log; exit 1; }

$(VIEW_SDC)/environment.sdc: $(call content,$(wildcard constraints/*.sdc))
	@mkdir -p $(VIEW_SDC)
	cp constraints/*.sdc $(VIEW_SDC)/
	sed -i '/^set_driving_cell /d' $@
	! grep -q set_driving_cell $(VIEW_SDC)/*.sdc

# the constraints as closed, driving cells included, with the reference pins of the slow corner
$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/$(DESIGN)_ss.spef $(call content,flow/write_views.tcl $(wildcard constraints/*.sdc))
	@test -n "$(filter $*,$(VIEW_MODES))" || { echo "views: $* is not a mode of the views ($(VIEW_MODES))"; exit 1; }
	LIBS="$(VIEW_LIBS_ss)" DB=$(VIEW_DB) SPEF=$(VIEWS)/$(DESIGN)_ss.spef SDC=constraints/$*.sdc MODE=$* OUT_SDC=$@ \
	  $(PNR_RUN) flow/write_views.tcl > $(VIEWS)/$*_sdc.log 2>&1 || { tail -20 $(VIEWS)/$*_sdc.log; exit 1; }

# one timing model for each mode and corner, named MODE_CORNER
# The corner is the part after the last underscore, because a grade's mode
# holds underscores of its own (rate_a_g1125_ss is rate_a_g1125 at ss).
view_corner = $(lastword $(subst _, ,$(1)))
view_mode = $(patsubst %_$(call view_corner,$(1)),%,$(1))

$(VIEWS)/$(DESIGN)_%.lib: $(VIEW_SPEFS) $(VIEW_SDC)/environment.sdc $(call content,flow/write_views.tcl)
	@test -n "$(filter $(call view_corner,$*),$(VIEW_CORNERS))" -a -n "$(filter $(call view_mode,$*),$(VIEW_MODES))" || \
	  { echo "views: $* is not MODE_CORNER of the views"; exit 1; }
	LIBS="$(VIEW_LIBS_$(call view_corner,$*))" DB=$(VIEW_DB) SPEF=$(VIEWS)/$(DESIGN)_$(call view_corner,$*).spef \
	  SDC=$(VIEW_SDC)/$(call view_mode,$*).sdc MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) LIB=$@ \
	  $(PNR_RUN) flow/write_views.tcl > $(VIEWS)/$*_lib.log 2>&1 || { tail -20 $(VIEWS)/$*_lib.log; exit 1; }

# the views against the layout, and the same check on a damaged copy
# The flat sessions run three at a time, on one thread each.
VIEW_TOLERANCE := 10
VIEW_CHECK = $(PYTHON) scripts/check_views.py --def $(LAYOUT_DEF) --tech-lef $(TECH_LEF) $(VIEW_OUTLINE) \
  --tolerance $(VIEW_TOLERANCE) --tool "$(PNR) -no_init -exit -threads 1" --jobs 3 --graded-clock clk_a \
  --corner-libs ss "$(VIEW_LIBS_ss)" --corner-libs tt "$(VIEW_LIBS_tt)" --corner-libs ff "$(VIEW_LIBS_ff)"

views-check: $(VIEW_FILES) $(call content,scripts/check_views.py scripts/check_views.tcl)
	$(VIEW_CHECK) --views $(VIEWS) $(foreach grade,$(VIEW_GRADES),--grade $(grade) $(VIEW_PERIOD_$(grade)) "$(VIEW_MODES_$(grade))") \
	  --corners $(VIEW_CORNERS) --work $(VIEWS)/check

# One pin moves from M4 to M6, the early clock-to-output of one output rises
# by 60 ps, and the grade's rate A constraints are the base grade's. The
# rectangle's abstract also gets the L's OVERLAP polygon.
views-check-bad: $(VIEW_FILES) $(call content,scripts/check_views.py scripts/check_views.tcl)
	rm -rf $(VIEWS)/damaged && mkdir -p $(VIEWS)/damaged
	for file in $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_ss.spef $(VIEWS)/$(DESIGN)_rate_a.sdc $(VIEW_SDC) \
	  $(VIEWS)/$(DESIGN)_rate_a_g1125_ss.lib; do \
	  ln -s $(abspath $$file) $(VIEWS)/damaged/; done
	cp $(VIEWS)/$(DESIGN)_rate_a.sdc $(VIEWS)/damaged/$(DESIGN)_rate_a_g1125.sdc
	sed '/^  PIN $(VIEW_BAD_PIN)$$/,/^  END $(VIEW_BAD_PIN)$$/ s/LAYER M4 ;/LAYER M6 ;/' $(VIEWS)/$(DESIGN).lef$(if $(VIEW_BAD_OUTLINE), | $(VIEW_BAD_OUTLINE)) > $(VIEWS)/damaged/$(DESIGN).lef
	awk '/pin\("$(word 1,$(VIEW_BAD_ARC))"\)/ { state = 1 } state == 1 && /timing_type : rising_edge/ { state = 2 } \
	  state == 2 && /values\(/ { state = 3 } \
	  state == 3 { line = $$0; out = ""; \
	    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) { out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) + 60); line = substr(line, RSTART + RLENGTH) } \
	    $$0 = out line; if (/\);/) state = 4 } { print }' $(VIEWS)/$(DESIGN)_rate_a_ss.lib > $(VIEWS)/damaged/$(DESIGN)_rate_a_ss.lib
	! cmp -s $(VIEWS)/$(DESIGN).lef $(VIEWS)/damaged/$(DESIGN).lef
	! cmp -s $(VIEWS)/$(DESIGN)_rate_a_ss.lib $(VIEWS)/damaged/$(DESIGN)_rate_a_ss.lib
	! cmp -s $(VIEWS)/$(DESIGN)_rate_a_g1125.sdc $(VIEWS)/damaged/$(DESIGN)_rate_a_g1125.sdc
	$(VIEW_CHECK) --views $(VIEWS)/damaged --grade base $(VIEW_PERIOD_base) rate_a --grade 1125 $(VIEW_PERIOD_1125) rate_a_g1125 \
	  --corners ss --work $(VIEWS)/damaged/check > $(VIEWS)/damaged/check.txt 2>&1; \
	  test $$? -eq 1 || { cat $(VIEWS)/damaged/check.txt; exit 1; }
	grep "^FAIL" $(VIEWS)/damaged/check.txt
	grep -q "^FAIL pin $(VIEW_BAD_PIN): .*M6.*M4" $(VIEWS)/damaged/check.txt
	grep -q "^FAIL arc rate_a ss $(VIEW_BAD_ARC) early rise" $(VIEWS)/damaged/check.txt
	$(if $(VIEW_BAD_OUTLINE),grep -q "^FAIL outline: the LEF's OVERLAP polygon .* is not the rectangle" $(VIEWS)/damaged/check.txt)
	grep -q "^FAIL clock rate_a_g1125: clk_a has a period of 1000.0 ps in $(DESIGN)_rate_a_g1125.sdc, not the grade's 888.9" \
	  $(VIEWS)/damaged/check.txt
	@echo "views-check-bad: the check rejects the damaged views"

# a router at a top level reaches every signal pin of the hand-off LEF
# The block stands 8.64 um inside the top's die, the least common multiple of
# the kit's track pitches, so its pins stay on the top's tracks. The bad input
# is the same LEF with the obstructions' design-rule width taken out, which
# the router must then space as wide metal.
TOP_ROUTE := $(VIEWS)/top_route
TOP_ROUTE_RUN = TECH_LEF=$(TECH_LEF) SITE_LEF=$(firstword $(CELL_LEFS)) BLOCK=$(DESIGN) MARGIN=8.64 \
  TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PNR) -no_init -exit -threads 2 flow/top_route.tcl

.PHONY: top-route top-route-bad
top-route: $(VIEWS)/$(DESIGN).lef $(call content,flow/top_route.tcl)
	@mkdir -p $(TOP_ROUTE)/good
	BLOCK_LEF=$(VIEWS)/$(DESIGN).lef REPORT=$(TOP_ROUTE)/good/report.txt WORK=$(TOP_ROUTE)/good $(TOP_ROUTE_RUN) \
	  > $(TOP_ROUTE)/good/log 2>&1; status=$$?; cat $(TOP_ROUTE)/good/report.txt; exit $$status

top-route-bad: $(VIEWS)/$(DESIGN).lef $(call content,flow/top_route.tcl)
	@mkdir -p $(TOP_ROUTE)/bad
	sed 's/ DESIGNRULEWIDTH [0-9.]* ;/ ;/' $< > $(TOP_ROUTE)/bad/$(DESIGN).lef
	! cmp -s $< $(TOP_ROUTE)/bad/$(DESIGN).lef
	BLOCK_LEF=$(TOP_ROUTE)/bad/$(DESIGN).lef REPORT=$(TOP_ROUTE)/bad/report.txt WORK=$(TOP_ROUTE)/bad $(TOP_ROUTE_RUN) \
	  > $(TOP_ROUTE)/bad/log 2>&1; test $$? -eq 1 || { tail -20 $(TOP_ROUTE)/bad/log; exit 1; }
	cat $(TOP_ROUTE)/bad/report.txt
	grep -q "^FAIL top route" $(TOP_ROUTE)/bad/report.txt
	@echo "top-route-bad: the router can't reach the pins cleanly without the design-rule width"

# sign-off of the routed block and the project's own checks
# The whole run takes most of an hour and much memory, so it is not part of CI.
# SIGNOFF_FLAGS=--record writes the run's main figures to runs/signoff.csv.
SIGNOFF_FULL := build/signoff_full
SIGNOFF_FLAGS ?=

.PHONY: signoff power-sources routed-image grid-estimate layout-figures layout-figures-bad die-input-hold die-input-hold-bad

power-sources: $(LAYOUT_DEF)
	$(PYTHON) scripts/power_sources.py $< --config $(POWER_CONFIG) $(BUMP_OFFSET)

FINAL_CHECK_VARS = SLVT_INPUT=$(LAYOUT_DEF) CTS_DEF=$(LAYOUT_DEF) SCAN_DEF=$(LAYOUT_DEF) \
  SCAN_CHAINS=$(BUILD)/scan_chains_cts.txt \
  CTS_SPEF_SS=$(abspath $(LAYOUT_RESULTS)/6_final.spef) CTS_SPEF_FF=$(abspath $(LAYOUT_RESULTS)/6_final.spef) \
  RATE_GATE_NETLIST=$(abspath $(LAYOUT_NETLIST)) RATE_GATE_RESULTS=$(abspath $(LAYOUT_RESULTS))

# Both speed grades of a layout are signed off side by side (about 20 GB
# together at 38,000 cells), and then the layout's own checks run.
SIGNOFF_THREADS := 7

.PHONY: signoff-pair l-flow-checks
signoff-pair: $(SIGNOFF_INPUTS)
	@mkdir -p $(SIGNOFF_FULL)
	status=0; pids=; \
	for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config --out $(SIGNOFF_FULL)/$$name -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	    > $(SIGNOFF_FULL)/$$name.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(SIGNOFF_CONFIGS); do tail -n 12 $(SIGNOFF_FULL)/$$(basename $$config .toml).log; done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# the layout's own checks
.PHONY: own-checks
own-checks: $(SIGNOFF_INPUTS)
	$(MAKE) -k --no-print-directory $(OWN_CHECKS) $(FINAL_CHECK_VARS)

# make check places the derivative, so the L's flow checks run here
l-flow-checks:
	$(MAKE) --no-print-directory ci-flow check-floorplan-fails check-floorplan-name-order ci-checks-fail equivalence-bad

# the L's layout and then Bistre-SC-R's, each with its two grades
signoff:
	status=0; \
	$(MAKE) -k --no-print-directory l-flow-checks || status=1; \
	$(MAKE) --no-print-directory signoff-pair || status=1; \
	$(MAKE) --no-print-directory rect-signoff-pair || status=1; \
	exit $$status

# the flow's static drop estimate, with the SRAMs at the specification's power
# alone; sign-off adds that power to the abstract SRAM views' own
GRID_WORK ?= $(BUILD)/reports/grid_estimate
grid-estimate: $(LAYOUT_DEF) $(call content,flow/grid_estimate.tcl)
	@mkdir -p $(GRID_WORK)
	LIBS="$(SS_LIBS) $(MACRO_LIBS)" DB=$(LAYOUT_RESULTS)/6_final.odb SDC=constraints/rate_a.sdc CONFIG=$(POWER_CONFIG) \
	  REPORT=$(GRID_WORK).txt WORK=$(GRID_WORK) $(PNR_RUN) flow/grid_estimate.tcl \
	  > $(GRID_WORK).log 2>&1 || { tail -20 $(GRID_WORK).log; exit 1; }
	cat $(GRID_WORK).txt

# small picture of the routed block: units coloured, SRAMs dark, wires light
LAYOUT_PYTHON ?= $(PYTHON_EXE)
routed-image: $(LAYOUT_DEF) $(call content,scripts/layout_picture.py)
	@mkdir -p doc/images
	$(LAYOUT_PYTHON) scripts/layout_picture.py $< $(LAYOUT_IMAGE) --floorplan $(BUILD)/floorplan/floorplan.tcl \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# cells by origin, tie cells by fanout and the scan-in wire of the routed block
LAYOUT_RUN ?= $(notdir $(BUILD))
layout-figures: $(LAYOUT_DEF) $(call content,scripts/layout_figures.py)
	@mkdir -p $(BUILD)/reports
	$(PYTHON) scripts/layout_figures.py --def $< --run "$(LAYOUT_RUN)" --lef $(CELL_LEFS) $(MACRO_LEFS) --json $(BUILD)/reports/layout_figures.json \
	  > $(BUILD)/reports/layout_figures.txt
	cat $(BUILD)/reports/layout_figures.txt

# the same report on a copy of the DEF without its nets
layout-figures-bad: $(LAYOUT_DEF) $(call content,scripts/layout_figures.py)
	@mkdir -p $(BUILD)/reports
	sed '/^NETS /,/^END NETS/d' $< > $(BUILD)/reports/no_nets.def
	$(PYTHON) scripts/layout_figures.py --def $(BUILD)/reports/no_nets.def > $(BUILD)/reports/no_nets.txt 2>&1; \
	  test $$? -ne 0 || { echo "layout-figures-bad: the report ran without nets"; exit 1; }
	cat $(BUILD)/reports/no_nets.txt
	@echo "layout-figures-bad: fails as expected"

# hold slack at the die inputs at FF, each mode, and its distribution
HOLD_DB ?= $(LAYOUT_RESULTS)/6_final.odb
HOLD_SPEF ?= $(LAYOUT_RESULTS)/6_final.spef
HOLD_WORK ?= $(BUILD)/reports/die_input_hold
die-input-hold: $(LAYOUT_DEF) $(call content,scripts/die_input_hold.tcl)
	@mkdir -p $(HOLD_WORK)
	@for mode in $(MODES); do \
	  LIBS="$(FF_LIBS) $(MACRO_LIBS)" DB=$(HOLD_DB) SPEF=$(HOLD_SPEF) SDC=constraints/$$mode.sdc MODE=$$mode CORNER=ff \
	    REPORT=$(HOLD_WORK)/$$mode.txt $(PNR_RUN) scripts/die_input_hold.tcl > $(HOLD_WORK)/$$mode.log 2>&1 \
	    || { tail -5 $(HOLD_WORK)/$$mode.log; exit 1; }; \
	  grep -qx done $(HOLD_WORK)/$$mode.txt || { echo "die-input-hold: $$mode report incomplete"; exit 1; }; \
	  sed '$$d' $(HOLD_WORK)/$$mode.txt; \
	done

# failing setup endpoints at SS by path class, each mode, at a speed grade's
# constraints (CLASS_GRADE=_g1125, or empty for the base grade); CLASS_SPEF=
# empty times a placed database with placement parasitics
CLASS_GRADE ?= _g1125
CLASS_DB ?= $(LAYOUT_RESULTS)/6_final.odb
CLASS_SPEF ?= $(LAYOUT_RESULTS)/6_final.spef
CLASS_WORK ?= $(BUILD)/reports/path_classes$(CLASS_GRADE)
.PHONY: path-classes
path-classes: $(call content,scripts/path_classes.tcl)
	@mkdir -p $(CLASS_WORK)
	@for mode in $(MODES); do \
	  LIBS="$(SS_LIBS) $(MACRO_LIBS)" DB=$(CLASS_DB) SPEF=$(CLASS_SPEF) SDC=constraints/$${mode}$(CLASS_GRADE).sdc MODE=$$mode \
	    CORNER=ss REPORT=$(CLASS_WORK)/$$mode.txt DETAIL=$(CLASS_WORK)/$$mode.paths $(PNR_RUN) scripts/path_classes.tcl \
	    > $(CLASS_WORK)/$$mode.log 2>&1 || { tail -5 $(CLASS_WORK)/$$mode.log; exit 1; }; \
	  grep -qx done $(CLASS_WORK)/$$mode.txt || { echo "path-classes: $$mode report incomplete"; exit 1; }; \
	  sed '$$d' $(CLASS_WORK)/$$mode.txt; \
	done

# the same report with the die inputs' budgets taken out of the constraints
die-input-hold-bad: $(LAYOUT_DEF) $(call content,scripts/die_input_hold.tcl)
	@rm -rf $(HOLD_WORK)/bad && mkdir -p $(HOLD_WORK)/bad
	cp -r constraints $(HOLD_WORK)/bad/
	sed -i '/die\*_valid die\*_data/d' $(HOLD_WORK)/bad/constraints/core_ports.sdc
	! cmp -s constraints/core_ports.sdc $(HOLD_WORK)/bad/constraints/core_ports.sdc
	LIBS="$(FF_LIBS) $(MACRO_LIBS)" DB=$(HOLD_DB) SPEF=$(HOLD_SPEF) SDC=$(HOLD_WORK)/bad/constraints/rate_a.sdc MODE=rate_a \
	  CORNER=ff REPORT=$(HOLD_WORK)/bad/rate_a.txt $(PNR_RUN) scripts/die_input_hold.tcl > $(HOLD_WORK)/bad/rate_a.log 2>&1; \
	  test $$? -ne 0 || { echo "die-input-hold-bad: the report ran without the die inputs' budgets"; exit 1; }
	grep "^FAIL no hold path from" $(HOLD_WORK)/bad/rate_a.log
	@echo "die-input-hold-bad: fails as expected"

REPORT_VARS = LIBS="$(SS_LIBS) $(MACRO_LIBS)" DB=$(RESULTS)/3_place.odb \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4

$(BUILD)/reports/placement.txt: $(BUILD)/placed.def $(call content,flow/report_placement.tcl flow/image.tcl $(CHECK_FLOORPLAN))
	@mkdir -p $(BUILD)/reports doc/images
	for mode in $(MODES); do \
	  extra=; [ $$mode = rate_a ] && extra=CONGESTION=$(BUILD)/reports/congestion; \
	  env $(REPORT_VARS) $$extra SDC=constraints/$$mode.sdc MODE=$$mode REPORT=$(BUILD)/reports/setup_$$mode.txt \
	    DETAIL=$(BUILD)/reports/paths_$$mode.txt $(PNR_RUN) flow/report_placement.tcl \
	    > $(BUILD)/reports/placement_$$mode.log 2>&1 || exit 1; \
	done
	$(PYTHON) $(CHECK_FLOORPLAN) --after-repair --def $< --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --settings $(BUILD)/floorplan/floorplan.tcl --config flow/config.mk --chains $(BUILD)/scan_chains.txt \
	  > $(BUILD)/reports/floorplan_check.txt || true
	cat $(BUILD)/reports/setup_*.txt $(BUILD)/reports/floorplan_check.txt > $@
	grep -A30 "Final congestion report" $(BUILD)/reports/placement_rate_a.log >> $@ || echo "congestion report missing" >> $@
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $<) IMAGE=$(PLACEMENT_IMAGE) openroad -no_init -exit flow/image.tcl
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
	$(PYTHON) $(CHECK_FLOORPLAN) --def $(BUILD)/placed_gp.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --settings $(BUILD)/floorplan/floorplan.tcl --config flow/config.mk --chains $(BUILD)/scan_chains.txt

# the floorplan check on a bad layout
check-floorplan-fails:
	@mkdir -p $(BUILD)
	$(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --settings tests/cases/floorplan_bad.tcl --config flow/config.mk --chains tests/cases/floorplan_bad_chains.txt \
	  > $(BUILD)/floorplan_bad.txt; test $$? -eq 1
	grep -q "u_sram is placed E, not R0 or MY" $(BUILD)/floorplan_bad.txt
	grep -q "notch not blocked on M8" $(BUILD)/floorplan_bad.txt
	grep -q "rebuffer1 lies in the notch" $(BUILD)/floorplan_bad.txt
	! grep -q "rebuffer2 lies in the notch" $(BUILD)/floorplan_bad.txt
	grep -q "die0_valid at x 30.01 on M5" $(BUILD)/floorplan_bad.txt
	grep -q "chain 0 ends on a synchronizer's first stage" $(BUILD)/floorplan_bad.txt
	@echo "check_floorplan rejects the bad floorplan"

# the same check on the layout's chains stitched again in instance-name order
check-floorplan-name-order: $(BUILD)/placed_gp.def
	$(PYTHON) tests/cases/name_order_chains.py --def $(BUILD)/placed_gp.def --chains $(BUILD)/scan_chains.txt \
	  --out $(BUILD)/name_order
	$(PYTHON) $(CHECK_FLOORPLAN) --def $(BUILD)/name_order/placed_gp.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --settings $(BUILD)/floorplan/floorplan.tcl --config flow/config.mk --chains $(BUILD)/name_order/scan_chains.txt \
	  > $(BUILD)/name_order/check.txt; test $$? -eq 1
	grep "um long against an estimate of" $(BUILD)/name_order/check.txt | head -3
	test -z "$$(grep '^FAIL' $(BUILD)/name_order/check.txt | grep -v 'um long against an estimate of')"
	@echo "check_floorplan rejects chains stitched in name order"

# the rectangle's check on a damaged copy of its placed design and settings
RECT_BAD := $(BUILD)/floorplan_rect_bad
.PHONY: check-floorplan-rect-bad
check-floorplan-rect-bad: $(BUILD)/placed_gp.def $(call content,tests/cases/floorplan_rect_bad.py tests/cases/name_order_chains.py)
	@test "$(SHAPE)" = rect || { echo "check-floorplan-rect-bad: the rectangle's case, run as make rect-check-floorplan-rect-bad"; exit 1; }
	@rm -rf $(RECT_BAD)
	$(PYTHON) tests/cases/floorplan_rect_bad.py --def $(BUILD)/placed_gp.def --settings $(BUILD)/floorplan/floorplan.tcl \
	  --chains $(BUILD)/scan_chains.txt --out $(RECT_BAD)
	$(PYTHON) $(CHECK_FLOORPLAN) --def $(RECT_BAD)/placed_gp.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --settings $(RECT_BAD)/floorplan.tcl --config flow/config.mk --chains $(RECT_BAD)/scan_chains.txt \
	  > $(RECT_BAD)/check.txt; test $$? -eq 1
	grep -q "^FAIL egr_data\[0\] at (.*) on M5, not on the east edge in the egress band" $(RECT_BAD)/check.txt
	grep -q "^FAIL rst_xs_n at (.*) on M5, not on the east edge in the egress band" $(RECT_BAD)/check.txt
	grep -q "^FAIL die3_data\[64\] at y .* as the pin plan puts it" $(RECT_BAD)/check.txt
	grep -q "u_ram_low.u_macro is placed E, not R0 or MY" $(RECT_BAD)/check.txt
	grep -q "^FAIL placement blocked from (20.00, 60.00)" $(RECT_BAD)/check.txt
	grep -q "^FAIL routing on M3 blocked from (70.00, 140.00)" $(RECT_BAD)/check.txt
	grep -q "^FAIL settings give the rectangle a notch of 10.000 x 10.000 um" $(RECT_BAD)/check.txt
	grep -q "^FAIL chain 0 is .* um long against an estimate of" $(RECT_BAD)/check.txt
	! grep -q "^FAIL chain [1-9]" $(RECT_BAD)/check.txt
	! grep -q "^FAIL routing on M5" $(RECT_BAD)/check.txt
	! grep -q "^FAIL die port groups" $(RECT_BAD)/check.txt
	grep "^FAIL" $(RECT_BAD)/check.txt | grep -v "lies in the notch"
	@echo "check_floorplan rejects the damaged rectangle"

# the gate checks on a bad constraint
ci-checks-fail: $(BUILD)/placed_gp.def
	$(CHECK_VARS) DB=$(RESULTS)/3_3_place_gp.odb SDC=tests/cases/ci_bad.sdc $(PNR_RUN) flow/ci_checks.tcl \
	  > $(BUILD)/ci_bad.txt 2>&1; test $$? -eq 1
	grep -q "ci_bad.sdc: .*port 'die8_valid' not found" $(BUILD)/ci_bad.txt
	@echo "the gate checks reject the bad constraints"

clean-flow:
	rm -rf $(BUILD)

# the register block's counters held to a plain count, at every value, by induction
COUNTER_PROOF := $(BUILD)/counter_proof
.PHONY: counter-proof counter-proof-bad
counter-proof:
	@rm -rf $(COUNTER_PROOF)/good && mkdir -p $(COUNTER_PROOF)
	sby -f -d $(COUNTER_PROOF)/good tests/counter_proof/config_regs.sby > $(COUNTER_PROOF)/good.log 2>&1 \
	  || { tail -20 $(COUNTER_PROOF)/good.log; exit 1; }
	grep "DONE (PASS" $(COUNTER_PROOF)/good.log

# the same proof on counters whose upper bytes step without their carry flags
counter-proof-bad:
	@rm -rf $(COUNTER_PROOF)/bad && mkdir -p $(COUNTER_PROOF)/bad
	sed "s/if (full\[part\]) begin/if (1'b1) begin/" rtl/config_regs.sv > $(COUNTER_PROOF)/bad/config_regs.sv
	! cmp -s rtl/config_regs.sv $(COUNTER_PROOF)/bad/config_regs.sv
	sed -e 's|^rtl/config_regs.sv|$(abspath $(COUNTER_PROOF))/bad/config_regs.sv|' \
	  tests/counter_proof/config_regs.sby > $(COUNTER_PROOF)/bad/config_regs.sby
	sby -f -d $(COUNTER_PROOF)/bad/run $(COUNTER_PROOF)/bad/config_regs.sby > $(COUNTER_PROOF)/bad.log 2>&1; \
	  test $$? -ne 0 || { echo "counter-proof-bad: the proof passed on the broken counters"; exit 1; }
	grep -q "DONE (FAIL" $(COUNTER_PROOF)/bad.log
	grep "Assert failed in config_regs: .*counter_step" $(COUNTER_PROOF)/bad.log | head -1
	@echo "counter-proof-bad: fails as expected"

# checks that run on every change, in this order
SIGNOFF_OUT := build/signoff_ci
CI_DEF := $(BUILD)/placed_gp.def

.PHONY: check check-function check-flow check-own own-placed-checks

check-function:
	$(MAKE) --no-print-directory model-tests counter-proof counter-proof-bad
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function -j 4
	$(MAKE) --no-print-directory unit-benches reset-xcheck reset-xcheck-bad
	$(MAKE) --no-print-directory random-start random-start-bad bench-mutants latency-figure latency-figure-bad

# The flow checks place Bistre-SC-R.
check-flow:
	$(RECT_MAKE) ci-flow ci-checks-fail equivalence-bad check-floorplan-rect-bad

check-own:
	$(RECT_MAKE) own-placed-checks

own-placed-checks: $(CI_DEF)
	$(MAKE) --no-print-directory check-slvt SLVT_INPUT=$(CI_DEF)
	$(MAKE) --no-print-directory check-slvt-cases check-clocks-tiny rate-switch rate-switch-bad
	$(MAKE) --no-print-directory check-clocks-ideal PLACED_DEF=$(CI_DEF)
	$(MAKE) --no-print-directory scan-shift scan-shift-broken SCAN_DEF=$(CI_DEF) SCAN_CHAINS=$(BUILD)/scan_chains.txt

check:
	@bash scripts/run_checks.sh check-function check-flow check-own

# protocol models, outside CI (the model checker comes from the distribution)
.PHONY: model
model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model/murphi all
	python3 -m pytest -q tests/model
