export PLATFORM = asap7
export DESIGN_NAME = ime_top
export DESIGN_NICKNAME = ime_top
export CORNER = WC

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)
CHANNEL_FLOW := $(abspath $(TOP_FLOW)/../ime_channel)

export SDC_FILE ?= $(PROJECT_ROOT)/constraints/ime_top/flow.sdc

# hardened partition, placed as a macro from its abstract
export CHANNEL_LEF ?= $(PROJECT_ROOT)/build/ime_channel/abstract/ime_channel.lef
export CHANNEL_LIB ?=
export CHANNEL_LIB_FAST ?=
export CHANNEL_GDS ?= $(PROJECT_ROOT)/build/ime_channel/flow/results/asap7/ime_channel/base/6_final.gds
export ADDITIONAL_LEFS = $(CHANNEL_LEF)
export ADDITIONAL_LIBS = $(CHANNEL_LIB)
export ADDITIONAL_GDS = $(CHANNEL_GDS)
export GDS_ALLOW_EMPTY = fake.*

# corners, the partition by its view of each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CHANNEL_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CHANNEL_LIB_FAST)
export LAYER_PARASITICS_FILE = $(CHANNEL_FLOW)/rc.tcl

# floorplan
export DIE_AREA = 0 0 1473.336 125.28
export CORE_AREA = 0.216 0.27 1473.12 125.01
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export PRE_FLOORPLAN_TCL = $(CHANNEL_FLOW)/keep_scan_enable.tcl
export SCAN_SWAP_TCL = $(CHANNEL_FLOW)/scan_swap.tcl
export WEST_BLOCK_WIDTH = 35.0
export PARTITION_GAP = 8.0
export PARTITION_Y = 6.48
export PARTITION_STEP = 0.432
export PIN_LAYER_NS = M5
export PIN_LAYER_WEST = M4
export WEST_BLOCK_PREFIXES = u_regs. u_csr_if. u_tap. u_mbist. u_scan_clear. u_core_reset_sync. u_reg_reset_sync. u_spine.
export STATION_PREFIX = u_spine.gen_station[%d].
export STATION_WIDTH = 60.0
export REGION_GATE_ROUNDS = 3

# macro placement
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# taps
export TAPCELL_TCL = $(CHANNEL_FLOW)/tapcell.tcl
export TAP_DISTANCE = 25

# power grid
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# scan
export SCAN_CHAINS = 16
export SCAN_CLOCKS = clk reg_clk
export PARTITION_CHAINS = 2
export SCAN_ENABLE_NET = u_scan_clear/scan_shift_en
export SCAN_BAND = 10.8
export SCAN_END_AVOID = *sync*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/repeaters.tcl
# wires of 70 to 100 um behind small repair buffers read up to 0.50 ns of slew once routed in the bands (run top-eco-6)
export TOP_MAX_WIRE_LENGTH = 100
export TOP_HOP_BUFFER = BUFx12f_ASAP7_75t_SL
export TOP_HOP_PITCH = 60
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# repair
export HOLD_SLACK_MARGIN = 10
# the estimates read the slew on long partition outputs 5% under the extracted layout (run top-signoff-1)
export SLEW_MARGIN = 20

# clock tree: the core clock trunk by hand, the tree builder below its leaves
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl
export TRUNK_BUFFER = BUFx12f_ASAP7_75t_R
export TRUNK_HOPS_PER_STEP = 2
export TRUNK_ROW = 12
export TRUNK_WEST_ROW = 20
export TRUNK_DELAY_BUFFER = BUFx2_ASAP7_75t_R
# the ECO lifts reg_clk's register leaves to this many ps before its latest scan lockup latch (run top-eco-23)
export REG_CLK_LIFT_LEAD = 40.0
# delay buffers after each station's sibling, west to east, from the arrivals of run top-clock-2
export TRUNK_STATION_DELAYS = 3 4 5 3 7 7 7 7
export TRUNK_WEST_DELAY = 2
# flavours that the station balance tries on the delay buffers of each chain, slowest first
export TRUNK_TRIM_BUFFERS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
# flavours that the ECO tries on the trunk's repeaters, at each split on the later half, slowest first
export TRUNK_TRIM_REPEATERS = BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL
export CTS_BUF_CELL = BUFx4_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export TOP_FLOW_DIR = $(TOP_FLOW)

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(CHANNEL_FLOW)/pre_grt.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl

# M5 and M6 core straps. Both at 2.7 um took the band's static IR drop from 1.99% at 5.4 um to 0.43% (trial
# top-eco-27), but M6 at 2.7 um left the band's horizontal layers short of tracks and the ECO's new wires detoured
# (top-eco-28): M5, which is vertical and little used, stays dense. With M6 at 5.4 um (top-eco-29) the port feeds
# of channel 2 detoured and 299 ends stayed up to 107 ps short of setup, beyond the ECO's reach; at 4.05 um
# (top-eco-30) the ECO's first touch-up left 4 ends within 1.2 ps, and IR drop read 0.34% on VDD and 0.40% on VSS
export CORE_M5_PITCH ?= 2.7
export CORE_M6_PITCH ?= 4.05
