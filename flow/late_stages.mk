# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_CONSTRAINTS = $(FLOW_SDC)
export HOLD_SLACK_MARGIN = 15

# routing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
