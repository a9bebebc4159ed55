# rate switch on the routed netlist with the delays of the layout; included by the top-level Makefile

# The layout is named by its absolute path, which no rule of the flow matches,
# so that this check reads the routed database and never rebuilds it.
RATE_GATE_WORK ?= $(CHECKS)/rate_switch_layout
RATE_GATE_LAYOUT ?= $(abspath $(BUILD))
RATE_GATE_NETLIST ?= $(RATE_GATE_LAYOUT)/final.v
RATE_GATE_RESULTS ?= $(RATE_GATE_LAYOUT)/results/asap7/$(DESIGN)/eco
RATE_GATE_DB ?= $(RATE_GATE_RESULTS)/6_final.odb
RATE_GATE_SPEF ?= $(RATE_GATE_RESULTS)/6_final.spef
RATE_GATE_CORNERS := ss ff
RATE_GATE_JOBS := 3
RATE_GATE_STAY := 300
RATE_GATE_PYTHON ?= python3
RATE_GATE_SDF = $(foreach corner,$(RATE_GATE_CORNERS),$(RATE_GATE_WORK)/bistre_sc_$(corner).sdf)

# speed grades
# Each grade's rate A period is read from its constraints (grade_base.sdc,
# grade_1125.sdc). The shortest phase allowed is half that period in whole
# picoseconds (500 and 444 ps), and the 20 phase steps of clk_b are spread
# over one clk_a period.
RATE_GATE_GRADES := base g1125
rate_gate_sdc = constraints/grade_$(patsubst g%,%,$(1)).sdc
rate_gate_period = $(shell sed -n 's/^set rate_a_period \([0-9.]*\)$$/\1/p' $(call rate_gate_sdc,$(1)))
rate_gate_limit = $(shell awk 'BEGIN { printf "%d", int($(1) / 2) }')
rate_gate_steps = $(shell awk 'BEGIN { for (i = 0; i < 20; i++) printf "%d ", int(i * $(1) / 20 + 0.5) }')
$(foreach grade,$(RATE_GATE_GRADES),$(eval RATE_GATE_PERIOD_$(grade) := $(call rate_gate_period,$(grade))))
$(foreach grade,$(RATE_GATE_GRADES),$(if $(RATE_GATE_PERIOD_$(grade)),\
  $(eval RATE_GATE_LIMIT_$(grade) := $(call rate_gate_limit,$(RATE_GATE_PERIOD_$(grade))))\
  $(eval RATE_GATE_STEPS_$(grade) := $(call rate_gate_steps,$(RATE_GATE_PERIOD_$(grade))))))

.PHONY: rate-switch-layout rate-switch-layout-bad \
  $(foreach grade,$(RATE_GATE_GRADES),rate-switch-layout-$(grade) rate-switch-layout-$(grade)-bad)

# SDF of each corner, one timer session a corner
$(RATE_GATE_WORK)/bistre_sc_%.sdf: THREADS := 1
$(RATE_GATE_WORK)/bistre_sc_%.sdf: $(RATE_GATE_DB) $(RATE_GATE_SPEF) tests/rate_switch_layout/write_sdf.tcl constraints/environment.sdc
	@mkdir -p $(@D)
	LIBS="$(if $(filter ff,$*),$(FF_LIBS),$(SS_LIBS)) $(MACRO_LIBS)" DB=$(RATE_GATE_DB) SPEF=$(RATE_GATE_SPEF) \
	  ENVIRONMENT_SDC=constraints/environment.sdc OUT=$@.tmp $(PNR_RUN) tests/rate_switch_layout/write_sdf.tcl \
	  > $(RATE_GATE_WORK)/sdf_$*.log 2>&1 || { tail -20 $(RATE_GATE_WORK)/sdf_$*.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# cell models, probes and the mutant netlist
$(RATE_GATE_WORK)/cells/cells.f: tests/scan_shift/cell_models.py
	$(RATE_GATE_PYTHON) $< $(RATE_GATE_WORK)/cells

$(RATE_GATE_WORK)/probes.svh: $(RATE_GATE_NETLIST) tests/rate_switch_layout/probes.py
	@mkdir -p $(@D)
	$(RATE_GATE_PYTHON) tests/rate_switch_layout/probes.py $< $@

$(RATE_GATE_WORK)/mutant/netlist.v: $(RATE_GATE_NETLIST) tests/rate_switch_layout/mutate_mux.py
	@mkdir -p $(@D)
	$(RATE_GATE_PYTHON) tests/rate_switch_layout/mutate_mux.py $< $@

$(RATE_GATE_WORK)/good/netlist.v: $(RATE_GATE_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

RATE_GATE_BENCH := models/fakeram_256x64.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv \
  tb/bistre_sc_tb_pkg.sv tb/bistre_sc_scoreboard_pkg.sv tb/die_driver.sv tb/home_agent.sv tb/clock_controller.sv

$(RATE_GATE_WORK)/%/sim.f: $(RATE_GATE_WORK)/cells/cells.f $(RATE_GATE_WORK)/%/netlist.v
	( cat $<; for file in $(RATE_GATE_BENCH); do echo $$file; done; \
	  echo $(RATE_GATE_WORK)/$*/netlist.v; echo tests/rate_switch_layout/rate_switch_layout_tb.sv ) > $@

# One run a corner and phase step of clk_b against clk_a. Timing checks are
# off, because the synchronizers of the clock crossings would otherwise turn X
# on every violation that the crossings are built to take. The cell models'
# 10 ps precision is overridden, so that the annotated delays keep 1 ps.
RATE_GATE_SIM = $(CHECK_SIM) sim --top rate_switch_layout_tb --seed 1 --threads 1 --build-threads 1 --timescale-override 1ns/1ps \
  -notimingchecks -sdf_port_wires -sdf_macro fakeram_256x64,fakeregfile_128x64,fakeregfile_64x64 +incdir+$(RATE_GATE_WORK)

rate_gate_corner = $(firstword $(subst _, ,$(notdir $(1))))
rate_gate_step = $(lastword $(subst _, ,$(basename $(notdir $(1)))))
rate_gate_mtm = $(if $(filter ff,$(1)),min,max)

RATE_GATE_CORNER = $(call rate_gate_corner,$@)
RATE_GATE_STEP = $(call rate_gate_step,$@)
RATE_GATE_GRADE = $(notdir $(@D))

$(RATE_GATE_WORK)/good/%.log: $(RATE_GATE_WORK)/good/sim.f $(RATE_GATE_WORK)/probes.svh $(RATE_GATE_SDF) \
  tests/rate_switch_layout/rate_switch_layout_tb.sv
	$(rate_gate_run)

$(RATE_GATE_WORK)/mutant/%.log: $(RATE_GATE_WORK)/mutant/sim.f $(RATE_GATE_WORK)/probes.svh $(RATE_GATE_SDF) \
  tests/rate_switch_layout/rate_switch_layout_tb.sv
	$(rate_gate_run)

# The run's verdict is read from the log by the table, so a failing run still
# leaves its log, and its exit code beside it.
define rate_gate_run
@mkdir -p $(@D)
@$(RATE_GATE_SIM) -f $< -sdf $(call rate_gate_mtm,$(RATE_GATE_CORNER)):rate_switch_layout_tb.dut=$(RATE_GATE_WORK)/bistre_sc_$(RATE_GATE_CORNER).sdf \
  +corner=$(RATE_GATE_CORNER) +phase_ps=$(RATE_GATE_STEP) +stay_cycles=$(RATE_GATE_STAY) \
  +clk_a_period_ps=$(RATE_GATE_PERIOD_$(RATE_GATE_GRADE)) +min_phase_ps=$(RATE_GATE_LIMIT_$(RATE_GATE_GRADE)) > $@.tmp 2>&1; \
  echo $$? > $(@:.log=.rc); mv $@.tmp $@
@grep -q '^\[sdf\] .*cells \([0-9]*\)/\1 matched (0 not found, 0 CELLTYPE mismatch).*0 unresolved.*parse errors 0' $@ \
  || { echo "FAIL $(notdir $@): the SDF was not fully annotated"; grep '^\[sdf\]' $@ | cut -c1-400; echo 1 > $(@:.log=.rc); }
@echo "$(@D:$(RATE_GATE_WORK)/%=%) $(RATE_GATE_CORNER) $(RATE_GATE_STEP) ps: $$(grep -m1 '^RATE SWITCH LAYOUT' $@ || echo 'no verdict')"
endef

RATE_GATE_LOGS = $(foreach grade,$(2),$(foreach corner,$(RATE_GATE_CORNERS),$(foreach step,$(RATE_GATE_STEPS_$(grade)),\
  $(RATE_GATE_WORK)/$(1)/$(grade)/$(corner)_$(step).log)))

# Every run of the grades given is made first, then each grade's table, so
# that a miss at one grade still leaves the other's figures.
# $(1) netlist (good or mutant), $(2) grades, $(3) table options
define rate_gate_check
@$(foreach grade,$(2),[ -n "$(RATE_GATE_PERIOD_$(grade))" ] \
  || { echo "FAIL grade $(grade): no rate A period in $(call rate_gate_sdc,$(grade))"; exit 1; };)
@rm -f $(foreach grade,$(2),$(RATE_GATE_WORK)/$(1)/$(grade)/*_*.log $(RATE_GATE_WORK)/$(1)/$(grade)/*.rc)
@$(MAKE) --no-print-directory -j $(RATE_GATE_JOBS) $(call RATE_GATE_LOGS,$(1),$(2))
@failed=""; \
$(foreach grade,$(2),\
  $(RATE_GATE_PYTHON) tests/rate_switch_layout/phase_table.py $(RATE_GATE_WORK)/$(1)/$(grade) --grade $(grade) \
    --period $(RATE_GATE_PERIOD_$(grade)) --limit $(RATE_GATE_LIMIT_$(grade)) --corners $(RATE_GATE_CORNERS) \
    --steps $(RATE_GATE_STEPS_$(grade)) --out $(RATE_GATE_WORK)/$(1)/$(grade)/table.txt $(3) \
    || failed="$$failed $(grade)";) \
if [ -n "$$failed" ]; then echo "$@: FAIL, grades missed:$$failed (of $(2))"; exit 1; fi
endef

# every phase step at ss and ff of each grade; fails on any phase under the grade's limit
rate-switch-layout: $(RATE_GATE_WORK)/good/sim.f $(RATE_GATE_WORK)/probes.svh $(RATE_GATE_SDF)
	$(call rate_gate_check,good,$(RATE_GATE_GRADES))
	@echo "$@: pass at every grade ($(RATE_GATE_GRADES))"

$(foreach grade,$(RATE_GATE_GRADES),rate-switch-layout-$(grade)): rate-switch-layout-%: \
  $(RATE_GATE_WORK)/good/sim.f $(RATE_GATE_WORK)/probes.svh $(RATE_GATE_SDF)
	$(call rate_gate_check,good,$*)
	@echo "$@: pass"

# the netlist without the interlock must make a short pulse at some step of each corner and grade
rate-switch-layout-bad: $(RATE_GATE_WORK)/mutant/sim.f $(RATE_GATE_WORK)/probes.svh $(RATE_GATE_SDF)
	$(call rate_gate_check,mutant,$(RATE_GATE_GRADES),--expect-pulse)
	@echo "$@: the netlist without the interlock fails as expected at every grade ($(RATE_GATE_GRADES))"

$(foreach grade,$(RATE_GATE_GRADES),rate-switch-layout-$(grade)-bad): rate-switch-layout-%-bad: \
  $(RATE_GATE_WORK)/mutant/sim.f $(RATE_GATE_WORK)/probes.svh $(RATE_GATE_SDF)
	$(call rate_gate_check,mutant,$*,--expect-pulse)
	@echo "$@: the netlist without the interlock fails as expected"
