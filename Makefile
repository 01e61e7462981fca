# HHT build

.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
REVISION ?= base
WORK_HOME := $(CURDIR)/build/flow
RESULTS = $(WORK_HOME)/results/asap7
STAGE_RESULTS = $(RESULTS)/hht_stage/$(REVISION)
TOP_RESULTS = $(RESULTS)/hht/$(REVISION)

# The platform sets DONT_USE_CELLS itself, so the list is given on make's
# command line. DFFHQx4 has no scan twin. SLVT is kept out of synthesis and
# left to repair.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL
# Global routing's hold repair may use the HB delay cells, which the clock
# tree step already frees for hold repair: the step sets the dont-use list
# again before its repair, and with *xp* it barred HB too, so it repaired
# hold with BUFx2 at a fraction of the delay a cell. The list names every
# other xp cell by its first letters instead.
ROUTE_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* \
	SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(REVISION) \
	NUM_CORES=$(NUM_CORES) HHT_ROOT=$(CURDIR)
STAGE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/hht_stage/config.mk
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/hht/config.mk

.PHONY: stage-eco top-vt-eco
.PHONY: stage top stage-synth stage-floorplan stage-place stage-global-place stage-place-repair stage-cts stage-route stage-finish stage-abstract
.PHONY: top-synth top-floorplan top-place top-cts top-route top-finish top-eco top-clock-leaves
.PHONY: stage-timing stage-congestion stage-power top-timing top-congestion flow-check flow-cases check-floorplan check-floorplan-top layout-image layout-images ci-flow early-stage early-top

# stage partition, from synthesis to GDS and its views
stage:
	$(MAKE) stage-synth stage-floorplan stage-global-place stage-place stage-cts stage-route stage-finish stage-eco stage-balance stage-hold-eco stage-power-eco stage-hold-eco-final stage-abstract

stage-synth:
	$(if $(filter aging,$(REVISION)),$(MAKE) aging-cases)
	$(STAGE_FLOW) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys
	$(STAGE_FLOW) DONT_USE_CELLS="$(DONT_USE)" do-1_synth
	python3 scripts/cell_count.py $(WORK_HOME)/reports/asap7/hht_stage/$(REVISION)/synth_stat.txt

stage-floorplan:
	$(STAGE_FLOW) DONT_USE_CELLS="$(DONT_USE)" do-floorplan

stage-global-place:
	$(STAGE_FLOW) DONT_USE_CELLS="$(DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

stage-place:
	$(STAGE_FLOW) DONT_USE_CELLS="$(DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# timing repair on the placed database, for placement reports only: the
# clock tree step starts from 3_place and repairs after the tree
stage-place-repair:
	$(STAGE_FLOW) DONT_USE_CELLS="$(DONT_USE)" do-3_6_place_repair_timing

stage-cts:
	$(STAGE_FLOW) DONT_USE_CELLS="$(DONT_USE)" do-4_1_cts do-4_cts

stage-route:
	$(STAGE_FLOW) DONT_USE_CELLS="$(ROUTE_DONT_USE)" do-5_1_grt
	$(STAGE_FLOW) DONT_USE_CELLS="$(DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

stage-finish:
	$(STAGE_FLOW) DONT_USE_CELLS="$(DONT_USE)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Slew, setup and hold ECO on a routed level (flow/common/vt_eco.tcl), by
# swaps to SLVT twins, which move no cell and no wire: the driver of a load
# pin within 10 ps of the specification's 320 ps slew limit on the flow's
# extraction and, at the top, the combinational cells of a path under 2 ps
# of setup slack while hold allows, and the clock pads above a register
# under 2 ps of hold slack while setup allows. The partition signs off with
# setup +10.1 ps and hold +4.3 ps, while the flow's view read -1.7 ps on a
# lane input path, so timing swaps stay at the top, which signs off against
# the partition's views. The final views and the GDS are then written
# again. A clean rebuild of the partition missed the slew limit by up to
# 3.1 ps on one scan enable net, and the fourth pass's top missed hold by
# 8 ps on one scan path, each after the flow had met it with its margins
# (runs/stage_route_4.rst, runs/top_route_4.rst).
define vt_eco
	$(1) DONT_USE_CELLS="$(DONT_USE)" ECO_ODB=$(2)/6_1_fill.odb ECO_SPEF=$(2)/6_final.spef ECO_OUT=$(2)/6_1_fill.odb \
	  ECO_SLEW_LIMIT=320 ECO_SLEW_MARGIN=10 $(3) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/vt_eco.tcl RUN_LOG_NAME_STEM=6_2_vt_eco run
	$(1) DONT_USE_CELLS="$(DONT_USE)" do-6_final.sdc do-6_report do-gds
endef
stage-eco:
	$(call vt_eco,$(STAGE_FLOW),$(STAGE_RESULTS))

# Write the partition's views from its final database, one corner a session
# (from the placed database in make ci-early), with the RVT libraries that
# the clock balancing step may use.
stage-abstract:
	for corner in slow fast typical; do \
	  $(STAGE_FLOW) DONT_USE_CELLS="$(DONT_USE)" $(FINAL_VT) CORNERS=$$corner ABSTRACT_CORNER=$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/hht_stage/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

# top level, with the partition's views
top:
	$(MAKE) top-synth top-floorplan top-place top-cts top-route top-finish top-vt-eco top-balance

top-synth:
	$(if $(filter aging,$(REVISION)),$(MAKE) aging-cases)
	$(TOP_FLOW) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE)" do-1_synth
	python3 scripts/cell_count.py $(WORK_HOME)/reports/asap7/hht/$(REVISION)/synth_stat.txt

top-floorplan:
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE)" do-floorplan

top-place:
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

top-cts:
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE)" do-4_1_cts do-4_cts

top-route:
	$(TOP_FLOW) DONT_USE_CELLS="$(ROUTE_DONT_USE)" do-5_1_grt
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-finish:
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_routed.odb
	cp $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_routed.spef

top-vt-eco:
	$(call vt_eco,$(TOP_FLOW),$(TOP_RESULTS),ECO_SETUP_MARGIN=2 ECO_HOLD_MARGIN=2)

# Rebalance the top's clock leaves, and repair slew and setup, on the routed
# database with its extracted parasitics, then write the final views again.
# Not part of top: its detailed routing did not converge on the third pass
# (runs/top_route_3.rst), and the tree and the long nets are now mended
# before routing.
top-eco:
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE)" ECO_ODB=$(TOP_RESULTS)/6_routed.odb ECO_SPEF=$(TOP_RESULTS)/6_routed.spef \
	  ECO_OUT=$(TOP_RESULTS)/6_1_fill.odb RUN_SCRIPT=$(CURDIR)/flow/hht/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE)" do-6_final.sdc do-6_report do-gds

# checks
FLOW_CHECK_ODB ?= $(STAGE_RESULTS)/3_3_place_gp.odb
FLOW_CHECK_SDC ?= $(CURDIR)/constraints/hht_stage.func.sdc $(CURDIR)/constraints/hht_stage.shift.sdc
flow-check:
	for sdc in $(FLOW_CHECK_SDC); do \
	  $(STAGE_FLOW) DONT_USE_CELLS="$(DONT_USE)" FLOW_CHECK_ODB=$(FLOW_CHECK_ODB) FLOW_CHECK_SDC=$$sdc \
	    RUN_SCRIPT=$(CURDIR)/scripts/flow_check.tcl RUN_LOG_NAME_STEM=flow_check_$$(basename $$sdc .sdc) run || exit 1; \
	done

flow-cases:
	scripts/flow_cases.sh

# Reports on any database of a level, with the RVT libraries that the clock
# balancing step may use
REPORT_ODB ?= $(STAGE_RESULTS)/3_place.odb
stage-timing:
	$(STAGE_FLOW) DONT_USE_CELLS="$(DONT_USE)" $(FINAL_VT) REPORT_ODB=$(REPORT_ODB) \
	  RUN_SCRIPT=$(CURDIR)/scripts/timing_report.tcl RUN_LOG_NAME_STEM=timing_$(notdir $(basename $(REPORT_ODB))) run

stage-congestion:
	$(STAGE_FLOW) DONT_USE_CELLS="$(DONT_USE)" $(FINAL_VT) REPORT_ODB=$(REPORT_ODB) \
	  RUN_SCRIPT=$(CURDIR)/scripts/congestion.tcl RUN_LOG_NAME_STEM=congestion_$(notdir $(basename $(REPORT_ODB))) run

stage-power:
	$(STAGE_FLOW) DONT_USE_CELLS="$(DONT_USE)" $(FINAL_VT) CORNERS=typical REPORT_ODB=$(REPORT_ODB) \
	  RUN_SCRIPT=$(CURDIR)/scripts/power_report.tcl RUN_LOG_NAME_STEM=power_$(notdir $(basename $(REPORT_ODB))) run

# Draw a database to a PNG through a DEF, since the OpenROAD picture needs a display.
IMAGE_ODB ?= $(STAGE_RESULTS)/3_place.odb
IMAGE_PNG ?= $(basename $(IMAGE_ODB)).png
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS ?= $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_LEF)/fakeregfile_128x64.lef
layout-image:
	echo 'read_db $(IMAGE_ODB); write_def $(basename $(IMAGE_PNG)).def' | openroad -no_init -no_splash -exit
	klayout -zz -r scripts/layout_image.py -rd layout_def=$(basename $(IMAGE_PNG)).def -rd png=$(IMAGE_PNG) \
	  -rd lefs="$(IMAGE_LEFS)" $(IMAGE_SIZE)

# pictures of both routed levels for runs/
FINAL_STEM = 6_final
layout-images:
	$(MAKE) layout-image IMAGE_ODB=$(STAGE_RESULTS)/$(FINAL_STEM).odb IMAGE_PNG=$(STAGE_RESULTS)/hht_stage.png \
	  IMAGE_SIZE="-rd width=340 -rd height=1000"
	$(MAKE) layout-image IMAGE_ODB=$(TOP_RESULTS)/$(FINAL_STEM).odb IMAGE_PNG=$(TOP_RESULTS)/hht.png \
	  IMAGE_SIZE="-rd width=1000 -rd height=480" IMAGE_LEFS="$(IMAGE_LEFS) $(STAGE_RESULTS)/hht_stage.lef"
	mkdir -p runs
	cp $(STAGE_RESULTS)/hht_stage.png $(TOP_RESULTS)/hht.png runs/

FLOORPLAN_ODB ?= $(STAGE_RESULTS)/3_place.odb
check-floorplan:
	python3 scripts/check_floorplan.py --config flow/hht_stage/config.mk --odb $(FLOORPLAN_ODB) \
	  --synth-stat $(WORK_HOME)/reports/asap7/hht_stage/$(REVISION)/synth_stat.txt $(FLOORPLAN_ARGS)

TOP_FLOORPLAN_ODB ?= $(TOP_RESULTS)/3_place.odb
TOP_REPORT_ODB ?= $(TOP_RESULTS)/3_place.odb
top-timing:
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE)" $(FINAL_VT) REPORT_ODB=$(TOP_REPORT_ODB) \
	  RUN_SCRIPT=$(CURDIR)/scripts/timing_report.tcl RUN_LOG_NAME_STEM=timing_$(notdir $(basename $(TOP_REPORT_ODB))) run

top-congestion:
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE)" $(FINAL_VT) REPORT_ODB=$(TOP_REPORT_ODB) \
	  RUN_SCRIPT=$(CURDIR)/scripts/congestion.tcl RUN_LOG_NAME_STEM=congestion_$(notdir $(basename $(TOP_REPORT_ODB))) run

# the top's clock leaves on placement estimates (4_cts) and on the routed
# parasitics (6_final), side by side
top-clock-leaves:
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE)" $(FINAL_VT) REPORT_ODB=$(TOP_RESULTS)/4_cts.odb LEAF_SPEF= \
	  LEAF_OUT=$(TOP_RESULTS)/clock_leaves_estimate.txt RUN_SCRIPT=$(CURDIR)/scripts/clock_leaves.tcl RUN_LOG_NAME_STEM=clock_leaves_estimate run
	$(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE)" $(FINAL_VT) REPORT_ODB=$(TOP_RESULTS)/6_final.odb LEAF_SPEF=$(TOP_RESULTS)/6_final.spef \
	  LEAF_OUT=$(TOP_RESULTS)/clock_leaves_routed.txt RUN_SCRIPT=$(CURDIR)/scripts/clock_leaves.tcl RUN_LOG_NAME_STEM=clock_leaves_routed run
	python3 scripts/clock_leaves.py $(TOP_RESULTS)/clock_leaves_estimate.txt $(TOP_RESULTS)/clock_leaves_routed.txt

check-floorplan-top:
	python3 scripts/check_floorplan.py --config flow/hht/config.mk --odb $(TOP_FLOORPLAN_ODB)

# The partition from a clean checkout through global placement, held to its
# constraints, macros, supplies and floorplan.
ci-flow:
	$(MAKE) stage-synth stage-floorplan stage-global-place
	$(MAKE) flow-check
	$(MAKE) check-floorplan FLOORPLAN_ODB=$(STAGE_RESULTS)/3_3_place_gp.odb FLOORPLAN_ARGS=--global-placement

early-stage:
	signoff run signoff/hht_stage.toml --early $(STAGE_RESULTS)/3_3_place_gp.odb --out build/signoff/hht_stage.early

early-top:
	signoff run signoff/hht.toml --early $(TOP_RESULTS)/3_3_place_gp.odb --out build/signoff/hht.early

# every result from a clean checkout: both levels to GDS and signed off,
# the own checks, the routed levels' timing reports and pictures
.PHONY: all
all:
	$(MAKE) -k signoff
	$(MAKE) stage-timing top-timing REPORT_ODB=$(STAGE_RESULTS)/6_final.odb TOP_REPORT_ODB=$(TOP_RESULTS)/6_final.odb
	$(MAKE) layout-images

# sign-off: both revisions, each with both levels from a clean checkout to
# GDS, the partition's views, the signoff command at each level (partition
# first, since the top's levels check reads its run), the project's own
# checks of the routed design and the hand-off views. A miss of the own
# checks does not stop the views or the other revision; make signoff then
# ends with an error that names the revision.
# The two revisions are built side by side, each flow with its thread count
# pinned (SIGNOFF_CORES_base, SIGNOFF_CORES_aging), every step of one
# revision in order (-j1). The aging revision's sign-off waits for the base
# level it is frozen against. Each signoff run records its figures in
# runs/signoff.csv (--record); make release then runs the release bars.
SIGNOFF_JOBS ?= 8
SIGNOFF_PARALLEL ?= 3
SIGNOFF_CORES_base ?= 8
SIGNOFF_CORES_aging ?= 6
SIGNOFF_FLAGS ?= --record
.PHONY: signoff signoff-revision signoff-stage signoff-top own-checks release
signoff:
	rm -f build/checks/base/own-checks.status build/checks/aging/own-checks.status
	$(MAKE) -j$(SIGNOFF_PARALLEL) signoff-base-views signoff-aging-views
	@status=0; for rev in base aging; do \
	  if [ "$$(cat build/checks/$$rev/own-checks.status 2>/dev/null)" != 0 ]; then \
	    echo "signoff: the own checks of the $$rev revision did not all pass (build/checks/$$rev)"; status=1; \
	  fi; \
	done; exit $$status

# one revision alone, every step in order
signoff-revision:
	$(MAKE) stage
	$(MAKE) signoff-stage
	$(MAKE) top
	$(MAKE) signoff-top
	$(MAKE) own-checks
	$(MAKE) views

# $(1) revision, $(2) and $(3) the base's steps that its stage and top
# sign-off wait for
revision_make = $(MAKE) -j1 REVISION=$(1) NUM_CORES=$(SIGNOFF_CORES_$(1))
define revision_steps
.PHONY: signoff-$(1)-stage signoff-$(1)-top signoff-$(1)-check-stage signoff-$(1)-check-top signoff-$(1)-own signoff-$(1)-views
signoff-$(1)-stage:
	$$(call revision_make,$(1)) stage
signoff-$(1)-top: signoff-$(1)-stage
	$$(call revision_make,$(1)) top
signoff-$(1)-check-stage: signoff-$(1)-stage $(2)
	$$(call revision_make,$(1)) signoff-stage
signoff-$(1)-check-top: signoff-$(1)-top signoff-$(1)-check-stage $(3)
	$$(call revision_make,$(1)) signoff-top
signoff-$(1)-own: signoff-$(1)-check-top
	@mkdir -p build/checks/$(1)
	$$(call revision_make,$(1)) -k own-checks; echo $$$$? >build/checks/$(1)/own-checks.status
signoff-$(1)-views: signoff-$(1)-own
	$$(call revision_make,$(1)) views
endef
$(eval $(call revision_steps,base,,))
$(eval $(call revision_steps,aging,signoff-base-stage,signoff-base-top))

# the release bars on every configuration, after make signoff has recorded
# each level's figures
release:
	for rev in base aging; do for level in hht_stage hht; do \
	  $(MAKE) signoff-$$( [ $$level = hht ] && echo top || echo stage ) REVISION=$$rev SIGNOFF_FLAGS=--release \
	    SIGNOFF_OUT_SUFFIX=.release || status=1; \
	done; done; exit $${status:-0}

# The aging revision has configurations of its own, with a [frozen] table
# against the base revision's database.
SIGNOFF_SUFFIX = $(if $(filter aging,$(REVISION)),.aging)

signoff-stage:
	signoff run signoff/hht_stage$(SIGNOFF_SUFFIX).toml -D revision=$(REVISION) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) \
	  --out build/signoff/$(REVISION)/hht_stage$(SIGNOFF_OUT_SUFFIX)

signoff-top:
	signoff run signoff/hht$(SIGNOFF_SUFFIX).toml -D revision=$(REVISION) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) \
	  --out build/signoff/$(REVISION)/hht$(SIGNOFF_OUT_SUFFIX)

own-checks:
	$(MAKE) -k scan-sim-stage scan-sim-top xprop-sim check-layout-stage check-layout-top clock-tree flat-timing

include $(wildcard mk/*.mk)

# continuous integration
# The README's test command. Every signoff run gets its own folder, since a
# run empties the folder it writes to.
CI_JOBS ?= 8
.PHONY: ci ci-cases ci-function ci-early

ci: ci-cases ci-function ci-aging
	$(MAKE) xprop-sim xprop-case
	$(MAKE) rebuild-compare-case lane-mean-case hold-gap-case
	$(MAKE) bench-preload bench-preload-case
	$(MAKE) NUM_CORES=$(CI_JOBS) ci-flow
	NUM_CORES=$(CI_JOBS) $(MAKE) flow-cases
	$(MAKE) NUM_CORES=$(CI_JOBS) ci-early

ci-cases:
	python3 model/gen_cases.py --check

ci-function:
	signoff run signoff/hht_stage.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/ci/hht_stage
	signoff run signoff/hht.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/ci/hht

# The aging revision's patched sources, their bad inputs, and its function
# at both levels as for the base.
.PHONY: ci-aging
ci-aging:
	$(MAKE) aging-lint aging-src-cases
	$(MAKE) aging-cases
	signoff run signoff/hht_stage.aging.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/ci/hht_stage.aging
	signoff run signoff/hht.aging.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/ci/hht.aging
	$(MAKE) bench-preload bench-preload-case REVISION=aging

# The top is held to its constraints on its synthesized netlist, which needs
# the partition's abstract.
ci-early:
	signoff run signoff/hht_stage.toml --early $(STAGE_RESULTS)/3_3_place_gp.odb --out build/ci/hht_stage.early
	$(MAKE) stage-place stage-abstract top-synth
	signoff run signoff/hht.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/ci/hht.early
