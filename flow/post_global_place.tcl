source $::env(FLOW_DIR)/notch_clear.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/spare_cells.tcl
