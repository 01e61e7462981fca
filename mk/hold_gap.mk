# Hold margin measurement and buffer counts on the routed levels
#
# The flow repairs hold with HOLD_SLACK_MARGIN over its own estimate of the
# wires, in the clock tree step on placement and in the global routing step
# on the global routes. This target times every register and SRAM data pin
# of a routed, balanced level at FF three times, with the global routing
# estimate (grt), the flow's extraction (rcx) and sign-off's extraction of
# the balancing step (signoff), and scripts/hold_gap.py lists, endpoint by
# endpoint and for shift (SI), functional (D), scan enable (SE) and SRAM
# pins apart, how far each flow source's slack lies above sign-off's.
LEVEL ?= hht_stage
HOLD_GAP_DIR = $(CURDIR)/build/checks/$(REVISION)/hold_gap/$(LEVEL)
HOLD_GAP_FLOW = $(if $(filter hht,$(LEVEL)),$(TOP_FLOW),$(STAGE_FLOW))
HOLD_GAP_SOURCES = grt rcx signoff
.PHONY: hold-gap hold-gap-case

hold-gap:
	@mkdir -p $(HOLD_GAP_DIR)
	test -s $(BALANCE_SIGNOFF)/$(LEVEL)/parasitics/FF.spef \
	  || { echo "hold-gap: FAIL: no sign-off extraction of $(LEVEL) in $(BALANCE_SIGNOFF)"; exit 1; }
	for source in $(HOLD_GAP_SOURCES); do \
	  $(HOLD_GAP_FLOW) DONT_USE_CELLS="$(DONT_USE)" $(FINAL_VT) CORNERS=fast HOLD_GAP_SOURCE=$$source \
	    HOLD_GAP_SPEF=$(BALANCE_SIGNOFF)/$(LEVEL)/parasitics/FF.spef HOLD_GAP_OUT=$(HOLD_GAP_DIR)/$$source.txt \
	    RUN_SCRIPT=$(CURDIR)/flow/common/hold_gap.tcl RUN_LOG_NAME_STEM=hold_gap_$$source run || exit 1; \
	done
	python3 scripts/hold_gap.py --signoff $(HOLD_GAP_DIR)/signoff.txt \
	  $(foreach source,$(filter-out signoff,$(HOLD_GAP_SOURCES)),--flow $(source)=$(HOLD_GAP_DIR)/$(source).txt) \
	  | tee $(HOLD_GAP_DIR)/hold_gap.rpt

# the reader fails on a listing with an unreadable line
hold-gap-case:
	@mkdir -p build/checks/cases
	@python3 scripts/expect_failure.py --name hold_gap_unread --expect 'cannot read' \
	  --log build/checks/cases/hold_gap_unread.log -- python3 scripts/hold_gap.py \
	  --signoff tests/cases/hold_gap_signoff.txt --flow rcx=tests/cases/hold_gap_unread.txt
	@echo "PASS: hold_gap.py failed on an unreadable listing as expected"

# hold buffers by their load and repair buffers by cause, on both routed
# levels (scripts/buffer_causes.tcl)
BUFFER_LEVELS ?= hht_stage hht
.PHONY: buffer-causes
buffer-causes:
	@mkdir -p build/checks/$(REVISION)/buffers
	for level in $(BUFFER_LEVELS); do \
	  BUFFER_ODB=$(RESULTS)/$$level/$(REVISION)/6_final.odb openroad -no_init -no_splash -exit scripts/buffer_causes.tcl \
	    >build/checks/$(REVISION)/buffers/$$level.log 2>&1 || { cat build/checks/$(REVISION)/buffers/$$level.log; exit 1; }; \
	  sed -n '/^buffers of/,$$p' build/checks/$(REVISION)/buffers/$$level.log | tee build/checks/$(REVISION)/buffers/$$level.rpt; \
	  grep -q "repair and port buffers" build/checks/$(REVISION)/buffers/$$level.rpt || { echo "buffer-causes: FAIL: no table for $$level"; exit 1; }; \
	done

# Routed hold ECO on the balanced partition (flow/common/hold_eco.tcl), in
# make stage after the balancing step, on sign-off's extraction of the
# balanced database: repair_timing's hold repair, then a delay cell in front
# of each endpoint still under HOLD_ECO_MARGIN ps of hold, the new cells
# legalized and their nets rerouted, neighbouring clock nets left with their
# wires. repair_timing leaves the lane input port paths alone, so the delay
# cells carry the repair of the lane registers that the clock tree leaves
# late (runs/release_8.rst).
HOLD_ECO_MARGIN ?= 5
# $(1) the extraction's folder under BALANCE_SIGNOFF, $(2) the log's stem
define stage_hold_eco
	$(call balance_extract,$(STAGE_RESULTS),hht_stage,$(1))
	$(STAGE_FLOW) DONT_USE_CELLS="$(DONT_USE)" $(FINAL_VT) BALANCE_RVT_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  HOLD_ECO_ODB=$(STAGE_RESULTS)/6_final.odb HOLD_ECO_SPEF_SLOW=$(BALANCE_SIGNOFF)/$(1)/parasitics/SS.spef \
	  HOLD_ECO_SPEF_FAST=$(BALANCE_SIGNOFF)/$(1)/parasitics/FF.spef HOLD_ECO_MARGIN=$(HOLD_ECO_MARGIN) \
	  HOLD_ECO_OUT=$(STAGE_RESULTS)/6_1_fill.odb RUN_SCRIPT=$(CURDIR)/flow/common/hold_eco.tcl RUN_LOG_NAME_STEM=$(2) run
	$(STAGE_FLOW) DONT_USE_CELLS="$(DONT_USE)" $(FINAL_VT) do-6_final.sdc do-6_report do-gds
endef
.PHONY: stage-hold-eco stage-hold-eco-final
stage-hold-eco:
	$(call stage_hold_eco,hold_eco,6_5_hold_eco)

# The same ECO once more on the final database, after the power recovery,
# on sign-off's extraction of it: the first round judges its new cells on
# estimated wires, and its reroute moves other wires, so the endpoints that
# it brought over the margin can lie under it once routed.
stage-hold-eco-final:
	$(call stage_hold_eco,hold_eco_final,6_7_hold_eco)

# Power recovery on the partition's final database, after the hold ECO
# (flow/common/vt_eco.tcl with ECO_POWER_SLACK): every LVT cell off the clock
# network with at least STAGE_POWER_SLACK ps of setup slack goes to its RVT
# twin, then the swaps on the worst paths come back while setup lies under
# 2 ps, and the slew, setup and hold mending of the ECO step follows. On a
# copy of release build 8's balanced base partition it kept 25,402 swaps
# with setup at +4.6 ps in the flow's view, and sign-off's power check read
# 68.43 mW against 68.598 before (the goal: under 68.57). The swapped cells
# need no new wire.
STAGE_POWER_SLACK ?= 150
.PHONY: stage-power-eco
stage-power-eco:
	$(STAGE_FLOW) DONT_USE_CELLS="$(DONT_USE)" $(FINAL_VT) ECO_ODB=$(STAGE_RESULTS)/6_final.odb ECO_SPEF=$(STAGE_RESULTS)/6_final.spef \
	  ECO_OUT=$(STAGE_RESULTS)/6_1_fill.odb $(BALANCE_ECO) ECO_POWER_SLACK=$(STAGE_POWER_SLACK) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/vt_eco.tcl RUN_LOG_NAME_STEM=6_6_power_eco run
	$(STAGE_FLOW) DONT_USE_CELLS="$(DONT_USE)" $(FINAL_VT) do-6_final.sdc do-6_report do-gds
