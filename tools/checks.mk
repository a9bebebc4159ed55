# project checks of the targets that sign-off does not measure; included by the top-level Makefile

CHECK_SIM := poppy
CHECK_THREADS := 2
CHECKS := build/checks
CHECK_PYTHON ?= python3
CHECK_OPENROAD ?= openroad
SLVT_INPUT ?= build/flow/placed.def
PLACED_DEF ?= build/flow/placed.def
CTS_DEF ?= build/flow/cts.def
CTS_SPEF_SS ?=
CTS_SPEF_FF ?=
SCAN_DEF ?= build/flow/placed.def
SCAN_CHAINS ?= build/flow/scan_chains.txt

.PHONY: checks checks-bad check-slvt check-slvt-cases check-clocks check-clocks-ideal check-clocks-tiny \
  scan-shift scan-shift-broken rate-switch rate-switch-bad

checks: check-slvt check-clocks scan-shift rate-switch rate-switch-layout

checks-bad: check-slvt-cases check-clocks-ideal check-clocks-tiny check-clocks-spare-bad scan-shift-broken rate-switch-bad rate-switch-layout-bad

$(CHECKS):
	mkdir -p $@

# SLVT share
check-slvt:
	$(CHECK_PYTHON) scripts/check_slvt.py $(SLVT_INPUT)

check-slvt-cases: | $(CHECKS)
	$(CHECK_PYTHON) tests/cases/slvt_cases.py $(CHECKS)/slvt_cases

# clock skew and insertion after the tree
check-clocks: | $(CHECKS)
	$(CHECK_PYTHON) scripts/clock_check.py $(CTS_DEF) --out $(CHECKS)/clock --openroad $(CHECK_OPENROAD) \
	  $(if $(CTS_SPEF_SS),--spef-ss $(CTS_SPEF_SS)) $(if $(CTS_SPEF_FF),--spef-ff $(CTS_SPEF_FF))

# a spare flop renamed, so that its tied clock pin is an unclocked sink again
check-clocks-spare-bad: | $(CHECKS)
	@mkdir -p $(CHECKS)/clock_spare
	sed 's/\bspare_0_flop\b/renamed_0_flop/g' $(CTS_DEF) > $(CHECKS)/clock_spare/final.def
	! cmp -s $(CTS_DEF) $(CHECKS)/clock_spare/final.def
	@if $(CHECK_PYTHON) scripts/clock_check.py $(CHECKS)/clock_spare/final.def --out $(CHECKS)/clock_spare/report \
	  --openroad $(CHECK_OPENROAD) $(if $(CTS_SPEF_SS),--spef-ss $(CTS_SPEF_SS)) $(if $(CTS_SPEF_FF),--spef-ff $(CTS_SPEF_FF)) \
	  --modes rate_a > $(CHECKS)/clock_spare/report.txt 2>&1; then \
	  cat $(CHECKS)/clock_spare/report.txt; echo "check-clocks-spare-bad: the check passed a renamed spare flop"; exit 1; \
	fi
	grep "FAIL rate_a SS: 1 sink(s) with no clock arrival" $(CHECKS)/clock_spare/report.txt
	@echo "check-clocks-spare-bad: fails as expected"

# the placed database has ideal clocks, so the check must fail and say that no tree is built
check-clocks-ideal: | $(CHECKS)
	@if $(CHECK_PYTHON) scripts/clock_check.py $(PLACED_DEF) --out $(CHECKS)/clock_ideal \
	  --openroad $(CHECK_OPENROAD) > $(CHECKS)/clock_ideal.txt 2>&1; then \
	  cat $(CHECKS)/clock_ideal.txt; echo "check-clocks-ideal: the check passed a database with no tree"; exit 1; \
	fi
	@grep -q "no tree built" $(CHECKS)/clock_ideal.txt || { cat $(CHECKS)/clock_ideal.txt; \
	  echo "check-clocks-ideal: failed without naming the missing tree"; exit 1; }
	@grep "^FAIL" $(CHECKS)/clock_ideal.txt | head -5
	@echo "check-clocks-ideal: fails as expected"

# a small design of the same clock structure, with and without a tree
$(CHECKS)/clock_tiny/clock_tiny_cts.def: scripts/clock_tiny_db.tcl | $(CHECKS)
	OUT=$(CHECKS)/clock_tiny $(CHECK_OPENROAD) -no_init -exit -threads $(CHECK_THREADS) $< > $(CHECKS)/clock_tiny.log 2>&1 \
	  || { tail -20 $(CHECKS)/clock_tiny.log; exit 1; }

check-clocks-tiny: $(CHECKS)/clock_tiny/clock_tiny_cts.def
	$(CHECK_PYTHON) scripts/clock_check.py $< --sdc-dir $(CHECKS)/clock_tiny --modes rate_a rate_b \
	  --out $(CHECKS)/clock_tiny/report_cts --openroad $(CHECK_OPENROAD)
	@if $(CHECK_PYTHON) scripts/clock_check.py $(CHECKS)/clock_tiny/clock_tiny_placed.def --sdc-dir $(CHECKS)/clock_tiny \
	  --modes rate_a rate_b --out $(CHECKS)/clock_tiny/report_placed --openroad $(CHECK_OPENROAD) \
	  > $(CHECKS)/clock_tiny/report_placed.txt 2>&1; then \
	  echo "check-clocks-tiny: the check passed a design with no tree"; exit 1; \
	fi
	@grep -q "no tree built" $(CHECKS)/clock_tiny/report_placed.txt
	@echo "check-clocks-tiny: the design without a tree fails as expected"
	@if $(CHECK_PYTHON) scripts/clock_check.py $(CHECKS)/clock_tiny/clock_tiny_skewed.def --sdc-dir $(CHECKS)/clock_tiny \
	  --modes rate_a --out $(CHECKS)/clock_tiny/report_skewed --openroad $(CHECK_OPENROAD) \
	  > $(CHECKS)/clock_tiny/report_skewed.txt 2>&1; then \
	  echo "check-clocks-tiny: the check passed a skewed tree"; exit 1; \
	fi
	@grep -q "skew over 80" $(CHECKS)/clock_tiny/report_skewed.txt
	@echo "check-clocks-tiny: the skewed tree fails as expected"

# scan shift through every chain, gate level
SCAN_WORK := $(CHECKS)/scan_shift
SCAN_MODELS = $(shell cat $(SCAN_WORK)/cells/cells.f 2>/dev/null) models/fakeram_256x64.sv \
  models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv
SCAN_SIM = $(CHECK_SIM) sim --top scan_shift_tb --seed 1 --threads $(CHECK_THREADS) -nospecify

$(SCAN_WORK)/cells/cells.f: tests/scan_shift/cell_models.py
	$(CHECK_PYTHON) $< $(SCAN_WORK)/cells

$(SCAN_WORK)/netlist.v: $(SCAN_DEF) tests/scan_shift/write_netlist.tcl
	@mkdir -p $(SCAN_WORK)
	DEF=$(SCAN_DEF) OUT=$@ $(CHECK_OPENROAD) -no_init -exit tests/scan_shift/write_netlist.tcl > $(SCAN_WORK)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_WORK)/netlist.log; exit 1; }

scan-shift: $(SCAN_WORK)/netlist.v $(SCAN_WORK)/cells/cells.f
	$(CHECK_PYTHON) tests/scan_shift/trace_chains.py $< --chains $(SCAN_CHAINS) --models $(SCAN_MODELS) \
	  --out $(SCAN_WORK)/chains.mem
	$(SCAN_SIM) $(SCAN_MODELS) $< tests/scan_shift/scan_shift_tb.sv +chains=$(SCAN_WORK)/chains.mem \
	  > $(SCAN_WORK)/sim.log 2>&1 || { tail -25 $(SCAN_WORK)/sim.log; exit 1; }
	sed -n '/^chain length/,$$p' $(SCAN_WORK)/sim.log
	tail -1 $(SCAN_WORK)/sim.log | grep -q '^SCAN SHIFT PASS'

# one SI connection moved: both the trace and the simulation must fail
scan-shift-broken: $(SCAN_WORK)/netlist.v $(SCAN_WORK)/cells/cells.f
	$(CHECK_PYTHON) tests/scan_shift/break_chain.py $< $(SCAN_CHAINS) $(SCAN_WORK)/broken.v
	@if $(CHECK_PYTHON) tests/scan_shift/trace_chains.py $(SCAN_WORK)/broken.v --chains $(SCAN_CHAINS) \
	  --models $(SCAN_MODELS) --out $(SCAN_WORK)/broken.mem > $(SCAN_WORK)/broken_trace.txt; then \
	  echo "scan-shift-broken: the trace passed a broken chain"; exit 1; \
	fi
	@grep "^FAIL" $(SCAN_WORK)/broken_trace.txt
	@if $(SCAN_SIM) $(SCAN_MODELS) $(SCAN_WORK)/broken.v tests/scan_shift/scan_shift_tb.sv \
	  +chains=$(SCAN_WORK)/broken.mem > $(SCAN_WORK)/broken_sim.log 2>&1; then \
	  echo "scan-shift-broken: the simulation passed a broken chain"; exit 1; \
	fi
	@grep -q "SCAN SHIFT FAIL" $(SCAN_WORK)/broken_sim.log
	@echo "scan-shift-broken: fails as expected"

# rate switch under full traffic, in the simulator and in Verilator
RATE_WORK := $(CHECKS)/rate_switch
RATE_SIM = $(CHECK_SIM) sim --top rate_switch_tb --seed 1 --threads $(CHECK_THREADS)
RATE_VERILATE = $(CHECK_SIM) verilate --binary --timing -j $(CHECK_THREADS) --top-module rate_switch_tb -Wno-fatal

$(RATE_WORK)/mutant.f: tests/rate_switch/rate_switch_tb.f rtl/clock_rate_mux.sv
	@mkdir -p $(RATE_WORK)/mutant
	sed 's/(!sel_b || !a_rst_n) \&\& !b_on;/(!sel_b || !a_rst_n);/' rtl/clock_rate_mux.sv > $(RATE_WORK)/mutant/clock_rate_mux.sv
	@! cmp -s rtl/clock_rate_mux.sv $(RATE_WORK)/mutant/clock_rate_mux.sv || { echo "mutant: the interlock was not found"; exit 1; }
	sed 's|^rtl/clock_rate_mux.sv|$(RATE_WORK)/mutant/clock_rate_mux.sv|' $< > $@

$(RATE_WORK)/verilator/Vrate_switch_tb: tests/rate_switch/rate_switch_tb.f tests/rate_switch/rate_switch_tb.sv $(wildcard rtl/*.sv models/*.sv)
	@mkdir -p $(RATE_WORK)
	$(RATE_VERILATE) -f $< -Mdir $(RATE_WORK)/verilator > $(RATE_WORK)/verilate.log 2>&1 || { tail -20 $(RATE_WORK)/verilate.log; exit 1; }

$(RATE_WORK)/verilator_mutant/Vrate_switch_tb: $(RATE_WORK)/mutant.f tests/rate_switch/rate_switch_tb.sv
	$(RATE_VERILATE) -f $< -Mdir $(RATE_WORK)/verilator_mutant > $(RATE_WORK)/verilate_mutant.log 2>&1 || { tail -20 $(RATE_WORK)/verilate_mutant.log; exit 1; }

RATE_RUNS := switch reset_in_switch scan_mode_change

# plain round trips, a core reset at each step of the exchange, and scan_mode changes beside a rate clock
rate-switch: $(RATE_WORK)/verilator/Vrate_switch_tb
	@for run in $(RATE_RUNS); do \
	  plusarg=$$([ $$run = switch ] || echo +$$run); \
	  $(RATE_SIM) -f tests/rate_switch/rate_switch_tb.f $$plusarg > $(RATE_WORK)/sim_$$run.log 2>&1 \
	    || { tail -25 $(RATE_WORK)/sim_$$run.log; echo "rate-switch: $$run failed in the simulator"; exit 1; }; \
	  grep -q '^RATE SWITCH PASS' $(RATE_WORK)/sim_$$run.log || { echo "rate-switch: $$run gave no verdict"; exit 1; }; \
	  $< $$plusarg > $(RATE_WORK)/verilator_$$run.log 2>&1 \
	    || { tail -25 $(RATE_WORK)/verilator_$$run.log; echo "rate-switch: $$run failed in Verilator"; exit 1; }; \
	  grep -q '^RATE SWITCH PASS' $(RATE_WORK)/verilator_$$run.log || { echo "rate-switch: $$run gave no verdict in Verilator"; exit 1; }; \
	  echo "== $$run"; sed -n '/measure/,/RATE SWITCH/p' $(RATE_WORK)/sim_$$run.log; \
	done
	@echo "rate-switch: pass in both simulators"

# an early fabric move, a mux without its interlock and scan_mode lowered while clk_scan runs must each
# fail in both simulators
rate-switch-bad: $(RATE_WORK)/verilator/Vrate_switch_tb $(RATE_WORK)/mutant.f $(RATE_WORK)/verilator_mutant/Vrate_switch_tb
	@for run in "early:$(RATE_SIM) -f tests/rate_switch/rate_switch_tb.f +early_fabric" \
	  "early_verilator:$(RATE_WORK)/verilator/Vrate_switch_tb +early_fabric" \
	  "scan_exit:$(RATE_SIM) -f tests/rate_switch/rate_switch_tb.f +scan_exit_clocked" \
	  "scan_exit_verilator:$(RATE_WORK)/verilator/Vrate_switch_tb +scan_exit_clocked" \
	  "mutant:$(RATE_SIM) -f $(RATE_WORK)/mutant.f" \
	  "mutant_verilator:$(RATE_WORK)/verilator_mutant/Vrate_switch_tb"; do \
	  name=$${run%%:*}; command=$${run#*:}; \
	  if $$command > $(RATE_WORK)/$$name.log 2>&1; then echo "rate-switch-bad: $$name passed"; exit 1; fi; \
	  grep -q "RATE SWITCH FAIL" $(RATE_WORK)/$$name.log || { echo "rate-switch-bad: $$name ended without a verdict"; exit 1; }; \
	  echo "$$name: fails as expected, first error: $$(grep -m1 '^ERROR' $(RATE_WORK)/$$name.log)"; \
	done
