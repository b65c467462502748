export PLATFORM = asap7
export DESIGN_NAME = ime_channel
export DESIGN_NICKNAME = ime_channel
export CORNER = WC

CHANNEL_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(CHANNEL_FLOW)/../..)

export SDC_FILE ?= $(PROJECT_ROOT)/constraints/ime_channel/flow.sdc

# macros, the staging macro from a run-time copy of its view
MACRO_VIEWS ?= $(PROJECT_ROOT)/build/ime_channel/views
STAGE_LEF := $(MACRO_VIEWS)/fakeregfile_128x64.lef
$(shell mkdir -p $(MACRO_VIEWS) && python3 $(CHANNEL_FLOW)/trim_rails.py \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(STAGE_LEF) 0.3)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(STAGE_LEF) \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x128.lib \
                         $(LIB_DIR)/fakeregfile_128x64.lib \
                         $(LIB_DIR)/fakeram7_64x28.lib
export GDS_ALLOW_EMPTY = fake.*

# corners, macros with their typical view at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(CHANNEL_FLOW)/rc.tcl

# floorplan
export DIE_AREA = 0 0 171.504 112.32
export CORE_AREA = 0.216 0.27 171.288 112.05
export POST_FLOORPLAN_TCL = $(CHANNEL_FLOW)/floorplan.tcl
export PRE_FLOORPLAN_TCL = $(CHANNEL_FLOW)/keep_scan_enable.tcl
export SCAN_SWAP_TCL = $(CHANNEL_FLOW)/scan_swap.tcl
export MACRO_PIN_SIDE_ROOM = 5.0
export PIN_LAYER_NS = M5
export PIN_EDGE_GAP = 2.0

# macro placement
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
# rows keep 1.62 um from a macro above and below
export MACRO_ROWS_HALO_Y = 1.62

# taps
export TAPCELL_TCL = $(CHANNEL_FLOW)/tapcell.tcl
export TAP_DISTANCE = 25

# power grid
export PDN_TCL = $(CHANNEL_FLOW)/pdn.tcl

# scan
export SCAN_CHAINS = 2
export SCAN_CLOCKS = clk
export SCAN_ENABLE_NET = u_scan_clear/scan_shift_en
export SCAN_END_AVOID = *sync*
export SCAN_BAND = 10.8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CHANNEL_FLOW)/scan_stitch.tcl

# placement
export PLACE_DENSITY = 0.60
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# repair
export HOLD_SLACK_MARGIN = 10
# the port buffers must stay, since the top counts on one cell behind every pin
export SKIP_BUFFER_REMOVAL = 1
export PRE_RESIZE_TCL = $(CHANNEL_FLOW)/split_ports.tcl

# clock tree
export PRE_CTS_TCL = $(CHANNEL_FLOW)/pre_cts.tcl
export CTS_ARGS = -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CHANNEL_FLOW)/post_cts.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(CHANNEL_FLOW)/pre_grt.tcl
