# simulation and model checks; included by the top-level Makefile

SIM ?= poppy
SIM_THREADS ?= 1
UNIT_BENCHES := $(basename $(notdir $(wildcard tests/unit/*_tb.sv)))
VERIFY_DIR := build/verify

.PHONY: unit-benches reset-xcheck reset-xcheck-bad model-tests

$(VERIFY_DIR):
	mkdir -p $@

# each unit bench must end with BENCH PASS
unit-benches: | $(VERIFY_DIR)
	@set -e; for bench in $(UNIT_BENCHES); do \
	  list=tests/unit/$$bench.f; \
	  test -f $$list || list=tests/unit/$${bench%_tb}.f; \
	  $(SIM) sim -f $$list --top $$bench --seed 1 --threads $(SIM_THREADS) > $(VERIFY_DIR)/$$bench.log 2>&1 || { echo "$$bench: FAIL"; tail -20 $(VERIFY_DIR)/$$bench.log; exit 1; }; \
	  tail -1 $(VERIFY_DIR)/$$bench.log | grep -q '^BENCH PASS' || { echo "$$bench: no BENCH PASS"; tail -20 $(VERIFY_DIR)/$$bench.log; exit 1; }; \
	  echo "$$bench: pass"; \
	done

RESET_XCHECK_FILES := $(shell sed -n '/^rtl\//p; /^models\//p' tb/bistre_sc_tb.f) tests/reset_xcheck/reset_xcheck_tb.sv

# four-state reset simulation with rate B requested
reset-xcheck: | $(VERIFY_DIR)
	$(SIM) sim --timescale 1ns/1ps $(RESET_XCHECK_FILES) --top reset_xcheck_tb --seed 1 --threads $(SIM_THREADS) > $(VERIFY_DIR)/reset_xcheck.log 2>&1 || { tail -20 $(VERIFY_DIR)/reset_xcheck.log; exit 1; }
	tail -1 $(VERIFY_DIR)/reset_xcheck.log | grep -q '^BENCH PASS'
	@echo "reset-xcheck: pass"

# the same check with clk_a stopped during reset must fail
reset-xcheck-bad: | $(VERIFY_DIR)
	@if $(SIM) sim --timescale 1ns/1ps $(RESET_XCHECK_FILES) --top reset_xcheck_tb --seed 1 +stop_clk_a > $(VERIFY_DIR)/reset_xcheck_bad.log 2>&1 && tail -1 $(VERIFY_DIR)/reset_xcheck_bad.log | grep -q '^BENCH PASS'; then \
	  echo "reset-xcheck-bad: the check passed a reset without clk_a"; exit 1; \
	else \
	  echo "reset-xcheck-bad: fails as expected"; \
	fi

model-tests:
	python3 -m pytest -q tests/model

# top bench from an X start, then from two-state random starts of the design
BENCH_LIST := tb/bistre_sc_tb.f
BENCH_SIM = $(SIM) sim --timescale 1ns/1ps --top bistre_sc_tb --seed 1 --threads $(SIM_THREADS)
BENCH_VERILATE = $(SIM) verilate --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps --top-module bistre_sc_tb -Wno-fatal
RANDOM_START_WORK := $(VERIFY_DIR)/random_start
RANDOM_START_TEST ?= resets
RANDOM_START_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16

.PHONY: random-start random-start-bad bench-mutants

# a run passes on exit 0 with BENCH PASS last, since a failed assertion may still end in BENCH PASS
define random_start_runs
	@mkdir -p $(RANDOM_START_WORK)
	@failed=0; \
	for start in x $(RANDOM_START_SEEDS); do \
	  log=$(RANDOM_START_WORK)/$(1)_$$start.log; \
	  if [ $$start = x ]; then options=""; else options="--two-state=random:$$start --two-state-module bistre_sc"; fi; \
	  if $(BENCH_SIM) -f $(2) $$options +test=$(RANDOM_START_TEST) > $$log 2>&1 && tail -1 $$log | grep -q '^BENCH PASS'; then \
	    echo "$(1) start $$start: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "$(1) start $$start: FAIL, $$(grep -m1 'ERROR' $$log)"; \
	  fi; \
	done; \
	echo "$(1): $$failed failed"; echo $$failed > $(RANDOM_START_WORK)/$(1).failed
endef

random-start:
	$(call random_start_runs,design,$(BENCH_LIST))
	@test "$$(cat $(RANDOM_START_WORK)/design.failed)" = 0

# the FIFO's overflow check left unqualified must fire from some random start
$(RANDOM_START_WORK)/unqualified.f: $(BENCH_LIST) rtl/egress_fifo.sv
	@mkdir -p $(RANDOM_START_WORK)/unqualified
	sed 's/disable iff (!wr_rst_n || !reset_seen)/disable iff (!wr_rst_n)/' rtl/egress_fifo.sv > $(RANDOM_START_WORK)/unqualified/egress_fifo.sv
	@! cmp -s rtl/egress_fifo.sv $(RANDOM_START_WORK)/unqualified/egress_fifo.sv || { echo "random-start-bad: the qualified check was not found"; exit 1; }
	sed 's|^rtl/egress_fifo.sv|$(RANDOM_START_WORK)/unqualified/egress_fifo.sv|' $< > $@

random-start-bad: $(RANDOM_START_WORK)/unqualified.f
	$(call random_start_runs,unqualified,$<)
	@test "$$(cat $(RANDOM_START_WORK)/unqualified.failed)" != 0 || { echo "random-start-bad: every random start passed"; exit 1; }
	@grep -l "concurrent assertion failed" $(RANDOM_START_WORK)/unqualified_*.log | head -1 | xargs grep -m2 -A1 "assertion failed"
	@echo "random-start-bad: fails as expected"

# Two survivors of the netlist mutants, patched into copies of the RTL by hand. SYNTHESIS is defined
# so that the RTL's assertions drop out, as they do in the netlist, and each mutant must fail its run
# in both simulators with the bench's own error.
MUTANT_WORK := $(VERIFY_DIR)/mutants

$(MUTANT_WORK)/read_pointer_reset.f: $(BENCH_LIST) rtl/sync_2ff.sv rtl/egress_fifo.sv
	@mkdir -p $(MUTANT_WORK)/read_pointer_reset
	sed 's/^module sync_2ff /module sync_2ff_mutant /; s/meta <= RESET_VALUE;/meta <= RESET_VALUE ^ WIDTH'"'"'(4);/' rtl/sync_2ff.sv \
	  > $(MUTANT_WORK)/read_pointer_reset/sync_2ff_mutant.sv
	perl -0pe 's/sync_2ff( #\(\s*\.WIDTH \(POINTER_W\)\s*\) u_rd_gray_sync)/sync_2ff_mutant$$1/' rtl/egress_fifo.sv \
	  > $(MUTANT_WORK)/read_pointer_reset/egress_fifo.sv
	@grep -q "sync_2ff_mutant #" $(MUTANT_WORK)/read_pointer_reset/egress_fifo.sv || { echo "mutant: the read pointer synchronizer was not found"; exit 1; }
	@grep -q "RESET_VALUE ^" $(MUTANT_WORK)/read_pointer_reset/sync_2ff_mutant.sv || { echo "mutant: the reset value was not found"; exit 1; }
	sed 's|^rtl/egress_fifo.sv|$(MUTANT_WORK)/read_pointer_reset/sync_2ff_mutant.sv\n$(MUTANT_WORK)/read_pointer_reset/egress_fifo.sv|' $< > $@

$(MUTANT_WORK)/early_read_release.f: $(BENCH_LIST) rtl/reset_ctrl.sv
	@mkdir -p $(MUTANT_WORK)/early_read_release
	sed 's/rd_release_n <= wr_entered & egr_wr_rst_n;/rd_release_n <= 1'"'"'b1;/' rtl/reset_ctrl.sv > $(MUTANT_WORK)/early_read_release/reset_ctrl.sv
	@! cmp -s rtl/reset_ctrl.sv $(MUTANT_WORK)/early_read_release/reset_ctrl.sv || { echo "mutant: the read release was not found"; exit 1; }
	sed 's|^rtl/reset_ctrl.sv|$(MUTANT_WORK)/early_read_release/reset_ctrl.sv|' $< > $@

# DROP_PORTS mutants of release 1.4, made on the patched register block: bit 2's clear term left out,
# a drop that loses against the clear in its cycle, the register read at 0x54, bits 31:8 not zero
DROP_MUTANTS := drop_clear_bit drop_loses drop_address drop_upper
DROP_EDIT_drop_clear_bit := s/(drop_ports & ~drop_ports_clear)/(drop_ports \& ~(drop_ports_clear \& ~4))/
DROP_EDIT_drop_loses := s/drop_ports <= ev_drop | (drop_ports & ~drop_ports_clear);/drop_ports <= (ev_drop | drop_ports) \& ~drop_ports_clear;/
DROP_EDIT_drop_address := s/ADDR_DROP_PORTS\[7:2\]: read_data/ADDR_DROP_PORTS[7:2] + 1: read_data/
DROP_EDIT_drop_upper := s/{(32 - NUM_PORTS).(0), drop_ports}/{drop_ports, drop_ports, drop_ports, drop_ports}/

$(addprefix $(MUTANT_WORK)/,$(addsuffix .f,$(DROP_MUTANTS))): $(MUTANT_WORK)/%.f: $(BENCH_LIST) rtl/config_regs.sv
	@mkdir -p $(MUTANT_WORK)/$*
	sed '$(DROP_EDIT_$*)' rtl/config_regs.sv > $(MUTANT_WORK)/$*/config_regs.sv
	@test $$(diff rtl/config_regs.sv $(MUTANT_WORK)/$*/config_regs.sv | grep -c '^>') = 1 || { echo "mutant: $* did not change one line"; exit 1; }
	sed 's|^rtl/config_regs.sv|$(MUTANT_WORK)/$*/config_regs.sv|' $< > $@

$(MUTANT_WORK)/%/verilator/Vbistre_sc_tb: $(MUTANT_WORK)/%.f $(wildcard tb/*.sv rtl/*.sv models/*.sv)
	$(BENCH_VERILATE) +define+SYNTHESIS -f $< -Mdir $(@D) > $(MUTANT_WORK)/$*/verilate.log 2>&1 || { tail -20 $(MUTANT_WORK)/$*/verilate.log; exit 1; }

bench-mutants: $(foreach mutant,read_pointer_reset early_read_release $(DROP_MUTANTS),$(MUTANT_WORK)/$(mutant)/verilator/Vbistre_sc_tb)
	@for run in "read_pointer_reset:banks:no partial taken" "early_read_release:resets:egr_reset fell" \
	  "early_read_release:banks:egr_reset fell" $(foreach mutant,$(DROP_MUTANTS),"$(mutant):drop_ports:read of 0x50"); do \
	  mutant=$${run%%:*}; rest=$${run#*:}; test=$${rest%%:*}; message=$${rest#*:}; \
	  for simulator in simulator verilator; do \
	    log=$(MUTANT_WORK)/$$mutant/$${test}_$$simulator.log; \
	    if [ $$simulator = simulator ]; then \
	      $(BENCH_SIM) +define+SYNTHESIS -f $(MUTANT_WORK)/$$mutant.f +test=$$test > $$log 2>&1; \
	    else \
	      $(MUTANT_WORK)/$$mutant/verilator/Vbistre_sc_tb +test=$$test +period_ns=1.0 > $$log 2>&1; \
	    fi; \
	    if grep -q '^BENCH PASS' $$log || ! grep -q "BENCH FAIL" $$log; then \
	      echo "bench-mutants: $$mutant passed +test=$$test in the $$simulator"; exit 1; \
	    fi; \
	    grep -q "$$message" $$log || { echo "bench-mutants: $$mutant failed +test=$$test without '$$message'"; exit 1; }; \
	    echo "$$mutant +test=$$test, $$simulator: killed, $$(grep -m1 "$$message" $$log)"; \
	  done; \
	done

# clk_core cycles from the last partial at a die port to the summary's write into the egress FIFO,
# through a probe bound into the FIFO
LATENCY_WORK := $(VERIFY_DIR)/latency

.PHONY: latency-figure latency-figure-bad

$(LATENCY_WORK)/verilator/Vbistre_sc_tb: $(BENCH_LIST) tb/fifo_write_probe.sv $(wildcard tb/*.sv rtl/*.sv models/*.sv)
	@mkdir -p $(LATENCY_WORK)
	$(BENCH_VERILATE) -f $(BENCH_LIST) tb/fifo_write_probe.sv -Mdir $(@D) > $(LATENCY_WORK)/verilate.log 2>&1 || { tail -20 $(LATENCY_WORK)/verilate.log; exit 1; }

latency-figure: $(LATENCY_WORK)/verilator/Vbistre_sc_tb
	$(BENCH_SIM) -f $(BENCH_LIST) tb/fifo_write_probe.sv +test=latency > $(LATENCY_WORK)/simulator.log 2>&1 || { tail -20 $(LATENCY_WORK)/simulator.log; exit 1; }
	$< +test=latency +period_ns=1.0 > $(LATENCY_WORK)/verilator.log 2>&1 || { tail -20 $(LATENCY_WORK)/verilator.log; exit 1; }
	@for log in simulator verilator; do \
	  grep -q '^BENCH PASS' $(LATENCY_WORK)/$$log.log || { echo "latency-figure: no BENCH PASS in the $$log"; exit 1; }; \
	  grep -q '^FIGURE fifo_write_cycles_dataless' $(LATENCY_WORK)/$$log.log || { echo "latency-figure: no figure in the $$log"; exit 1; }; \
	  echo "$$log: $$(grep '^latency: at most' $(LATENCY_WORK)/$$log.log)"; \
	done

# with the bound tightened below the measured figure, the run must fail on it
latency-figure-bad:
	@mkdir -p $(LATENCY_WORK)
	@if $(BENCH_SIM) -f $(BENCH_LIST) tb/fifo_write_probe.sv +test=latency +fifo_cycle_bound=5 > $(LATENCY_WORK)/bad.log 2>&1; then \
	  echo "latency-figure-bad: a bound of 5 cycles passed"; exit 1; \
	fi
	@grep -m1 "written into the egress FIFO" $(LATENCY_WORK)/bad.log || { echo "latency-figure-bad: failed without the latency error"; exit 1; }
	@echo "latency-figure-bad: fails as expected"
