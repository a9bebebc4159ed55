# Release 1.4's equivalence jobs, which make no longer includes. They run at
# commit 9cd784e, where the patched copy of the sources (ECO2_SRC) and its
# netlist (ECO2_SYNTH) are built.

# release 1.4: the placed netlist with the DROP_PORTS patch and its scan ports
# against the patched RTL, with the patched RTL's synthesis as hints
# The patch is the one that make eco2 puts on L23, applied to the placed
# database, with each flag flop named after its register.
ECO2_EQUIVALENCE_DIR := $(BUILD)/eco2/equivalence
ECO2_EQUIVALENCE_BAD_DIR := $(BUILD)/eco2/equivalence_bad

$(ECO2_EQUIVALENCE_DIR)/reference.v: $(ECO2_SRC)/patched
	@mkdir -p $(ECO2_EQUIVALENCE_DIR)
	$(SYNTHESIS) ref --top bistre_sc $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --findings $(ECO2_EQUIVALENCE_DIR)/findings.txt -o $@ $(patsubst $(RTL_DIR)/%,$(ECO2_SRC)/rtl/%,$(RTL_FILES))

$(ECO2_EQUIVALENCE_DIR)/reference_scan.v: $(ECO2_EQUIVALENCE_DIR)/reference.v $(BUILD)/placed_gp.def $(call content,scripts/scan_reference.py)
	$(PYTHON) scripts/scan_reference.py --reference $< --chains $(BUILD)/scan_chains.txt --out $@ \
	  > $(ECO2_EQUIVALENCE_DIR)/scan_outputs.txt || { rm -f $@; exit 1; }
	cat $(ECO2_EQUIVALENCE_DIR)/scan_outputs.txt

$(ECO2_EQUIVALENCE_DIR)/placed_patched.v: $(BUILD)/placed_gp.def $(call content,flow/eco2.tcl)
	@mkdir -p $(ECO2_EQUIVALENCE_DIR)
	DB=$(RESULTS)/3_3_place_gp.odb ROUTE_LIST=$(ECO2_EQUIVALENCE_DIR)/route_list.txt NETLIST=$@ \
	  $(PNR_RUN) flow/eco2.tcl > $(ECO2_EQUIVALENCE_DIR)/patch.log 2>&1 || { tail -20 $(ECO2_EQUIVALENCE_DIR)/patch.log; exit 1; }
	grep -q "^ output \[15:0\] scan_out;$$" $@
	test "$$(grep -c '^ DFFHQNx1_ASAP7_75t_. .u_regs.drop_ports.[0-7]...SDFF_PP0_ ' $@)" -eq 8

define eco2_equivalence_job
	@rm -rf $(1)/inputs
	mkdir -p $(1)/inputs
	cp $(ECO2_EQUIVALENCE_DIR)/reference_scan.v $(ECO2_EQUIVALENCE_DIR)/reference.v.boxes $(1)/inputs/
	cp $(2) $(1)/inputs/netlist.v
	cp -r $(dir $(ECO2_SYNTH))stages $(1)/inputs/stages
	@( echo "input_paths:"; \
	  echo "  - ['inputs/reference_scan.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'bistre_sc'"; \
	  echo "verilog_design2_top: 'bistre_sc'"; \
	  echo "liberty_files: [$(foreach lib,$(SS_LIBS) $(MACRO_LIBS),'$(lib)',)]" | sed 's/,]/]/'; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_a', 'clk_b', 'clk_xs', 'clk_scan']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(3)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'" ) > $(1)/job.yaml
endef

$(ECO2_EQUIVALENCE_DIR)/job.yaml: $(ECO2_EQUIVALENCE_DIR)/reference_scan.v $(ECO2_EQUIVALENCE_DIR)/placed_patched.v $(ECO2_SYNTH) \
  $(call content,tools/flow.mk)
	$(call eco2_equivalence_job,$(ECO2_EQUIVALENCE_DIR),$(ECO2_EQUIVALENCE_DIR)/placed_patched.v,900)

equivalence-eco2: $(ECO2_EQUIVALENCE_DIR)/job.yaml
	cd $(realpath $(ECO2_EQUIVALENCE_DIR)) && $(EQUIVALENCE) --config job.yaml

# the same job on a patch whose bit 3 is never cleared: the hold gate's clear
# input is left on its cluster's tie
# The checker finds no relation between the registers then, rather than a
# difference, so the job must end without a proof (exit 1 or 2) within 300 s.
$(ECO2_EQUIVALENCE_BAD_DIR)/no_clear.v: $(ECO2_EQUIVALENCE_DIR)/placed_patched.v
	@mkdir -p $(ECO2_EQUIVALENCE_BAD_DIR)
	sed 's/\.A2(drop_ports_keep_n_3)/.A2(spare_25_high)/' $< > $@
	test "$$(diff $< $@ | grep -c '^[<>]')" -eq 2

$(ECO2_EQUIVALENCE_BAD_DIR)/job.yaml: $(ECO2_EQUIVALENCE_DIR)/reference_scan.v $(ECO2_EQUIVALENCE_BAD_DIR)/no_clear.v $(ECO2_SYNTH) \
  $(call content,tools/flow.mk)
	$(call eco2_equivalence_job,$(ECO2_EQUIVALENCE_BAD_DIR),$(ECO2_EQUIVALENCE_BAD_DIR)/no_clear.v,300)

equivalence-eco2-bad: $(ECO2_EQUIVALENCE_BAD_DIR)/job.yaml
	rm -f $(ECO2_EQUIVALENCE_BAD_DIR)/run.txt
	cd $(realpath $(ECO2_EQUIVALENCE_BAD_DIR)) && $(EQUIVALENCE) --config job.yaml > run.txt 2>&1; \
	  status=$$?; test $$status -eq 1 -o $$status -eq 2 || { tail -20 run.txt; echo "equivalence-eco2-bad: exit $$status"; exit 1; }
	! grep -q "Verdict: EQUIVALENT" $(ECO2_EQUIVALENCE_BAD_DIR)/run.txt
	grep "Verdict:" $(ECO2_EQUIVALENCE_BAD_DIR)/run.txt | cut -c1-160
	@echo "equivalence-eco2-bad: fails as expected"

.PHONY: equivalence-eco2 equivalence-eco2-bad

# release 1.4 equivalence on a patch that the checker proves different
# Bit 5's read gate has its select input left on its cluster's tie high, so
# the flag is read back at every address. The first read after a drop on
# port 5 then carries it into the egress FIFO's write data, where the checker
# finds the difference (resp.data[5] is bit 37 of the first SRAM's word).
ECO2_EQUIVALENCE_DIFFERENT_DIR := $(BUILD)/eco2/equivalence_different

$(ECO2_EQUIVALENCE_DIFFERENT_DIR)/read_unselected.v: $(ECO2_EQUIVALENCE_DIR)/placed_patched.v
	@mkdir -p $(ECO2_EQUIVALENCE_DIFFERENT_DIR)
	sed 's/^ AOI22x1_ASAP7_75t_L spare_13_aoi (\.A1(drop_ports_select),$$/ AOI22x1_ASAP7_75t_L spare_13_aoi (.A1(spare_13_high),/' $< > $@
	test "$$(diff $< $@ | grep -c '^[<>]')" -eq 2
	grep -q "^ AOI22x1_ASAP7_75t_L spare_13_aoi (.A1(spare_13_high),$$" $@
	grep -A1 "^ AOI22x1_ASAP7_75t_L spare_13_aoi (" $@ | grep -q "^    .A2(drop_ports_q_5),$$"

$(ECO2_EQUIVALENCE_DIFFERENT_DIR)/job.yaml: $(ECO2_EQUIVALENCE_DIR)/reference_scan.v \
  $(ECO2_EQUIVALENCE_DIFFERENT_DIR)/read_unselected.v $(ECO2_SYNTH) $(call content,tools/flow.mk tools/eco2_equivalence.mk)
	$(call eco2_equivalence_job,$(ECO2_EQUIVALENCE_DIFFERENT_DIR),$(ECO2_EQUIVALENCE_DIFFERENT_DIR)/read_unselected.v,300)

# The difference is found in about 2 minutes on four threads. Anything but
# exit 1 with that point fails, a time-out (exit 2) included.
equivalence-eco2-different: $(ECO2_EQUIVALENCE_DIFFERENT_DIR)/job.yaml
	rm -f $(ECO2_EQUIVALENCE_DIFFERENT_DIR)/run.txt
	cd $(realpath $(ECO2_EQUIVALENCE_DIFFERENT_DIR)) && $(EQUIVALENCE) --config job.yaml > run.txt 2>&1; \
	  status=$$?; test $$status -eq 1 || { tail -20 run.txt; echo "equivalence-eco2-different: exit $$status, no difference proved"; exit 1; }
	grep "Found difference for PO: u_fifo.g_ram\[0\].u_ram.u_macro.wdata_in\[37\] (index 0)" $(ECO2_EQUIVALENCE_DIFFERENT_DIR)/run.txt
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(ECO2_EQUIVALENCE_DIFFERENT_DIR)/run.txt
	@echo "equivalence-eco2-different: fails as expected"

.PHONY: equivalence-eco2-different
