# Stage partition flow settings

# design
export PLATFORM = asap7
export DESIGN_NAME = hht_stage
export DESIGN_NICKNAME = hht_stage
export HHT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export HHT_BLOCK_DIR = $(HHT_ROOT)/flow/hht_stage
# The aging revision is built from the patched copy that make aging-src writes.
export HHT_DESIGN_SUFFIX = $(if $(filter aging,$(FLOW_VARIANT)),.aging)
export VERILOG_FILES := $(shell python3 $(HHT_ROOT)/scripts/sources.py hht_stage$(HHT_DESIGN_SUFFIX))
export SDC_FILE = $(HHT_ROOT)/constraints/hht_stage.func.sdc
export HHT_SDC = $(SDC_FILE)
export HHT_SCAN_FREE = 1

# libraries
# LVT comes first and SLVT is left to repair. The SRAM has only a typical
# view, which serves both corners.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL ?= 0

# floorplan
# The core holds the first synthesis (4,125 um2 of cells and 2,247 um2 of
# SRAM) at 44% utilization. The width is a multiple of 0.432 um, the site
# and M5 pitch, and the height fills the top's partition row.
export DIE_AREA = 0 0 70.416 216
export CORE_AREA = 1.08 1.08 69.336 214.92
export FOOTPRINT_TCL = $(HHT_BLOCK_DIR)/io.tcl
export POST_FLOORPLAN_TCL = $(HHT_BLOCK_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(HHT_BLOCK_DIR)/pdn.tcl

# placement and repair
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# Margins over sign-off: the first routed partition missed setup by 8.7 ps,
# hold by 2.9 ps and the slew limit on 7 pins, each after the flow had met it.
# Repair has one hold margin for the functional and the shift paths. On two
# routed partitions (make hold-gap, runs/hold_recovery_1.rst) the global
# routing estimate, which the last hold repair sees, lay above sign-off's
# extraction by at most 4.2 and 8.0 ps on SI pins that it put under 20 ps,
# and by up to 11.5 and 15.4 ps on the lane input registers' D pins. With
# 5 ps the partition missed hold at sign-off by 9.3 ps on those pins. With
# 15 ps release build 6 signed off hold at every level, so the margin stays.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(HHT_ROOT)/flow/common/dont_use.tcl

# scan: stitch the chains by location after global placement
export POST_GLOBAL_PLACE_TCL = $(HHT_ROOT)/flow/common/scan_stitch.tcl
export HHT_SCAN_CHAINS = {clk 0 4}
# and stitched again in the clock tree step along the built tree's leaves,
# ordered along a closed Hilbert curve from the middle of the south edge,
# where the scan pins are (flow/common/scan_restitch.tcl); empty keeps the
# chains by location
export HHT_SCAN_LOOP ?= moore

# clock tree
# The builder's LVT buffers gave 291 to 392 ps of insertion at SS. With SLVT
# buffers and its balancing delays taken out, every leaf is padded or
# strengthened to 275 ps after the clock pin, the middle of the
# specification's 250 to 300 ps (runs/stage_clock_1.rst).
export PRE_CTS_TCL = $(HHT_BLOCK_DIR)/clock.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
export HHT_CLOCK_TARGET = 275
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HHT_ROOT)/flow/common/post_cts.tcl

# routing
export HHT_CLOCK_LAYERS = M5-M6
export PRE_GLOBAL_ROUTE_TCL = $(HHT_ROOT)/flow/common/route_layers.tcl

# finishing
export GDS_ALLOW_EMPTY = fake.*
