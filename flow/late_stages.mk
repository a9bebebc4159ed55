# clock tree
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_CONSTRAINTS = $(FLOW_SDC)
# The routed round (flow/eco.tcl) repairs hold on the extracted layout in every
# mode with 5 ps in hand, so the tree stage keeps the same margin.
export HOLD_SLACK_MARGIN = 5

# Repair stops at its margin and gives back what lies above it. Sign-off came
# out 10 to 12 ps above the flow's last figure, and its setup target is +50 ps.
export SETUP_SLACK_MARGIN = 60

# routing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
