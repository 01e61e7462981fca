# Hand-off views

VIEWS_DIR ?= $(CURDIR)/build/views/$(REVISION)
VIEWS_WORK ?= $(CURDIR)/build/views_work/$(REVISION)
VIEWS_RECORDS = $(VIEWS_WORK)/records
VIEWS_THREADS ?= 4
VIEWS_SIGNOFF_STAGE ?= $(CURDIR)/build/signoff/$(REVISION)/hht_stage
VIEWS_SIGNOFF_TOP ?= $(CURDIR)/build/signoff/$(REVISION)/hht
VIEWS_ABSTRACT_LOGS ?= $(WORK_HOME)/logs/asap7/hht_stage/$(REVISION)
VIEWS = python3 $(CURDIR)/scripts/views_manifest.py

.PHONY: views views-stage views-top views-top-models views-cases

# Remove the old manifest first, because a failed run must not leave a
# folder that looks complete.
views:
	@echo "views: revision $(REVISION) into $(VIEWS_DIR)"
	rm -f $(VIEWS_DIR)/MANIFEST.txt
	$(MAKE) --no-print-directory views-stage
	$(MAKE) --no-print-directory views-top
	$(VIEWS) write --views $(VIEWS_DIR) --records $(VIEWS_RECORDS) --revision $(REVISION)

# partition
stage_views = $(VIEWS_DIR)/hht_stage
views_copy = $(VIEWS) copy --records $(VIEWS_RECORDS)

views-stage:
	@echo "views: hht_stage"
	rm -rf $(stage_views) $(VIEWS_RECORDS)/hht_stage
	$(VIEWS) signoff --out $(VIEWS_SIGNOFF_STAGE) --odb $(STAGE_RESULTS)/6_final.odb

# copy the abstract, one corner a session
	$(views_copy) $(STAGE_RESULTS)/hht_stage.lef $(stage_views)/hht_stage.lef --writer "make stage-abstract" \
	  --newer-than $(STAGE_RESULTS)/6_final.odb --abstract-log $(VIEWS_ABSTRACT_LOGS)/abstract_slow.log
	$(views_copy) $(STAGE_RESULTS)/hht_stage_slow.lib $(stage_views)/hht_stage_ss.lib --writer "make stage-abstract" \
	  --newer-than $(STAGE_RESULTS)/6_final.odb --abstract-log $(VIEWS_ABSTRACT_LOGS)/abstract_slow.log \
	  --note "slow corner alone, with the flow's 6_final.spef"
	$(views_copy) $(STAGE_RESULTS)/hht_stage_typical.lib $(stage_views)/hht_stage_tt.lib --writer "make stage-abstract" \
	  --newer-than $(STAGE_RESULTS)/6_final.odb --abstract-log $(VIEWS_ABSTRACT_LOGS)/abstract_typical.log \
	  --note "typical corner alone, with the flow's 6_final.spef"
	$(views_copy) $(STAGE_RESULTS)/hht_stage_fast.lib $(stage_views)/hht_stage_ff.lib --writer "make stage-abstract" \
	  --newer-than $(STAGE_RESULTS)/6_final.odb --abstract-log $(VIEWS_ABSTRACT_LOGS)/abstract_fast.log \
	  --note "fast corner alone, with the flow's 6_final.spef"

# copy layout and netlist
	$(views_copy) $(STAGE_RESULTS)/6_final.gds $(stage_views)/hht_stage.gds --writer "make stage-finish"
	$(views_copy) $(STAGE_RESULTS)/6_final.v $(stage_views)/hht_stage.v --writer "make stage-finish"

# copy the parasitics that sign-off extracted
	for corner in SS TT FF; do \
	  $(views_copy) $(VIEWS_SIGNOFF_STAGE)/parasitics/$$corner.spef $(stage_views)/hht_stage_$$(echo $$corner | tr A-Z a-z).spef \
	    --writer "make signoff-stage" --signoff $(VIEWS_SIGNOFF_STAGE) --odb $(STAGE_RESULTS)/6_final.odb || exit 1; \
	done

# copy each mode's constraints as committed
	$(views_copy) constraints/hht_stage.func.sdc $(stage_views)/hht_stage.func.sdc --writer "the checkout"
	$(views_copy) constraints/hht_stage.shift.sdc $(stage_views)/hht_stage.shift.sdc --writer "the checkout"
	$(views_copy) constraints/common.sdc $(stage_views)/common.sdc --writer "the checkout" \
	  --note "sourced by both modes as constraints/common.sdc"

# top
top_views = $(VIEWS_DIR)/hht
top_models = $(VIEWS_WORK)/hht
top_model_note = functional constraints without port drivers, clock source latency 0

views-top:
	@echo "views: hht"
	rm -rf $(top_views) $(VIEWS_RECORDS)/hht
	$(VIEWS) signoff --out $(VIEWS_SIGNOFF_TOP) --odb $(TOP_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory views-top-models

# copy the abstract written above
	$(views_copy) $(top_models)/hht.lef $(top_views)/hht.lef --writer "scripts/views_top.tcl in make views" \
	  --made-from $(TOP_RESULTS)/6_final.odb
	$(views_copy) $(top_models)/hht_slow.lib $(top_views)/hht_ss.lib --writer "scripts/views_top.tcl in make views" \
	  --made-from $(TOP_RESULTS)/6_final.odb --made-from $(VIEWS_SIGNOFF_TOP)/parasitics/SS.spef \
	  --made-from $(STAGE_RESULTS)/hht_stage_slow.lib --note "slow corner alone, $(top_model_note)"
	$(views_copy) $(top_models)/hht_typical.lib $(top_views)/hht_tt.lib --writer "scripts/views_top.tcl in make views" \
	  --made-from $(TOP_RESULTS)/6_final.odb --made-from $(VIEWS_SIGNOFF_TOP)/parasitics/TT.spef \
	  --made-from $(STAGE_RESULTS)/hht_stage_typical.lib --note "typical corner alone, $(top_model_note)"
	$(views_copy) $(top_models)/hht_fast.lib $(top_views)/hht_ff.lib --writer "scripts/views_top.tcl in make views" \
	  --made-from $(TOP_RESULTS)/6_final.odb --made-from $(VIEWS_SIGNOFF_TOP)/parasitics/FF.spef \
	  --made-from $(STAGE_RESULTS)/hht_stage_fast.lib --note "fast corner alone, $(top_model_note)"

# copy layout and netlist
	$(views_copy) $(TOP_RESULTS)/6_final.gds $(top_views)/hht.gds --writer "make top-finish" \
	  --note "with the six partitions' layout merged"
	$(views_copy) $(TOP_RESULTS)/6_final.v $(top_views)/hht.v --writer "make top-finish" \
	  --note "instantiates hht_stage, whose netlist is hht_stage/hht_stage.v"

# copy the parasitics that sign-off extracted
	for corner in SS TT FF; do \
	  $(views_copy) $(VIEWS_SIGNOFF_TOP)/parasitics/$$corner.spef $(top_views)/hht_$$(echo $$corner | tr A-Z a-z).spef \
	    --writer "make signoff-top" --signoff $(VIEWS_SIGNOFF_TOP) --odb $(TOP_RESULTS)/6_final.odb || exit 1; \
	done

# copy each mode's constraints as committed
	$(views_copy) constraints/hht.func.sdc $(top_views)/hht.func.sdc --writer "the checkout"
	$(views_copy) constraints/hht.shift.sdc $(top_views)/hht.shift.sdc --writer "the checkout"
	$(views_copy) constraints/common.sdc $(top_views)/common.sdc --writer "the checkout" \
	  --note "sourced by both modes as constraints/common.sdc"

# Write the top's Liberty and LEF one corner a session, on the partition
# views that the top was routed with. The top's flow settings have no
# typical corner, so its Liberty list is given here.
views-top-models:
	rm -rf $(top_models)
	@mkdir -p $(top_models) $(VIEWS_WORK)/logs
	for pair in slow:SS typical:TT fast:FF; do \
	  corner=$${pair%:*}; \
	  spef=$(VIEWS_SIGNOFF_TOP)/parasitics/$${pair#*:}.spef; \
	  test -f $(STAGE_RESULTS)/hht_stage_$$corner.lib \
	    || { echo "views: FAIL: $(STAGE_RESULTS)/hht_stage_$$corner.lib is missing; it comes from make stage-abstract" >&2; exit 1; }; \
	  echo "views: hht at the $$corner corner"; \
	  $(TOP_FLOW) DONT_USE_CELLS="$(DONT_USE)" $(FINAL_VT) NUM_CORES=$(VIEWS_THREADS) CORNERS=$$corner \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(STAGE_RESULTS)/hht_stage_typical.lib' \
	    VIEWS_CORNER=$$corner VIEWS_ODB=$(TOP_RESULTS)/6_final.odb VIEWS_SPEF=$$spef VIEWS_OUT=$(top_models) \
	    LOG_DIR=$(VIEWS_WORK)/logs RUN_SCRIPT=$(CURDIR)/scripts/views_top.tcl RUN_LOG_NAME_STEM=views_top_$$corner run \
	    || { echo "views: FAIL: the top's $$corner session stopped, log $(VIEWS_WORK)/logs/views_top_$$corner.log" >&2; exit 1; }; \
	done

# Run the views on one missing or wrong input a case, into a scratch folder.
# A case passes only when the target stops with its expected message.
VIEWS_CASES = $(CURDIR)/build/views_work/cases
views_case = python3 scripts/expect_failure.py --name views_$(1) --expect '$(2)' --log $(VIEWS_CASES)/$(1).log -- \
  $(MAKE) --no-print-directory VIEWS_DIR=$(VIEWS_CASES)/$(1)/views VIEWS_WORK=$(VIEWS_CASES)/$(1)/work

views-cases:
	rm -rf $(VIEWS_CASES)
	mkdir -p $(VIEWS_CASES)/no_parasitics $(VIEWS_CASES)/other_database/parasitics $(VIEWS_CASES)/placed_abstract

# expect a revision that was never built
	$(call views_case,missing_database,^views: FAIL: build/flow/results/asap7/hht_stage/unbuilt/6_final.odb is missing) \
	  REVISION=unbuilt views

# expect a signoff run without parasitics
	cp $(VIEWS_SIGNOFF_STAGE)/report.json $(VIEWS_CASES)/no_parasitics/
	$(call views_case,no_parasitics,^views: FAIL: .*/no_parasitics/parasitics/SS.spef is missing) \
	  REVISION=base VIEWS_SIGNOFF_STAGE=$(VIEWS_CASES)/no_parasitics views-stage

# expect a signoff run of another database
	cp tests/cases/views_other_database.json $(VIEWS_CASES)/other_database/report.json
	for corner in SS TT FF; do echo '*SPEF "IEEE 1481-1998"' >$(VIEWS_CASES)/other_database/parasitics/$$corner.spef; done
	$(call views_case,other_database,^views: FAIL: the signoff run in .*other_database judged another 6_final.odb) \
	  REVISION=base VIEWS_SIGNOFF_STAGE=$(VIEWS_CASES)/other_database views-stage

# expect an abstract of the placed partition
	cp tests/cases/views_abstract_placed.log $(VIEWS_CASES)/placed_abstract/abstract_slow.log
	$(call views_case,placed_abstract,^views: FAIL: hht_stage.lef was written from 3_place.odb) \
	  REVISION=base VIEWS_ABSTRACT_LOGS=$(VIEWS_CASES)/placed_abstract views-stage
	@echo "PASS: 4 views cases failed as expected"
