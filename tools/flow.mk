SYNTHESIS := gatesyn
PNR := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck

SYNTH_VARS = SYNTH_OUT=$(abspath $(BUILD)/synth) SYNTH_THREADS=$(THREADS) \
  SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
  SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC)

$(BUILD)/synth/bistre_sc.v: $(call content,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl)
	@mkdir -p $(BUILD)/synth
	rm -rf $(BUILD)/synth/stages
	@echo "synthesis of $(words $(RTL_FILES)) files, log in $(BUILD)/synth/synth.log"
	@$(SYNTH_VARS) $(SYNTHESIS) tools/synth.tcl > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	@grep -E "FLOW-040" $(BUILD)/synth/synth.log

$(BUILD)/synth/count/bistre_sc.v: $(call content,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl)
	@mkdir -p $(BUILD)/synth/count
	@echo "synthesis with modules kept, for the count by unit"
	@SYNTH_COUNT=1 $(SYNTH_VARS) $(SYNTHESIS) tools/synth.tcl > $(BUILD)/synth/count/synth.log 2>&1 || (tail -20 $(BUILD)/synth/count/synth.log; exit 1)

# The tree builder's own options replace the flow's CTS_BUF_LIST, whose LVT
# cells they repeat. Skew is bounded, so that the builder spends none on slack,
# and clock gates are not copied, so that the rate mux OR cell stays the one
# root of clk_core.
PNR_CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew 50 -max_slew 55 -max_sink_slew 70 -no_gate_clones -no_inverters
PNR_VARS = OPENROAD_EXE=$(PNR) CTS_ARGS="$(PNR_CTS_ARGS)"
PNR_RUN = $(PNR) -no_init -exit -threads $(THREADS)

# equivalence of the stitched netlist, scan outputs off both sides
$(BUILD)/equivalence/reference.v: $(call content,$(RTL_FILES))
	@mkdir -p $(BUILD)/equivalence
	$(SYNTHESIS) ref --top bistre_sc $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(BUILD)/equivalence/findings.txt -o $@ $(RTL_FILES)

$(BUILD)/equivalence/job.yaml: $(BUILD)/equivalence/reference.v $(BUILD)/placed_gp.v $(call content,tools/flow.mk)
	@rm -rf $(BUILD)/equivalence/inputs
	mkdir -p $(BUILD)/equivalence/inputs
	cp $(BUILD)/equivalence/reference.v $(BUILD)/equivalence/reference.v.boxes $(BUILD)/placed_gp.v $(BUILD)/equivalence/inputs/
	cp -r $(BUILD)/synth/stages $(BUILD)/equivalence/inputs/stages
	@( echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/placed_gp.v', 'inputs/reference.v.boxes']"; \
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
	  echo "log_file: 'eqcheck.log'" ) > $@

equivalence: $(BUILD)/equivalence/job.yaml
	cd $(realpath $(BUILD)/equivalence) && $(EQUIVALENCE) --config job.yaml

.PHONY: equivalence
