# Slice top level: settings of the layout flow

export DESIGN_NAME = sf_slice
export DESIGN_NICKNAME = sf_slice
export PLATFORM = asap7

export SDC_FILE = $(FLOW_DIR)/../constraints/sf_slice.sdc

# libraries
# The bank's views come from its own flow, or from the placeholder abstract
# until that flow has written them (flow/slice.mk chooses).
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(SLICE_BANK_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(SLICE_BANK_LIB)

# floorplan
# The core is two bank heights, the spine and the north strip tall, on the
# row grid, and the die twice as wide as it is tall. The west and east
# regions share what the banks and their channel leave of the width. The
# west region and the west and east pins take a band of SLICE_WEST_HEIGHT
# about the spine's axis.
export SLICE_CHANNEL = 10.8
export SLICE_SPINE = 27.0
export SLICE_NORTH = 10.8
export SLICE_MARGIN = 1.08
export SLICE_WEST_HEIGHT = 120
SLICE_BANK_SIZE := $(shell sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;.*/\1 \2/p' $(SLICE_BANK_LEF))
SLICE_CORE_HEIGHT := $(shell echo "scale=4; h = 2 * $(word 2,$(SLICE_BANK_SIZE)) + $(SLICE_SPINE) + $(SLICE_NORTH); r = h / 0.27; scale=0; r = (r + 0.9999) / 1; scale=4; r * 0.27" | bc)
SLICE_DIE_HEIGHT := $(shell echo "$(SLICE_CORE_HEIGHT) + 2 * $(SLICE_MARGIN)" | bc)
SLICE_DIE_WIDTH := $(shell echo "2 * $(SLICE_DIE_HEIGHT)" | bc)
export CORE_AREA = $(SLICE_MARGIN) $(SLICE_MARGIN) \
  $(shell echo "$(SLICE_DIE_WIDTH) - $(SLICE_MARGIN)" | bc) $(shell echo "$(SLICE_DIE_HEIGHT) - $(SLICE_MARGIN)" | bc)
export DIE_AREA = 0 0 $(SLICE_DIE_WIDTH) $(SLICE_DIE_HEIGHT)

# scan flops in place of plain ones, but for the synchronizers' first stages
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export SCAN_PLAIN_PATTERN = *_sync.stage\[0\]*

export IO_CONSTRAINTS = $(FLOW_DIR)/sf_slice/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/sf_slice/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/sf_slice/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/sf_slice/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/sf_slice/post_pdn.tcl

# routing layers
# Top signals stop at M7, since M8 and M9 carry only the supply.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/sf_slice/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/sf_slice/post_detail_place.tcl

# scan chains: the top's own eight, the last for clk_ring alone
export SCAN_CHAINS = 8
export SCAN_RING_CHAIN = 7
