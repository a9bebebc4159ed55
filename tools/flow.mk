SYNTHESIS := gatesyn
PNR := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck

SYNTH_VARS = SYNTH_OUT=$(abspath $(BUILD)/synth) SYNTH_THREADS=$(THREADS) \
  SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
  SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC)

$(BUILD)/synth/bistre_sc.v: $(call content,$(RTL_FILES) $(FLOW_SDC_FILES) tools/synth.tcl)
	@mkdir -p $(BUILD)/synth
	rm -rf $(BUILD)/synth/stages
	@echo "synthesis of $(words $(RTL_FILES)) files, log in $(BUILD)/synth/synth.log"
	@$(SYNTH_VARS) $(SYNTHESIS) tools/synth.tcl > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	@grep -E "FLOW-040" $(BUILD)/synth/synth.log

$(BUILD)/synth/count/bistre_sc.v: $(call content,$(RTL_FILES) $(FLOW_SDC_FILES) tools/synth.tcl)
	@mkdir -p $(BUILD)/synth/count
	@echo "synthesis with modules kept, for the count by unit"
	@SYNTH_COUNT=1 $(SYNTH_VARS) $(SYNTHESIS) tools/synth.tcl > $(BUILD)/synth/count/synth.log 2>&1 || (tail -20 $(BUILD)/synth/count/synth.log; exit 1)

# The tree builder's own options replace the flow's CTS_BUF_LIST, whose LVT
# cells they repeat. The tree is built of the f buffers, whose rise and fall
# delays lie closer together at SS than those of BUFx12, BUFx8 and BUFx4, so
# that it keeps clk_core's phases even. The roots are SLVT, which keeps scan
# shift's insertion through two roots under its limit. Skew is bounded, so
# that the builder spends none on slack, and clock gates are not copied, so
# that the rate mux OR cell stays the one root of clk_core.
PNR_CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_SL \
  -max_skew 50 -max_slew 55 -max_sink_slew 70 -no_gate_clones -no_inverters
PNR_VARS = OPENROAD_EXE=$(PNR) CTS_ARGS="$(PNR_CTS_ARGS)"
PNR_RUN = $(PNR) -no_init -exit -threads $(THREADS)

# equivalence of the stitched netlist with its scan ports
# The source ties the scan outputs low, so the reference drives each one from
# the last register of its chain in the stitch's list. placed_gp.v lacks the
# scan outputs, so the compared netlist is written again from the database.
EQUIVALENCE_DIR := $(BUILD)/equivalence
EQUIVALENCE_BAD_DIR := $(BUILD)/equivalence_bad

$(EQUIVALENCE_DIR)/reference.v: $(call content,$(RTL_FILES) tools/flow.mk)
	@mkdir -p $(EQUIVALENCE_DIR)
	$(SYNTHESIS) ref --top bistre_sc $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --findings $(EQUIVALENCE_DIR)/findings.txt -o $@ $(RTL_FILES)

$(EQUIVALENCE_DIR)/reference_scan.v: $(EQUIVALENCE_DIR)/reference.v $(BUILD)/placed_gp.def $(call content,scripts/scan_reference.py)
	$(PYTHON) scripts/scan_reference.py --reference $< --chains $(BUILD)/scan_chains.txt --out $@ \
	  > $(EQUIVALENCE_DIR)/scan_outputs.txt || { rm -f $@; exit 1; }
	cat $(EQUIVALENCE_DIR)/scan_outputs.txt

$(EQUIVALENCE_DIR)/placed_scan.v: $(BUILD)/placed_gp.def $(call content,scripts/write_netlist.tcl)
	@mkdir -p $(EQUIVALENCE_DIR)
	DB=$(RESULTS)/3_3_place_gp.odb OUT=$@ $(PNR_RUN) scripts/write_netlist.tcl > $(EQUIVALENCE_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQUIVALENCE_DIR)/netlist.log; exit 1; }
	grep -q "^ output \[15:0\] scan_out;$$" $@

# job folder and netlist
define equivalence_job
	@rm -rf $(1)/inputs
	mkdir -p $(1)/inputs
	cp $(EQUIVALENCE_DIR)/reference_scan.v $(EQUIVALENCE_DIR)/reference.v.boxes $(1)/inputs/
	cp $(2) $(1)/inputs/netlist.v
	cp -r $(BUILD)/synth/stages $(1)/inputs/stages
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
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'" ) > $(1)/job.yaml
endef

$(EQUIVALENCE_DIR)/job.yaml: $(EQUIVALENCE_DIR)/reference_scan.v $(EQUIVALENCE_DIR)/placed_scan.v $(call content,tools/flow.mk)
	$(call equivalence_job,$(EQUIVALENCE_DIR),$(EQUIVALENCE_DIR)/placed_scan.v)

equivalence: $(EQUIVALENCE_DIR)/job.yaml
	cd $(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) --config job.yaml

# the same job with scan_out[3] tied low behind its buffer, as on L19
$(EQUIVALENCE_BAD_DIR)/scan_tied.v: $(EQUIVALENCE_DIR)/placed_scan.v
	@mkdir -p $(EQUIVALENCE_BAD_DIR)
	sed -e '/^ output \[15:0\] scan_out;$$/a\ wire scan_out_tie;' \
	  -e 's/^ \(BUFx4_ASAP7_75t_R scan_out_buffer_3 (\.A(\)[^)]*)/ TIELOx1_ASAP7_75t_R scan_out_tie_cell (.L(scan_out_tie));\n \1scan_out_tie)/' \
	  $< > $@
	test "$$(diff $< $@ | grep -c '^[<>]')" -eq 4
	grep -q "^ BUFx4_ASAP7_75t_R scan_out_buffer_3 (.A(scan_out_tie),$$" $@

$(EQUIVALENCE_BAD_DIR)/job.yaml: $(EQUIVALENCE_DIR)/reference_scan.v $(EQUIVALENCE_BAD_DIR)/scan_tied.v $(call content,tools/flow.mk)
	$(call equivalence_job,$(EQUIVALENCE_BAD_DIR),$(EQUIVALENCE_BAD_DIR)/scan_tied.v)

equivalence-bad: $(EQUIVALENCE_BAD_DIR)/job.yaml
	rm -f $(EQUIVALENCE_BAD_DIR)/run.txt
	cd $(realpath $(EQUIVALENCE_BAD_DIR)) && $(EQUIVALENCE) --config job.yaml > run.txt 2>&1; \
	  test $$? -eq 1 || { tail -20 run.txt; echo "equivalence-bad: no difference proved"; exit 1; }
	grep "Found difference for PO: scan_out\[3\] (index 0)" $(EQUIVALENCE_BAD_DIR)/run.txt
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(EQUIVALENCE_BAD_DIR)/run.txt
	@echo "equivalence-bad: fails as expected"

.PHONY: equivalence equivalence-bad
