# Clock balancing trial on the routed build: not part of make signoff
#
# make clock-trial takes the routed partition and top of REVISION from
# build/ (after make signoff), balances the clock leaves of both levels by
# threshold-voltage swaps (scripts/leaf_vt_trial.tcl, with RVT on the
# ladder), mends setup and hold by the ECO step's SLVT swaps
# (flow/common/vt_eco.tcl), writes the partition's timing views again, one
# corner a session, and then runs the project's flat clock and timing checks
# and the signoff command's timing groups (slack, clocks, electrical) on the
# result. No cell moves and no wire changes, so both levels keep the
# extraction of the routed build. The results go to the flow revision
# $(REVISION)_trial, beside the build's own; no GDS is written and no
# signoff run is recorded. runs/clock_trial_1.rst records a run.
TRIAL_REVISION = $(REVISION)_trial
TRIAL_STAGE = $(RESULTS)/hht_stage/$(TRIAL_REVISION)
TRIAL_TOP = $(RESULTS)/hht/$(TRIAL_REVISION)
TRIAL_CHECKS = $(CURDIR)/build/checks/$(TRIAL_REVISION)
TRIAL_PARASITICS = build/signoff/$(REVISION)
TRIAL_VT = ASAP7_USE_VT="LVT SLVT RVT" TRIAL_RVT=1 \
  TRIAL_RVT_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
TRIAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(TRIAL_REVISION) NUM_CORES=1 HHT_ROOT=$(CURDIR) \
  DONT_USE_CELLS="$(DONT_USE)"
TRIAL_STAGE_FLOW = $(TRIAL_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/hht_stage/config.mk
TRIAL_TOP_FLOW = $(TRIAL_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/hht/config.mk
# The partition's leaves are brought to 278 ps after its first clock
# cells, 3 ps after the middle of its 250 to 300 ps window: the flat design
# read the aging partition's earliest sinks 3.7 ps before the partition
# alone did, and missed the window by 1 ps with 275 (runs/clock_trial_1.rst).
TRIAL_STAGE_TARGET ?= 278
# The top's own leaves are brought to the mean of the balanced partitions'
# lane registers in the flat design, which the flat clock check reads on the
# trial's partition with the build's top; TRIAL_TOP_TARGET overrides it.
TRIAL_TOP_TARGET ?=
TRIAL_ECO = ECO_SLEW_LIMIT=320 ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=2 ECO_HOLD_MARGIN=2 \
  RUN_SCRIPT=$(CURDIR)/flow/common/vt_eco.tcl
.PHONY: clock-trial clock-trial-stage clock-trial-top clock-trial-checks lane-mean-case

clock-trial: clock-trial-stage clock-trial-top clock-trial-checks

# Balance one level, mend it by the ECO step and keep the build's
# extraction, layout and netlist beside it: $(1) flow, $(2) the build's
# results, $(3) the trial's results, $(4) level, $(5) balancing settings
define trial_level
	@mkdir -p $(3)
	$(1) $(TRIAL_VT) TRIAL_ODB=$(2)/6_final.odb \
	  TRIAL_SPEF_SLOW=$(TRIAL_PARASITICS)/$(4)/parasitics/SS.spef TRIAL_SPEF_FAST=$(TRIAL_PARASITICS)/$(4)/parasitics/FF.spef \
	  $(5) TRIAL_MOVES=3 TRIAL_OUT=$(3)/balanced.odb \
	  RUN_SCRIPT=$(CURDIR)/scripts/leaf_vt_trial.tcl RUN_LOG_NAME_STEM=trial_balance run
	$(1) ASAP7_USE_VT="LVT SLVT RVT" ECO_ODB=$(3)/balanced.odb \
	  ECO_SPEF=$(2)/6_final.spef ECO_OUT=$(3)/6_final.odb $(TRIAL_ECO) RUN_LOG_NAME_STEM=trial_eco run
	for file in 6_final.spef 6_final.gds 1_2_yosys.v; do ln -sf $(2)/$$file $(3)/$$file; done
endef

clock-trial-stage:
	$(call trial_level,$(TRIAL_STAGE_FLOW),$(STAGE_RESULTS),$(TRIAL_STAGE),hht_stage,TRIAL_TARGET=$(TRIAL_STAGE_TARGET) TRIAL_TOLERANCE=3)
	for corner in slow fast typical; do \
	  $(TRIAL_STAGE_FLOW) ASAP7_USE_VT="LVT SLVT RVT" CORNERS=$$corner ABSTRACT_CORNER=$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/hht_stage/abstract.tcl RUN_LOG_NAME_STEM=trial_abstract_$$corner run || exit 1; \
	done
	echo 'read_db $(TRIAL_STAGE)/6_final.odb; write_verilog $(TRIAL_STAGE)/6_final.v' | $(OPENROAD_BATCH)

clock-trial-top: clock-trial-stage
	@rm -rf $(TRIAL_CHECKS)/partition_step && mkdir -p $(TRIAL_TOP)
	-@$(MAKE) --no-print-directory clock-tree CHECKS_DIR=$(TRIAL_CHECKS)/partition_step CHECK_VTS="LVT SLVT RVT" \
	  FLAT_STAGE_NETLIST=$(TRIAL_STAGE)/6_final.v FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v \
	  FLAT_STAGE_SPEF=$(STAGE_RESULTS)/6_final.spef FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final.spef >/dev/null
	python3 scripts/lane_mean.py $(TRIAL_CHECKS)/partition_step/clock/clock_tree.rpt $(TRIAL_TOP_TARGET) >$(TRIAL_TOP)/target.txt
	@echo "clock-trial: top target $$(cat $(TRIAL_TOP)/target.txt) ps"
	$(call trial_level,$(TRIAL_TOP_FLOW),$(TOP_RESULTS),$(TRIAL_TOP),hht,TRIAL_LEVEL=top TRIAL_TARGET=$$(cat $(TRIAL_TOP)/target.txt) TRIAL_TOLERANCE=4)
	echo 'read_db $(TRIAL_TOP)/6_final.odb; write_verilog $(TRIAL_TOP)/6_final.v' | $(OPENROAD_BATCH)

# The flat checks read the build's flow parasitics, which the swaps leave
# valid. The signoff command extracts again from the trial databases.
clock-trial-checks: clock-trial-top
	@rm -rf $(TRIAL_CHECKS) && mkdir -p $(TRIAL_CHECKS) build/signoff/$(TRIAL_REVISION)
	-@$(MAKE) --no-print-directory -k clock-tree flat-timing-func_SS flat-timing-func_FF CHECKS_DIR=$(TRIAL_CHECKS) \
	  CHECK_VTS="LVT SLVT RVT" FLAT_STAGE_NETLIST=$(TRIAL_STAGE)/6_final.v FLAT_TOP_NETLIST=$(TRIAL_TOP)/6_final.v \
	  FLAT_STAGE_SPEF=$(STAGE_RESULTS)/6_final.spef FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final.spef
	@for report in clock/clock_tree flat/func_SS flat/func_FF; do \
	  line=$$(grep -h -e '^PASS' -e '^FAIL' $(TRIAL_CHECKS)/$$report.rpt 2>/dev/null | tail -n 1); \
	  echo "$$report: $${line:-FAIL: no verdict in $(TRIAL_CHECKS)/$$report.rpt}" >>$(TRIAL_CHECKS)/summary.txt; \
	done
	@for level in hht_stage hht; do \
	  signoff run signoff/$$level$(SIGNOFF_SUFFIX).toml -D revision=$(TRIAL_REVISION) --only slack,clocks,electrical \
	    -j $(SIGNOFF_JOBS) --out build/signoff/$(TRIAL_REVISION)/$$level >$(TRIAL_CHECKS)/signoff_$$level.log 2>&1; \
	  echo "signoff $$level: $$(tail -n 1 $(TRIAL_CHECKS)/signoff_$$level.log)" >>$(TRIAL_CHECKS)/summary.txt; \
	done
	@cat $(TRIAL_CHECKS)/summary.txt
	@! grep -q -v -e ': PASS: ' -e ': SIGNOFF PARTIAL ' $(TRIAL_CHECKS)/summary.txt

# The top target's reader on a report of six lane groups, and failing on one
# that lacks stage 3's
lane-mean-case:
	@mkdir -p build/checks/cases
	@test "$$(python3 scripts/lane_mean.py tests/cases/clock_tree_lanes.rpt)" = 521.1 \
	  || { echo "FAIL: lane_mean on six lane groups did not read 521.1"; exit 1; }
	@python3 scripts/expect_failure.py --name lane_mean_missing --expect 'not of u_stage1 to u_stage6' \
	  --log build/checks/cases/lane_mean_missing.log -- python3 scripts/lane_mean.py tests/cases/clock_tree_lanes_missing.rpt
	@echo "PASS: lane_mean read six groups and failed on five as expected"
