# equivalence of the release 1.1 ECO netlist with the patched RTL; included by the top-level Makefile

# The netlist is written from the ECO's final database without physical cells
# or scan outputs, and the job is the one of the placed netlist, with the
# patched wrapper in the reference.
ECO1_EQUIVALENCE := $(ECO1)/equivalence

$(ECO1_EQUIVALENCE)/reference.v: $(ECO1)/rtl/clock_rate_mux.sv $(call content,$(RTL_FILES))
	@mkdir -p $(@D)
	$(SYNTHESIS) ref --top bistre_sc $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(ECO1_EQUIVALENCE)/findings.txt -o $@ $(ECO1_RTL_FILES)

$(ECO1_EQUIVALENCE)/netlist.v: $(ECO1)/final.def
	@mkdir -p $(@D)
	DB=$(ECO1_RESULTS)/6_final.odb OUT=$(ECO1_EQUIVALENCE)/netlist.def VERILOG=$@ $(PNR_RUN) flow/write_def.tcl \
	  > $(ECO1_EQUIVALENCE)/netlist.log 2>&1 || { tail -20 $(ECO1_EQUIVALENCE)/netlist.log; exit 1; }

$(ECO1_EQUIVALENCE)/job.yaml: $(ECO1_EQUIVALENCE)/reference.v $(ECO1_EQUIVALENCE)/netlist.v $(BUILD)/synth/bistre_sc.v $(call content,tools/eco.mk)
	@rm -rf $(ECO1_EQUIVALENCE)/inputs
	mkdir -p $(ECO1_EQUIVALENCE)/inputs
	cp $(ECO1_EQUIVALENCE)/reference.v $(ECO1_EQUIVALENCE)/reference.v.boxes $(ECO1_EQUIVALENCE)/netlist.v $(ECO1_EQUIVALENCE)/inputs/
	cp -r $(BUILD)/synth/stages $(ECO1_EQUIVALENCE)/inputs/stages
	@( echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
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
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'" ) > $@

.PHONY: eco1-equivalence eco1-equivalence-bad

eco1-equivalence: $(ECO1_EQUIVALENCE)/job.yaml
	cd $(realpath $(ECO1_EQUIVALENCE)) && $(EQUIVALENCE) --config job.yaml

# The first adder's sum gate, turned from XNOR into XOR, must fail the proof.
eco1-equivalence-bad: $(ECO1_EQUIVALENCE)/job.yaml
	@rm -rf $(ECO1_EQUIVALENCE)/bad && mkdir -p $(ECO1_EQUIVALENCE)/bad/inputs
	cp $(ECO1_EQUIVALENCE)/inputs/reference.v $(ECO1_EQUIVALENCE)/inputs/reference.v.boxes $(ECO1_EQUIVALENCE)/bad/inputs/
	cp -r $(ECO1_EQUIVALENCE)/inputs/stages $(ECO1_EQUIVALENCE)/bad/inputs/stages
	sed '0,/^ XNOR2x1_ASAP7_75t_\([A-Z]*\) \(_[0-9]*__sum\) /s//  XOR2x1_ASAP7_75t_\1 \2 /' $(ECO1_EQUIVALENCE)/inputs/netlist.v \
	  > $(ECO1_EQUIVALENCE)/bad/inputs/netlist.v
	@test $$(cmp -l $(ECO1_EQUIVALENCE)/inputs/netlist.v $(ECO1_EQUIVALENCE)/bad/inputs/netlist.v | wc -l) -gt 0 \
	  || { echo "eco1-equivalence-bad: no sum gate was changed"; exit 1; }
	sed 's/budget_wall_s: .*/budget_wall_s: 900/' $(ECO1_EQUIVALENCE)/job.yaml > $(ECO1_EQUIVALENCE)/bad/job.yaml
	@cd $(realpath $(ECO1_EQUIVALENCE))/bad && $(EQUIVALENCE) --config job.yaml > verdict.txt 2>&1; status=$$?; \
	  grep "Verdict" verdict.txt | tail -1; \
	  test $$status -eq 1 || { echo "eco1-equivalence-bad: exit $$status, not a proven difference"; exit 1; }
	@echo "eco1-equivalence-bad: the changed sum gate fails the proof"
