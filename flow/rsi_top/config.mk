# rsi_top flow settings
export RSI_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = rsi_top
export DESIGN_NICKNAME = rsi_top

# Sources
# The partition enters as a port-only stub, written by flow/lib/partition_stub.tcl.
# RSI_PARTITION = views reads the placed partition's LEF and Liberty, which make
# the stub a black box. RSI_PARTITION = stub blackboxes the stub by name and
# reads no view, which serves synthesis only.
RSI_RTL = rsi_pkg.sv rsi_sync.sv rsi_reset_sync.sv rsi_clock_gate.sv rsi_clock_mux.sv \
  rsi_sram_256x256.sv rsi_clocks.sv rsi_ring_node.sv \
  rsi_ingress.sv rsi_arbiter.sv rsi_rs_encoder.sv rsi_packer.sv rsi_queue_ctrl.sv \
  rsi_transmit.sv rsi_rrc.sv rsi_top.sv
RSI_PARTITION_STUB ?= $(RSI_ROOT)/build/rsi_top/rsi_line_group_stub.v
export VERILOG_FILES ?= $(addprefix $(RSI_ROOT)/rtl/,$(RSI_RTL)) $(RSI_PARTITION_STUB)
export SDC_FILE = $(RSI_ROOT)/constraints/rsi_top.func.sdc

# Partition model
RSI_PARTITION ?= views
export RSI_PARTITION_VIEWS ?= $(RSI_ROOT)/build/rsi_line_group/views
ifeq ($(RSI_PARTITION),views)
RSI_PARTITION_LEF = $(RSI_PARTITION_VIEWS)/rsi_line_group.lef
RSI_PARTITION_GDS = $(RSI_PARTITION_VIEWS)/rsi_line_group.gds
RSI_PARTITION_LIB = $(RSI_PARTITION_VIEWS)/rsi_line_group_WC.lib
RSI_PARTITION_FAST_LIB = $(RSI_PARTITION_VIEWS)/rsi_line_group_BC.lib
else ifeq ($(RSI_PARTITION),stub)
export SYNTH_BLACKBOXES = rsi_line_group
else
$(error RSI_PARTITION is "$(RSI_PARTITION)", which is neither views nor stub)
endif

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
# No full-adder map: the stock map's ripple chains of FAx1 and HAxp5 were
# 0.33 ns of the 2.22 ns window-scan path into u_queue.ws_slot in the
# routed top of route 03. Without it, ABC maps the adders for delay; the
# same path at placement went from +29.9 to +99.6 ps with 1% more cells.
export ADDER_MAP_FILE =
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(RSI_PARTITION_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(RSI_PARTITION_LIB)

# Floorplan
# A 500 x 250 um die with a core inset of 2.16 um
export DIE_AREA = 0 0 500.004 250.020
export CORE_AREA = 2.160 2.160 497.844 247.860
export FOOTPRINT_TCL = $(RSI_ROOT)/flow/rsi_top/pins.tcl
export POST_FLOORPLAN_TCL = $(RSI_ROOT)/flow/rsi_top/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(RSI_ROOT)/flow/rsi_top/pdn.tcl
export LAYER_PARASITICS_FILE = $(RSI_ROOT)/flow/rsi_top/setup.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(RSI_ROOT)/flow/rsi_top/place.tcl
export POST_DETAIL_PLACE_TCL = $(RSI_ROOT)/flow/rsi_top/repair_placed.tcl

# Timing corners
# Repair reads the slow and the fast corner together, each with the
# partition's view of that corner. The SRAM has a typical view only.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
  $(RSI_PARTITION_FAST_LIB)
# Setup is repaired after the tree and after global routing in sessions
# with both corners, hold after the tree in a session with the fast corner
# alone (flow/rsi_top/cts_hold.tcl). With both corners loaded, OpenSTA
# gives a divided clock the slow corner's latency up to its gate at FF too:
# route 02's flow counted 7,496 hold endpoints where a fast-only session
# counted 637.
export HOLD_SLACK_MARGIN = 15
export RSI_REPAIR_MAX_ITERATIONS = 1000
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_REPORT_METRICS = 1

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The trunks, spines, division gates and branch buffers are built by
# flow/rsi_top/clock_tree.tcl before the tree builder, which builds only the
# local trees below the branch buffers: eight of the top's own clk_core
# registers, sixteen of clk_div2, two of clk_ring and the clk_div4 gate's.
RSI_LOCAL_NETS = $(foreach i,0 1 2 3 4 5 6 7,rsi_core_branch_$(i)_net) \
  $(foreach i,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,rsi_div2_branch_$(i)_net) \
  rsi_ring_branch_0_net rsi_ring_branch_1_net clk_div4
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -clk_nets {$(RSI_LOCAL_NETS)}
export PRE_CTS_TCL = $(RSI_ROOT)/flow/rsi_top/cts_prepare.tcl
export POST_CTS_TCL = $(RSI_ROOT)/flow/rsi_top/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export RSI_FLOW_SDC = $(SDC_FILE)

# Routing
export FASTROUTE_TCL = $(RSI_ROOT)/flow/rsi_top/route.tcl
export PRE_GLOBAL_ROUTE_TCL = $(RSI_ROOT)/flow/rsi_top/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(RSI_ROOT)/flow/rsi_top/global_route_post.tcl
# Layout
# The SRAM abstract has no layout of its own.
export GDS_ALLOW_EMPTY = fakeram.*
export ADDITIONAL_GDS = $(RSI_PARTITION_GDS)
