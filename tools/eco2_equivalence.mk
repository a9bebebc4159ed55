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
