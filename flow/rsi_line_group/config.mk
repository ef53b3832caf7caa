# rsi_line_group flow settings
export RSI_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = rsi_line_group
export DESIGN_NICKNAME = rsi_line_group

# Sources
RSI_RTL = rsi_pkg.sv rsi_sync.sv rsi_reset_sync.sv rsi_clock_gate.sv rsi_clock_mux.sv \
  rsi_sram_256x64.sv rsi_clocks.sv rsi_ring_node.sv rsi_stage_buffer.sv \
  rsi_interleaver.sv rsi_out_framer.sv rsi_line_group.sv
export VERILOG_FILES ?= $(addprefix $(RSI_ROOT)/rtl/,$(RSI_RTL))
export SDC_FILE = $(RSI_ROOT)/constraints/rsi_line_group.func.sdc

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Floorplan
# A core of 144.666 x 95.040 um (2679 sites by 352 rows) inside a 1.08 um margin
# 352 rows bring the SRAM tops within 0.12 um of the north edge.
export DIE_AREA = 0 0 146.826 97.200
export CORE_AREA = 1.080 1.080 145.746 96.120
export FOOTPRINT_TCL = $(RSI_ROOT)/flow/rsi_line_group/pins.tcl
export POST_FLOORPLAN_TCL = $(RSI_ROOT)/flow/rsi_line_group/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(RSI_ROOT)/flow/rsi_line_group/pdn.tcl
export LAYER_PARASITICS_FILE = $(RSI_ROOT)/flow/rsi_line_group/setup.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(RSI_ROOT)/flow/rsi_line_group/place.tcl
export POST_DETAIL_PLACE_TCL = $(RSI_ROOT)/flow/lib/repair_placed.tcl

# Timing corners
# Repair reads the slow and the fast corner together. The SRAM has a
# typical view only, which serves both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 1

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(RSI_ROOT)/flow/lib/cts_prepare.tcl
export POST_CTS_TCL = $(RSI_ROOT)/flow/lib/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export RSI_FLOW_SDC = $(SDC_FILE)

# Layout
# The SRAM abstract has no layout of its own.
export GDS_ALLOW_EMPTY = fakeram.*

# Routing
export FASTROUTE_TCL = $(RSI_ROOT)/flow/rsi_line_group/route.tcl
