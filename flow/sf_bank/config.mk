# Bank partition: settings of the layout flow

export DESIGN_NAME = sf_bank
export DESIGN_NICKNAME = sf_bank
export PLATFORM = asap7

export SDC_FILE = $(FLOW_DIR)/../constraints/sf_bank.sdc

# libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# floorplan
# The core is as wide as the row of tag arrays with its pin channels, and as
# tall as the arrays plus the strip along the spine edge.
BANK_WAYS := $(shell sed -n 's/.*localparam int WAYS = \([0-9]*\);.*/\1/p' $(FLOW_DIR)/../rtl/sf_pkg.sv)
export BANK_CHANNEL_WIDTH = 9.0
export BANK_STRIP_HEIGHT = 20.0
export BANK_CORE_MARGIN = 1.08
BANK_CORE_WIDTH := $(shell echo "$(BANK_WAYS) * 16.72 + $(BANK_WAYS) / 2 * $(BANK_CHANNEL_WIDTH)" | bc)
BANK_CORE_HEIGHT := $(shell echo "84 + $(BANK_STRIP_HEIGHT)" | bc)
export CORE_AREA = $(BANK_CORE_MARGIN) $(BANK_CORE_MARGIN) \
  $(shell echo "$(BANK_CORE_MARGIN) + $(BANK_CORE_WIDTH)" | bc) $(shell echo "$(BANK_CORE_MARGIN) + $(BANK_CORE_HEIGHT)" | bc)
export DIE_AREA = 0 0 \
  $(shell echo "2 * $(BANK_CORE_MARGIN) + $(BANK_CORE_WIDTH)" | bc) $(shell echo "2 * $(BANK_CORE_MARGIN) + $(BANK_CORE_HEIGHT)" | bc)

export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/sf_bank/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/sf_bank/post_floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/sf_bank/channel_tops.tcl
export BANK_CHANNEL_TOP_HEIGHT = 25
export BANK_CHANNEL_TOP_DENSITY = 50
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/sf_bank/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/post_resize.tcl
export SCAN_CHAINS = 4

# timing corners
# Repair after the tree looks at both corners, with the arrays' typical view
# in each. The views for the top add the typical corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/wire_rc.tcl

# clock tree, routing and finish
include $(dir $(DESIGN_CONFIG))clock_route.mk
