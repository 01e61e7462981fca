# Top level flow settings

# design
export PLATFORM = asap7
export DESIGN_NAME = hht
export DESIGN_NICKNAME = hht
export HHT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export HHT_BLOCK_DIR = $(HHT_ROOT)/flow/hht
# The partition's own sources stay out, so hht_stage is known only by its
# Liberty view. The package and the clock gate wrapper serve both levels.
# The aging revision is built from the patched copy that make aging-src writes.
export HHT_DESIGN_SUFFIX = $(if $(filter aging,$(FLOW_VARIANT)),.aging)
export HHT_RTL = $(if $(HHT_DESIGN_SUFFIX),build/aging/src/rtl,rtl)
export VERILOG_FILES := $(shell python3 $(HHT_ROOT)/scripts/sources.py hht$(HHT_DESIGN_SUFFIX) --without hht_stage$(HHT_DESIGN_SUFFIX) \
  --keep $(HHT_RTL)/hht_pkg.sv $(HHT_RTL)/hht_clock_gate.sv)
export SDC_FILE = $(HHT_ROOT)/constraints/hht.func.sdc
export HHT_SDC = $(SDC_FILE)
export HHT_SCAN_FREE = 1

# libraries
# The stage partition comes as its abstract, written from its placed database.
export HHT_STAGE_VIEWS = $(WORK_HOME)/results/asap7/hht_stage/$(FLOW_VARIANT)
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(HHT_STAGE_VIEWS)/hht_stage.lef
export ADDITIONAL_LIBS = $(HHT_STAGE_VIEWS)/hht_stage_slow.lib
export ADDITIONAL_GDS = $(HHT_STAGE_VIEWS)/6_final.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(HHT_STAGE_VIEWS)/hht_stage_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(HHT_STAGE_VIEWS)/hht_stage_fast.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =

# floorplan
# Six partitions of 70.416 x 216 um stand in a row with 10.8 um channels,
# between strips of 24.192 um west and east, 20.304 um north and 12.096 um
# south.
export DIE_AREA = 0 0 524.88 248.4
export CORE_AREA = 1.08 1.08 523.8 247.32
export FOOTPRINT_TCL = $(HHT_BLOCK_DIR)/io.tcl
export POST_FLOORPLAN_TCL = $(HHT_BLOCK_DIR)/floorplan.tcl
# Rows stop half a channel from each partition's east and west edges, so the
# channels, which carry only the lane hops, get no rows and no cells.
export MACRO_ROWS_HALO_X = 5.4
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(HHT_BLOCK_DIR)/pdn.tcl

# placement and repair
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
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
export HHT_SCAN_CHAINS = {clk 24 3} {reg_clk 27 1}
# and stitched again in the clock tree step along the built tree's leaves,
# ordered by the angle round the die's centre from the scan pins, since the
# top's flops lie in the strips round the partition row
# (flow/common/scan_restitch.tcl); empty keeps the chains by location
export HHT_SCAN_LOOP ?= ring

# clock tree
# The partition pins are driven by a trunk of our own, padded to 240 ps, the
# middle of the specification's 220 to 260 ps. Each strip's registers get a
# subtree of their own, delayed and balanced to the pins' mean plus the
# partition's insertion (runs/top_clock_2.rst).
export PRE_CTS_TCL = $(HHT_BLOCK_DIR)/clock.tcl
# The builder's own rule (double spacing on its subtrees' root nets) is left
# off: with 68 such nets beside the trunk's in the north strip, global routing
# of the aging top stopped with GRT-0228, an edge's usage below zero
# (runs/top_route_4.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
export HHT_TRUNK_TARGET = 240
# The partition view's clock paths start from an ideal edge at its pin. Routed,
# the trunk's slew at the pin put the partition's sinks 251 to 286 ps after it,
# against 241 to 282 ps in the view (runs/top_route_3.rst), so the top's
# registers aim 10 ps past the view's midpoint.
export HHT_PIN_SLEW_OFFSET = 10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HHT_ROOT)/flow/common/post_cts.tcl

# Nets whose pins lie on opposite sides of the partition row, or on adjacent
# sides, more than 100 um apart, are buffered around it every 60 um before
# repair (detour.tcl).
export HHT_DETOUR_MIN = 100
export HHT_DETOUR_STEP = 60
export HHT_DETOUR_BUFFER = BUFx8_ASAP7_75t_L

# routing
export HHT_CLOCK_LAYERS = M5-M7
export PRE_GLOBAL_ROUTE_TCL = $(HHT_ROOT)/flow/common/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(HHT_BLOCK_DIR)/post_grt.tcl

# finishing
export PRE_FINAL_REPORT_TCL = $(HHT_BLOCK_DIR)/rc.tcl
export GDS_ALLOW_EMPTY = fake.*
