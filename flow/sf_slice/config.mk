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

# The respin's hook nets survive the floorplan step's dead-logic removal.
# Then scan flops take the place of plain ones, but for the synchronizers'
# first stages.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/sf_slice/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/sf_slice/post_floorplan.tcl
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

# timing corners
# Repair after the tree looks at the slow and the fast corner, each with the
# bank view of its own corner. The victim store has a typical view only and
# serves both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(SLICE_BANK_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(SLICE_BANK_FAST_LIB)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/sf_slice/wire_rc.tcl

# clock tree
# The banks are sinks of the core tree, balanced by the insertion delay that
# their views give. The victim store joins the tree after it is built.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L $(SLICE_CTS_ARGS)
export PRE_CTS_TCL = $(FLOW_DIR)/sf_slice/sram_clock_detach.tcl
export POST_CTS_TCL = $(FLOW_DIR)/sf_slice/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC = $(FLOW_DIR)/../constraints/sf_slice.sdc
export SLICE_SRAM_CLOCK_EARLY = 40
export SLICE_SRAM_CLOCK_REACH = 60
export SLICE_SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L

# repair margins, in ps
# Hold keeps 10 ps at the fast corner for extracted against estimated wires
# and for the joined paths into the banks that only flat timing sees.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# routing and finish
# The flow's own drop analysis feeds the grid at every strap, which says
# little. Sign-off feeds it from the bump sites instead.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export SKIP_REPORT_METRICS = 1
export ADDITIONAL_GDS = $(SLICE_BANK_GDS)
export GDS_ALLOW_EMPTY = $(SLICE_GDS_ALLOW_EMPTY)
