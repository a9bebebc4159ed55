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
