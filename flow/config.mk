export DESIGN_NAME = bistre_sc
export DESIGN_NICKNAME = bistre_sc
export PLATFORM = asap7

# synthesis runs ahead of the flow
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/bistre_sc.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(FLOW_SDC)

# libraries
# LVT is named first, so taps, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export MACRO_NAMES = fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
export MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
include $(FLOW_BUILD)/floorplan/floorplan.mk
export FLOORPLAN_SETTINGS = $(FLOW_BUILD)/floorplan/floorplan.tcl
export FLOW_DIR = $(PROJECT_DIR)/flow
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# The cells fill about 45% of the rows. A target of 0.62 spread them further
# than routing needs, with 2 to 3% more wire than 0.68 on both layouts.
export PLACE_DENSITY = 0.68
# The pins are placed with the floorplan, so the flow skips its placement
# without pins. Chains are stitched and spare cells added once the cells have
# their places.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export SCAN_CHAINS_FILE = $(FLOW_BUILD)/scan_chains.txt
export SCAN_CHAINS_CTS_FILE = $(FLOW_BUILD)/scan_chains_cts.txt
export TNS_END_PERCENT = 100
export OR_SEED = 1

# clock tree and routing
include $(FLOW_DIR)/late_stages.mk
