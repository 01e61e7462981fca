# Clock balancing on the routed levels: stage-balance (in make stage) and
# top-balance (in make top)
#
# Both trees are balanced at the tree step on placement estimates, and
# routing moves the leaves (runs/stage_clock_2.rst, runs/release_1.rst).
# After the ECO step of each level, flow/common/leaf_balance.tcl brings each
# clock leaf toward a target by swapping clock cells between their SLVT, LVT
# and RVT twins, which keep the footprint and the pins, so no cell moves and
# no wire changes. It reads the level with sign-off's extraction at SS and
# FF, from a signoff run of the parasitics check alone. The ECO step
# (flow/common/vt_eco.tcl) then mends setup and hold with 2 ps margins,
# trying a clock gate's own swap last (ECO_GATE_LAST), and the final report,
# extraction and GDS are written again. The step was first run as a trial on
# a finished build (runs/clock_trial_1.rst).
#
# The routed level's database before the step stays as 6_eco.odb. Every
# session from this step on loads the RVT libraries too (FINAL_VT); the
# flow before it builds with LVT and SLVT only.
FINAL_VT = ASAP7_USE_VT="LVT SLVT RVT"
BALANCE_SETTINGS = $(FINAL_VT) BALANCE_RVT=1 BALANCE_MOVES=3 \
  BALANCE_RVT_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
BALANCE_ECO = ECO_SLEW_LIMIT=320 ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=2 ECO_HOLD_MARGIN=2 ECO_GATE_LAST=1
# The partition's leaves are brought to 278 ps after its first clock cells,
# 3 ps after the middle of its 250 to 300 ps window: the flat design read
# the aging partition's earliest sinks 3.7 ps before the partition alone
# did, and missed the window by 1 ps with 275 (runs/clock_trial_1.rst).
STAGE_BALANCE_TARGET ?= 278
# The top's own leaves are brought to the mean of the balanced partitions'
# lane registers in the flat design, which the flat clock check reads on the
# balanced partition with the top before its step; TOP_BALANCE_TARGET
# overrides it.
TOP_BALANCE_TARGET ?=
# Third attempts on two limits (runs/release_3.rst, first run as trials on
# copies of release build 3's databases), on by default; give an empty value
# on make's command line to build as release build 3 did:
# TOP_TRUNK_FLAT_TARGET (ps) moves the partitions' clock pins by VT swaps of
# the trunk's cells until the flat check's pin mean would reach it (the
# window is 220 to 260 ps), and the top's leaf target with them;
# STAGE_BALANCE_LOOP = 1 keeps the base partition's bank loop margin in the
# balancing step's setup guard (the floorplan step's 128 ps on the
# write-back registers, flow/hht_stage/floorplan.tcl), taking back speeding
# steps on the capturing side too.
TOP_TRUNK_FLAT_TARGET ?= 245
STAGE_BALANCE_LOOP ?= 1
# The guard's settings apply to the base revision alone, whose loop has the
# margin; the aging partition's loop closes without them, and with the
# capture guard there the step took back 7 slowing steps and left its lane
# registers 17.9 ps apart, against 8.4 ps without (runs/release_4.rst).
STAGE_LOOP_SETTINGS = $(if $(and $(STAGE_BALANCE_LOOP),$(filter base,$(REVISION))),BALANCE_CAPTURE_GUARD=1 BALANCE_LOOP_UNCERTAINTY=128)
BALANCE_SIGNOFF = $(CURDIR)/build/signoff/$(REVISION)/balance
.PHONY: stage-balance top-balance top-balance-target top-leaf-pad top-balance-vt lane-mean-case

# $(1) flow, $(2) results, $(3) level, $(4) settings of the level
# sign-off's extraction of a level's final database: $(1) results, $(2)
# level, $(3) the run's folder under BALANCE_SIGNOFF
define balance_extract
	signoff run signoff/$(2)$(SIGNOFF_SUFFIX).toml -D revision=$(REVISION) --only parasitics -j $(NUM_CORES) \
	  --out $(BALANCE_SIGNOFF)/$(3) >$(1)/$(3)_parasitics.log 2>&1 || { cat $(1)/$(3)_parasitics.log; exit 1; }
	test -s $(BALANCE_SIGNOFF)/$(3)/parasitics/SS.spef -a -s $(BALANCE_SIGNOFF)/$(3)/parasitics/FF.spef \
	  || { echo "balance: FAIL: no SS or FF extraction in $(BALANCE_SIGNOFF)/$(3)/parasitics"; exit 1; }
endef

define level_balance
	cp $(2)/6_final.odb $(2)/6_eco.odb
	$(call balance_extract,$(2),$(3),$(3))
	$(1) DONT_USE_CELLS="$(DONT_USE)" $(BALANCE_SETTINGS) BALANCE_ODB=$(2)/6_eco.odb \
	  BALANCE_SPEF_SLOW=$(BALANCE_SIGNOFF)/$(3)/parasitics/SS.spef BALANCE_SPEF_FAST=$(BALANCE_SIGNOFF)/$(3)/parasitics/FF.spef \
	  $(4) BALANCE_OUT=$(2)/6_balanced.odb RUN_SCRIPT=$(CURDIR)/flow/common/leaf_balance.tcl RUN_LOG_NAME_STEM=6_3_balance run
	$(1) DONT_USE_CELLS="$(DONT_USE)" $(FINAL_VT) ECO_ODB=$(2)/6_balanced.odb ECO_SPEF=$(2)/6_final.spef \
	  ECO_OUT=$(2)/6_1_fill.odb $(BALANCE_ECO) $(5) RUN_SCRIPT=$(CURDIR)/flow/common/vt_eco.tcl RUN_LOG_NAME_STEM=6_4_balance_eco run
	$(1) DONT_USE_CELLS="$(DONT_USE)" $(FINAL_VT) do-6_final.sdc do-6_report do-gds
endef

stage-balance:
	$(call level_balance,$(STAGE_FLOW),$(STAGE_RESULTS),hht_stage,BALANCE_TARGET=$(STAGE_BALANCE_TARGET) BALANCE_TOLERANCE=3 $(STAGE_LOOP_SETTINGS))

# The top's target comes from the flat clock check on the balanced
# partition and the top before its step. That check misses other limits
# here, so its verdict is not read; lane_mean.py fails unless the report
# gives all six partitions' lane registers.
top-balance: top-balance-target
	$(if $(TOP_LEAF_PAD),$(top_leaf_pad))
	$(top_balance_vt)

top-balance-target:
	@rm -rf build/checks/$(REVISION)/balance && mkdir -p build/checks/$(REVISION)/balance
	-@$(MAKE) --no-print-directory clock-tree CHECKS_DIR=$(CURDIR)/build/checks/$(REVISION)/balance \
	  FLAT_STAGE_NETLIST=$(STAGE_RESULTS)/6_final.v FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v >/dev/null
	python3 scripts/lane_mean.py build/checks/$(REVISION)/balance/clock/clock_tree.rpt $(TOP_BALANCE_TARGET) \
	  >$(TOP_RESULTS)/balance_target.txt
	@echo "top-balance: target $$(cat $(TOP_RESULTS)/balance_target.txt) ps"
	rm -f $(TOP_RESULTS)/balance_trunk_shift.txt
	rm -f $(TOP_RESULTS)/balance_hops.txt
	$(if $(TOP_BALANCE_HOPS),python3 scripts/lane_mean.py --hops build/checks/$(REVISION)/balance/clock/clock_tree.rpt \
	  >$(TOP_RESULTS)/balance_hops.txt && echo "top-balance: hop lanes $$(cat $(TOP_RESULTS)/balance_hops.txt) ps")
	$(if $(TOP_TRUNK_FLAT_TARGET),python3 scripts/lane_mean.py --pins build/checks/$(REVISION)/balance/clock/clock_tree.rpt \
	  | awk -v target=$(TOP_TRUNK_FLAT_TARGET) '{ print target - $$1 }' >$(TOP_RESULTS)/balance_trunk_shift.txt \
	  && echo "top-balance: trunk shift $$(cat $(TOP_RESULTS)/balance_trunk_shift.txt) ps")

# With TOP_LEAF_PAD = 1, the top's clock leaves that routing left more than
# PAD_THRESHOLD (8) ps before the target, less the trunk shift asked for,
# are padded on the routed database and their nets rerouted
# (flow/hht/leaf_pad.tcl), ahead of the VT swaps. The database before it
# stays as 6_vt.odb. A fourth attempt on the top's port groups, first run as
# a trial on a copy (runs/release_5.rst).
TOP_LEAF_PAD ?=
# With TOP_BALANCE_HOPS = 1, the VT swaps balance the leaves of the top's
# ingress registers on the stage 1 hop and of its export registers on the
# stage 6 hop into windows taken from those partitions' own lane registers
# in the flat check before the step (scripts/lane_mean.py --hops), instead
# of to the mean of all six partitions (flow/common/leaf_balance.tcl).
TOP_BALANCE_HOPS ?= 1
# With TOP_TRUNK_TIGHT (ps) and the trunk shift, the same step then brings
# the partitions' clock pins within that spread by VT steps on each
# partition's own branch and pad cells, so that the partitions' lane
# registers, and the scan port registers in them, come nearer one mean.
TOP_TRUNK_TIGHT ?= 4
# The top's ECO after the step keeps 5 ps of setup, not 2: the flat check
# times the ports' budgets from the mean clock arrival of the whole design,
# partitions included, and read a scan_in path 3.4 ps worse than the top's
# own session did once the trunk step had moved the pins (t16).
TOP_BALANCE_SETUP_MARGIN ?= 5
define top_leaf_pad
	test -s $(TOP_RESULTS)/balance_target.txt $(if $(TOP_TRUNK_FLAT_TARGET),-a -s $(TOP_RESULTS)/balance_trunk_shift.txt) \
	  || { echo "top-leaf-pad: FAIL: no target in $(TOP_RESULTS)"; exit 1; }
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_vt.odb
	$(call balance_extract,$(TOP_RESULTS),hht,hht_pad)
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE)" $(BALANCE_SETTINGS) PAD_ODB=$(TOP_RESULTS)/6_vt.odb \
	  PAD_SPEF_SLOW=$(BALANCE_SIGNOFF)/hht_pad/parasitics/SS.spef PAD_SPEF_FAST=$(BALANCE_SIGNOFF)/hht_pad/parasitics/FF.spef \
	  PAD_TARGET=$$(awk '{ sum += $$1 } END { print sum }' $(TOP_RESULTS)/balance_target.txt $(if $(TOP_TRUNK_FLAT_TARGET),$(TOP_RESULTS)/balance_trunk_shift.txt)) \
	  PAD_OUT=$(TOP_RESULTS)/6_1_fill.odb RUN_SCRIPT=$(CURDIR)/flow/hht/leaf_pad.tcl RUN_LOG_NAME_STEM=6_2_leaf_pad run
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE)" $(FINAL_VT) do-6_final.sdc do-6_report do-gds
endef
define top_balance_vt
	$(call level_balance,$(TOP_FLOW),$(TOP_RESULTS),hht,BALANCE_LEVEL=top BALANCE_TARGET=$$(cat $(TOP_RESULTS)/balance_target.txt) BALANCE_TOLERANCE=4 \
	  $(if $(TOP_TRUNK_FLAT_TARGET),BALANCE_TRUNK_SHIFT=$$(cat $(TOP_RESULTS)/balance_trunk_shift.txt)) \
	  $(if $(TOP_BALANCE_HOPS),BALANCE_HOPS="$$(cat $(TOP_RESULTS)/balance_hops.txt)") \
	  $(if $(TOP_TRUNK_TIGHT),BALANCE_TRUNK_TIGHT=$(TOP_TRUNK_TIGHT)),ECO_SETUP_MARGIN=$(TOP_BALANCE_SETUP_MARGIN))
endef
# the steps of top-balance alone, for a copy whose target files exist
top-leaf-pad:
	$(top_leaf_pad)
top-balance-vt:
	$(top_balance_vt)

# The top target's reader on a report of six lane groups, and failing on one
# that lacks stage 3's (stage 6's for the hop lanes)
lane-mean-case:
	@mkdir -p build/checks/cases
	@test "$$(python3 scripts/lane_mean.py tests/cases/clock_tree_lanes.rpt)" = 521.1 \
	  || { echo "FAIL: lane_mean on six lane groups did not read 521.1"; exit 1; }
	@python3 scripts/expect_failure.py --name lane_mean_missing --expect 'not of u_stage1 to u_stage6' \
	  --log build/checks/cases/lane_mean_missing.log -- python3 scripts/lane_mean.py tests/cases/clock_tree_lanes_missing.rpt
	@test "$$(python3 scripts/lane_mean.py --pins tests/cases/clock_tree_pins.rpt)" = 260.4 \
	  || { echo "FAIL: lane_mean --pins on six clock ports did not read 260.4"; exit 1; }
	@python3 scripts/expect_failure.py --name lane_mean_pins_missing --expect 'not of u_stage1 to u_stage6' \
	  --log build/checks/cases/lane_mean_pins_missing.log -- python3 scripts/lane_mean.py --pins tests/cases/clock_tree_pins_missing.rpt
	@test "$$(python3 scripts/lane_mean.py --hops tests/cases/clock_tree_lanes.rpt)" = "507.8 525.5 510.9 528.7" \
	  || { echo "FAIL: lane_mean --hops did not read stage 1's and stage 6's lanes as 507.8 525.5 510.9 528.7"; exit 1; }
	@python3 scripts/expect_failure.py --name lane_mean_hops_missing --expect 'not of u_stage1 and u_stage6' \
	  --log build/checks/cases/lane_mean_hops_missing.log -- python3 scripts/lane_mean.py --hops tests/cases/clock_tree_lanes_no_stage6.rpt
	@echo "PASS: lane_mean read six groups, six clock ports and the two hop partitions' lanes, and failed on each with one missing as expected"
