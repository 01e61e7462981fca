# Layout, clock tree and flat timing checks

CHECKS_DIR = $(CURDIR)/build/checks/$(REVISION)
CHECK_THREADS ?= 2
OPENROAD_BATCH = openroad -no_init -no_splash -threads 1 -exit
STA_BATCH = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: check-layout-stage check-layout-top clock-tree flat-timing layout-cases clock-case flat-case

# layout of the routed databases
LAYOUT_STAGE_ODB ?= $(STAGE_RESULTS)/6_final.odb
LAYOUT_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb

check-layout-stage:
	@echo "check-layout-stage: utilization, SLVT share and floorplan of $(LAYOUT_STAGE_ODB)"
	python3 scripts/check_floorplan.py --config flow/hht_stage/config.mk --odb $(LAYOUT_STAGE_ODB)

check-layout-top:
	@echo "check-layout-top: strips, channels, aspect, SLVT share and floorplan of $(LAYOUT_TOP_ODB)"
	python3 scripts/check_floorplan.py --config flow/hht/config.mk --odb $(LAYOUT_TOP_ODB)

# Each case edits a copy of a database and expects one failing line.
LAYOUT_CASES = stage_crowded stage_slvt top_crowded top_channel top_aspect top_slvt
layout_expect_stage_crowded = ^  FAIL  utilization [0-9.]+% of the core
layout_expect_stage_slvt = ^  FAIL  SLVT
layout_expect_top_slvt = ^  FAIL  SLVT
layout_expect_top_crowded = ^  FAIL  strip utilization
layout_expect_top_channel = ^  FAIL  channels
layout_expect_top_aspect = ^  FAIL  die aspect
layout_level = $(if $(filter stage_%,$(1)),hht_stage,hht)
layout_input = $(if $(filter stage_%,$(1)),$(LAYOUT_STAGE_ODB),$(LAYOUT_TOP_ODB))
layout_script = tests/cases/layout_$(if $(filter %_slvt,$(1)),slvt,$(1)).tcl

layout-cases: $(addprefix layout-case-,$(LAYOUT_CASES))
	@echo "PASS: $(words $(LAYOUT_CASES)) layout cases failed as expected"

layout-case-%:
	@mkdir -p $(CHECKS_DIR)/cases
	@echo "layout case $*: editing a copy of $(call layout_input,$*)"
	@CASE_IN=$(call layout_input,$*) CASE_OUT=$(CHECKS_DIR)/cases/layout_$*.odb \
	  $(OPENROAD_BATCH) $(call layout_script,$*) >$(CHECKS_DIR)/cases/layout_$*.edit.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/cases/layout_$*.edit.log; echo "FAIL: case layout_$*, the edit did not run"; exit 1; }
	@python3 scripts/expect_failure.py --name layout_$* --expect '$(layout_expect_$*)' \
	  --log $(CHECKS_DIR)/cases/layout_$*.log -- \
	  python3 scripts/check_floorplan.py --config flow/$(call layout_level,$*)/config.mk --odb $(CHECKS_DIR)/cases/layout_$*.odb

# flattened design
# The flow's routed netlists and parasitics by default. SIGNOFF_VIEWS=1 takes
# the layout and parasitics that signoff extracted, one SPEF a corner.
# PLACED_NETLISTS=1 writes netlists from the placed databases instead and
# reads no parasitics, which serves only to try the scripts before routing.
PLACED_NETLISTS ?= 0
SIGNOFF_VIEWS ?= 0
SIGNOFF_OUT ?= $(CURDIR)/build/signoff/$(REVISION)
PLACED_STAGE_ODB ?= $(STAGE_RESULTS)/3_place.odb
PLACED_TOP_ODB ?= $(TOP_RESULTS)/3_place.odb
ifeq ($(PLACED_NETLISTS),1)
FLAT_STAGE_NETLIST ?= $(CHECKS_DIR)/placed/hht_stage.v
FLAT_TOP_NETLIST ?= $(CHECKS_DIR)/placed/hht.v
CASE_STAGE_ODB ?= $(PLACED_STAGE_ODB)
CASE_TOP_ODB ?= $(PLACED_TOP_ODB)
FLAT_NETLIST_RULES = $(CHECKS_DIR)/placed/hht_stage.v $(CHECKS_DIR)/placed/hht.v
else ifeq ($(SIGNOFF_VIEWS),1)
FLAT_STAGE_NETLIST ?= $(SIGNOFF_OUT)/hht_stage/layout/final.v
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/hht/layout/final.v
CASE_STAGE_ODB ?= $(SIGNOFF_OUT)/hht_stage/layout/final.odb
CASE_TOP_ODB ?= $(SIGNOFF_OUT)/hht/layout/final.odb
else
FLAT_STAGE_NETLIST ?= $(STAGE_RESULTS)/6_final.v
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
CASE_STAGE_ODB ?= $(STAGE_RESULTS)/6_final.odb
CASE_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
endif

# Parasitics of a level at a corner (SS or FF). FLAT_STAGE_SPEF and
# FLAT_TOP_SPEF, when given, serve every corner.
ifeq ($(SIGNOFF_VIEWS),1)
flat_spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef
else
flat_spef = $(RESULTS)/$(1)/$(REVISION)/6_final.spef
endif

$(CHECKS_DIR)/placed/hht_stage.v: $(PLACED_STAGE_ODB)
	@mkdir -p $(@D)
	echo 'read_db $<; write_verilog $@' | $(OPENROAD_BATCH)

$(CHECKS_DIR)/placed/hht.v: $(PLACED_TOP_ODB)
	@mkdir -p $(@D)
	echo 'read_db $<; write_verilog $@' | $(OPENROAD_BATCH)

# The platform's WC_NLDM and BC_NLDM lists for the flavours in CHECK_VTS (L and
# SL, as the flow builds, and R, which the clock balancing step adds), and
# the SRAM.
CHECK_VTS ?= LVT SLVT RVT
PLATFORM_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_libs = $(foreach vt,$(CHECK_VTS),$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(PLATFORM_NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))) $(PLATFORM_NLDM)/fakeregfile_128x64.lib

# $(1) stage netlist, $(2) top netlist, $(3) corner
flat_env = FLAT_STAGE_NETLIST=$(1) FLAT_TOP_NETLIST=$(2) FLAT_CORNER=$(3) \
  FLAT_STAGE_SPEF=$(or $(FLAT_STAGE_SPEF),$(call flat_spef,hht_stage,$(3))) \
  FLAT_TOP_SPEF=$(or $(FLAT_TOP_SPEF),$(call flat_spef,hht,$(3))) \
  FLAT_LIBS="$(call corner_libs,$(3))" FLAT_PLACED=$(PLACED_NETLISTS)

# Run an sta script with its log, and keep its exit code past tee.
# $(1) script, $(2) log, $(3) environment
run_sta = ( { $(3) $(STA_BATCH) $(1) 2>&1; echo $$? >$(2).status; } | tee $(2) \
  | grep -v '^Warning'; exit $$(cat $(2).status) )

clock-tree: $(FLAT_NETLIST_RULES)
	@mkdir -p $(CHECKS_DIR)/clock
	@echo "clock-tree: insertion, skew, budget windows and tight groups at SS over the flattened design"
	@$(call run_sta,scripts/clock_tree.tcl,$(CHECKS_DIR)/clock/clock_tree.log, \
	  $(call flat_env,$(FLAT_STAGE_NETLIST),$(FLAT_TOP_NETLIST),SS) FLAT_REPORT=$(CHECKS_DIR)/clock/clock_tree.rpt)

# One session a mode and corner. A session exits 1 when it ran and found
# negative slack, which the summary reports, and 2 when it could not run.
FLAT_RUNS = func_SS func_FF shift_SS shift_FF
FLAT_REPORTS = $(FLAT_RUNS:%=$(CHECKS_DIR)/flat/%.rpt)

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))
	@cat $(FLAT_REPORTS) >$(CHECKS_DIR)/flat/flat_timing.rpt
	@passed=$$(grep -l '^PASS: flat timing' $(FLAT_REPORTS) | wc -l); \
	if [ "$$passed" -eq $(words $(FLAT_RUNS)) ]; then \
	  echo "PASS: flat timing in $$passed modes and corners, report $(CHECKS_DIR)/flat/flat_timing.rpt"; \
	else \
	  grep -h '^FAIL' $(FLAT_REPORTS); \
	  echo "FAIL: flat timing, $$passed of $(words $(FLAT_RUNS)) modes and corners clean, report $(CHECKS_DIR)/flat/flat_timing.rpt"; \
	  exit 1; \
	fi

flat-timing-%: $(FLAT_NETLIST_RULES)
	@mkdir -p $(CHECKS_DIR)/flat
	@rm -f $(CHECKS_DIR)/flat/$*.rpt
	@echo "flat-timing: mode $(word 1,$(subst _, ,$*)) at $(word 2,$(subst _, ,$*))"
	@$(call run_sta,scripts/flat_timing.tcl,$(CHECKS_DIR)/flat/$*.log, \
	  $(call flat_env,$(FLAT_STAGE_NETLIST),$(FLAT_TOP_NETLIST),$(word 2,$(subst _, ,$*))) \
	  FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_REPORT=$(CHECKS_DIR)/flat/$*.rpt) \
	  || { [ $$(cat $(CHECKS_DIR)/flat/$*.log.status) -eq 1 ] && grep -q '^FAIL: flat timing' $(CHECKS_DIR)/flat/$*.rpt; }

# Clock tree on netlists written from edited copies of a database. In
# late_sram bank 5's SRAM has a late read clock and in late_lane one lane
# input register, both in the partition. In top_desc_cut the top's descriptor
# ports reach no register.
CLOCK_CASES = late_sram late_lane top_desc_cut
clock_expect_late_sram = ^clk insertion [0-9.]+ ps at u_stage[1-6]/g_bank\[5\]\S*/rclk, at most 595: FAIL
clock_expect_late_lane = ^clk group u_stage[1-6] lanes, .*latest at u_stage[1-6]/g_lane_in\[1\]\.input_digest\[3\]\S*/CLK, at most 10: FAIL
clock_expect_top_desc_cut = ^clk group desc ports is empty
clock_input = $(if $(filter top_%,$(1)),$(CASE_TOP_ODB),$(CASE_STAGE_ODB))
clock_netlists = $(if $(filter top_%,$(1)),$(FLAT_STAGE_NETLIST) $(CHECKS_DIR)/cases/clock_$(1).v,$(CHECKS_DIR)/cases/clock_$(1).v $(FLAT_TOP_NETLIST))

clock-case: $(addprefix clock-case-,$(CLOCK_CASES))
	@echo "PASS: $(words $(CLOCK_CASES)) clock cases failed as expected"

clock-case-%: $(FLAT_NETLIST_RULES)
	@mkdir -p $(CHECKS_DIR)/cases
	@echo "clock case $*: editing a copy of $(call clock_input,$*)"
	@CASE_IN=$(call clock_input,$*) CASE_OUT=$(CHECKS_DIR)/cases/clock_$*.v \
	  $(OPENROAD_BATCH) tests/cases/clock_$*.tcl >$(CHECKS_DIR)/cases/clock_$*.edit.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/cases/clock_$*.edit.log; echo "FAIL: case clock_$*, the edit did not run"; exit 1; }
	@$(call flat_env,$(word 1,$(call clock_netlists,$*)),$(word 2,$(call clock_netlists,$*)),SS) \
	  FLAT_REPORT=$(CHECKS_DIR)/cases/clock_$*.rpt \
	  python3 scripts/expect_failure.py --name clock_$* --expect '$(clock_expect_$*)' \
	  --log $(CHECKS_DIR)/cases/clock_$*.log -- $(STA_BATCH) scripts/clock_tree.tcl

# flat timing on a top netlist with a slow lane hop, and on one with an unlinked partition
flat-case: $(FLAT_NETLIST_RULES)
	@mkdir -p $(CHECKS_DIR)/cases
	@echo "flat case late_hop: editing a copy of $(CASE_TOP_ODB)"
	@CASE_IN=$(CASE_TOP_ODB) CASE_OUT=$(CHECKS_DIR)/cases/flat_late_hop.v \
	  $(OPENROAD_BATCH) tests/cases/flat_late_hop.tcl >$(CHECKS_DIR)/cases/flat_late_hop.edit.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/cases/flat_late_hop.edit.log; echo "FAIL: case flat_late_hop, the edit did not run"; exit 1; }
	@$(call flat_env,$(FLAT_STAGE_NETLIST),$(CHECKS_DIR)/cases/flat_late_hop.v,SS) \
	  FLAT_MODE=func FLAT_REPORT=$(CHECKS_DIR)/cases/flat_late_hop.rpt \
	  python3 scripts/expect_failure.py --name flat_late_hop --expect '^  hop 3 to 4 +-[0-9.]+ .*: FAIL' \
	  --log $(CHECKS_DIR)/cases/flat_late_hop.log -- $(STA_BATCH) scripts/flat_timing.tcl
	@echo "flat case unlinked: editing a copy of $(FLAT_TOP_NETLIST)"
	@sed -f tests/cases/flat_unlinked.sed $(FLAT_TOP_NETLIST) >$(CHECKS_DIR)/cases/flat_unlinked.v
	@grep -q 'hht_stage_old u_stage5' $(CHECKS_DIR)/cases/flat_unlinked.v \
	  || { echo "FAIL: case flat_unlinked, the edit matched nothing in $(FLAT_TOP_NETLIST)"; exit 1; }
	@$(call flat_env,$(FLAT_STAGE_NETLIST),$(CHECKS_DIR)/cases/flat_unlinked.v,SS) \
	  FLAT_MODE=func FLAT_REPORT=$(CHECKS_DIR)/cases/flat_unlinked.rpt \
	  python3 scripts/expect_failure.py --name flat_unlinked --expect '^error: u_stage5 is not linked' \
	  --log $(CHECKS_DIR)/cases/flat_unlinked.log -- $(STA_BATCH) scripts/flat_timing.tcl
	@echo "PASS: 2 flat cases failed as expected"
