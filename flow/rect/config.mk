# Bistre-SC-R: the L's flow settings, with the rectangle's pins and floorplan hook
include $(PROJECT_DIR)/flow/config.mk

export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/rect/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/rect/post_floorplan.tcl
