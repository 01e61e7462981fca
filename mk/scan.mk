# Scan shift and four-state simulations

FLOW_HOME ?= /opt/orfs/flow
REVISION ?= base
SCAN_RESULTS ?= $(CURDIR)/build/flow/results/asap7
SCAN_BUILD ?= $(CURDIR)/build/scan/$(REVISION)
XPROP_BUILD ?= $(CURDIR)/build/xprop/$(REVISION)
SCAN_THREADS ?= 4

# Icarus gives the partition a true four-state run in a few minutes. The top
# is left to Verilator, which marks a bit unknown when two random starts
# disagree.
SCAN_STAGE_SIMULATOR ?= icarus
SCAN_TOP_SIMULATOR ?= verilator

.PHONY: scan-sim-stage scan-sim-top scan-sim-cut scan-sim-top-cut scan-sim-cases scan-models scan-odb-netlists xprop-sim xprop-case

# cell models from the typical Liberty of the three threshold flavours
SCAN_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS = $(foreach vt,LVT SLVT RVT,\
	$(SCAN_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(SCAN_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(SCAN_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(SCAN_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
	$(SCAN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
SCAN_CELLS = $(SCAN_BUILD)/asap7_cells.v
SCAN_MODELS = $(SCAN_CELLS) $(CURDIR)/tb/models/asap7_icg.sv $(CURDIR)/tb/models/asap7_physical.v \
	$(CURDIR)/rtl/models/fakeregfile_128x64.sv

# netlists and chain listings
SCAN_STAGE_NETLIST ?= $(SCAN_RESULTS)/hht_stage/$(REVISION)/6_final.v
SCAN_STAGE_LISTING ?= $(SCAN_RESULTS)/hht_stage/$(REVISION)/scan_chains.txt
SCAN_TOP_NETLIST ?= $(SCAN_RESULTS)/hht/$(REVISION)/6_final.v
SCAN_TOP_LISTING ?= $(SCAN_RESULTS)/hht/$(REVISION)/scan_chains.txt
SCAN_CUT_CASE ?= $(CURDIR)/tests/cases/scan_cut_hop.txt
SCAN_CASES = $(SCAN_CUT_CASE) $(CURDIR)/tests/cases/scan_length_moved_flop.txt \
	$(CURDIR)/tests/cases/scan_gate_enable_open.txt \
	$(CURDIR)/tests/cases/scan_count_dropped_flop.txt
SCAN_SIM = python3 $(CURDIR)/scripts/scan_sim.py --threads $(SCAN_THREADS) --models $(SCAN_MODELS)

scan-models: $(SCAN_CELLS)

$(SCAN_CELLS): $(SCAN_LIBS)
	@mkdir -p $(dir $@)
	@echo "scan: cell models from $(words $(SCAN_LIBS)) Liberty files"
	yosys -q -l $(SCAN_BUILD)/cells.log -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp"
	mv $@.tmp $@

scan-sim-stage: $(SCAN_CELLS)
	$(SCAN_SIM) --simulator $(SCAN_STAGE_SIMULATOR) --top hht_stage \
	  --netlist $(SCAN_STAGE_NETLIST) --listing $(SCAN_STAGE_LISTING) --work $(SCAN_BUILD)/hht_stage

scan-sim-top: $(SCAN_CELLS)
	$(SCAN_SIM) --simulator $(SCAN_TOP_SIMULATOR) --top hht \
	  --netlist $(SCAN_TOP_NETLIST) --listing $(SCAN_TOP_LISTING) \
	  --stage-netlist $(SCAN_STAGE_NETLIST) --stage-listing $(SCAN_STAGE_LISTING) --work $(SCAN_BUILD)/hht

# The partition check on a copy with one hop cut passes only when the check
# fails on that chain.
scan-sim-cut: $(SCAN_CELLS)
	$(SCAN_SIM) --simulator $(SCAN_STAGE_SIMULATOR) --top hht_stage \
	  --netlist $(SCAN_STAGE_NETLIST) --listing $(SCAN_STAGE_LISTING) \
	  --work $(SCAN_BUILD)/case_$(basename $(notdir $(SCAN_CUT_CASE))) --case $(SCAN_CUT_CASE)

# the same for one of the top's own chains
SCAN_TOP_CUT_CASE ?= $(CURDIR)/tests/cases/scan_top_cut_hop.txt
scan-sim-top-cut: $(SCAN_CELLS)
	$(SCAN_SIM) --simulator $(SCAN_TOP_SIMULATOR) --top hht \
	  --netlist $(SCAN_TOP_NETLIST) --listing $(SCAN_TOP_LISTING) \
	  --stage-netlist $(SCAN_STAGE_NETLIST) --stage-listing $(SCAN_STAGE_LISTING) \
	  --work $(SCAN_BUILD)/case_$(basename $(notdir $(SCAN_TOP_CUT_CASE))) --case $(SCAN_TOP_CUT_CASE)

# every bad-input case of the scan check
scan-sim-cases: $(SCAN_CELLS)
	for case in $(SCAN_CASES); do \
	  $(SCAN_SIM) --simulator $(SCAN_STAGE_SIMULATOR) --top hht_stage \
	    --netlist $(SCAN_STAGE_NETLIST) --listing $(SCAN_STAGE_LISTING) \
	    --work $(SCAN_BUILD)/case_$$(basename $$case .txt) --case $$case || exit 1; \
	done
	@echo "SCAN CASES PASS: every case failed the check as expected"

# Netlists of earlier databases (3_place by default), for runs before the
# routed netlists exist. A level whose database is missing is left out.
SCAN_ODB_STEM ?= 3_place
scan-odb-netlists:
	@mkdir -p $(SCAN_BUILD)
	for level in hht_stage hht; do \
	  odb=$(SCAN_RESULTS)/$$level/$(REVISION)/$(SCAN_ODB_STEM).odb; \
	  if [ -f $$odb ]; then \
	    echo "scan: netlist of $$odb"; \
	    echo "read_db $$odb; write_verilog $(SCAN_BUILD)/$${level}_$(SCAN_ODB_STEM).v" | \
	      openroad -no_init -no_splash -exit > $(SCAN_BUILD)/$${level}_$(SCAN_ODB_STEM).log 2>&1 || exit 1; \
	  else \
	    echo "scan: no $$odb"; \
	  fi; \
	done

# four-state run of the RTL top after reset
XPROP_RUN = python3 $(CURDIR)/tb/xprop/xprop_run.py
xprop-sim:
	$(XPROP_RUN) --work $(XPROP_BUILD)/hht

# The same run on copies of the RTL with a control register's reset removed
# passes only when the check fails on the output behind that register.
xprop-case:
	$(XPROP_RUN) --work $(XPROP_BUILD)/case_export --expect exp_valid \
	  --patch $(CURDIR)/tests/cases/xprop_export_valid_no_reset.patch
	$(XPROP_RUN) --work $(XPROP_BUILD)/case_busy --expect cfg_busy \
	  --patch $(CURDIR)/tests/cases/xprop_stage_busy_no_reset.patch
	@echo "XPROP CASES PASS: both patched copies failed the check"
