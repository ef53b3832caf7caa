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
# Hold is repaired with the same margin as in the partition, now that
# flow/rsi_top/clock_tree.tcl balances every branch of the tree, but only
# after the tree and for a bounded number of repair iterations (see
# flow/rsi_top/cts_finish.tcl). The branches are balanced at SS, and their
# delay buffers speed up at FF more than the wire-heavy clk_div2 tree, so
# about 7,500 endpoints missed hold after the tree, most of them scan
# inputs on chains that pass between clocks; repair in one session with
# both corners then took about a second an iteration and slowed to a few
# ps of total slack an iteration after 2,000.
export HOLD_SLACK_MARGIN = 15
export RSI_REPAIR_MAX_ITERATIONS = 1000
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_REPORT_METRICS = 1

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The trunks, spines and partition branches are built by
# flow/rsi_top/clock_tree.tcl before the tree builder, which builds only the
# local trees below them: the top's own clk_core and clk_ring registers and
# the two division gates.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -clk_nets {rsi_clk_core_local_net clk_div2 clk_div4 rsi_clk_ring_local_net}
export PRE_CTS_TCL = $(RSI_ROOT)/flow/rsi_top/cts_prepare.tcl
export POST_CTS_TCL = $(RSI_ROOT)/flow/rsi_top/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export RSI_FLOW_SDC = $(SDC_FILE)

# Routing
export FASTROUTE_TCL = $(RSI_ROOT)/flow/rsi_top/route.tcl
# Layout
# The SRAM abstract has no layout of its own.
export GDS_ALLOW_EMPTY = fakeram.*
export ADDITIONAL_GDS = $(RSI_PARTITION_GDS)
