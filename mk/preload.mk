# Preload runs of the bench

# Runs that preload SRAM rows need tb/preload/hht_preload.sv, which writes the
# SRAM models through the hierarchy. signoff builds the bench without it and
# flattens the RTL for its mutants, so these runs are built and run here.
PRELOAD_BUILD ?= $(CURDIR)/build/preload/$(REVISION)
PRELOAD_THREADS ?= 2
PRELOAD_SECONDS ?= 300
PRELOAD_PERIOD_NS = 0.943

ifeq ($(REVISION),aging)
PRELOAD_ROOT ?= $(AGING_SRC)
PRELOAD_RUNS ?= aging_age aging_repeat aging_walk aging_saturate
PRELOAD_PLUSARGS = +cases=$(AGING_SRC)/tests/cases/
PRELOAD_CASE_PATCH ?= $(CURDIR)/tests/cases/aging_saturate_count_wraps.patch
PRELOAD_CASE_EXPECT ?= ^bench-preload: aging_saturate FAIL
else
PRELOAD_ROOT ?= $(CURDIR)
PRELOAD_RUNS ?= saturate
PRELOAD_PLUSARGS =
PRELOAD_CASE_PATCH ?= $(CURDIR)/tests/cases/saturate_count_wraps.patch
PRELOAD_CASE_EXPECT ?= ^bench-preload: saturate FAIL
endif

.PHONY: bench-preload bench-preload-sources bench-preload-run bench-preload-case

# The aging copy and its cases come from make aging-src, and the preload
# runs' own cases are written into it here, because aging-cases writes only
# the runs of the aging design file.
bench-preload-sources:
ifeq ($(REVISION),aging)
	$(MAKE) --no-print-directory aging-src
	@echo "bench-preload: writing the cases of $(PRELOAD_RUNS) into $(AGING_SRC)/tests/cases"
	cd $(AGING_SRC) && python3 model/gen_cases.py --revision aging --out tests/cases --only $(PRELOAD_RUNS)
endif

bench-preload: bench-preload-sources
	@$(MAKE) --no-print-directory bench-preload-run

# Build the bench with the preload module, as signoff builds its bench, and
# pass each run whose last line is BENCH PASS with no error before it.
PRELOAD_SOURCES = $(PRELOAD_ROOT)/rtl/models/fakeregfile_128x64.sv $(CURDIR)/tb/models/asap7_icg.sv \
	$(shell python3 $(PRELOAD_ROOT)/scripts/sources.py hht) \
	$(PRELOAD_ROOT)/tb/hht_tb.sv $(PRELOAD_ROOT)/tb/preload/hht_preload.sv

bench-preload-run:
	@rm -rf $(PRELOAD_BUILD)/obj $(PRELOAD_BUILD)/logs
	@mkdir -p $(PRELOAD_BUILD)/logs
	@echo "bench-preload: building hht_tb with the preload module from $(PRELOAD_ROOT)"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module hht_tb --build-jobs $(PRELOAD_THREADS) \
	  --Mdir $(PRELOAD_BUILD)/obj -o bench $(PRELOAD_SOURCES) >$(PRELOAD_BUILD)/logs/build.log 2>&1 \
	  || { tail -20 $(PRELOAD_BUILD)/logs/build.log; echo "FAIL: bench-preload, the bench does not build"; exit 1; }
	@passed=0; failed=""; \
	for run in $(PRELOAD_RUNS); do \
	  log=$(PRELOAD_BUILD)/logs/$$run.log; \
	  echo "bench-preload: running +test=$$run"; \
	  timeout $(PRELOAD_SECONDS) $(PRELOAD_BUILD)/obj/bench +verilator+seed+1 +test=$$run $(PRELOAD_PLUSARGS) \
	    +period_ns=$(PRELOAD_PERIOD_NS) >$$log 2>&1; status=$$?; \
	  last=$$(grep '^BENCH ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	    && ! grep -q -e '^BENCH FAIL' -e '%Error' -e 'ERROR' $$log; then \
	    echo "bench-preload: $$run PASS"; passed=$$((passed + 1)); \
	  else \
	    grep -m 5 -e 'ERROR' -e '%Error' -e 'watchdog' $$log; \
	    echo "bench-preload: $$run FAIL (exit $$status, log $$log)"; failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "FAIL: bench-preload $(REVISION), $$passed of $(words $(PRELOAD_RUNS)) runs passed, failed:$$failed"; exit 1; \
	fi; \
	echo "PASS: bench-preload $(REVISION), $$passed of $(words $(PRELOAD_RUNS)) runs passed"

# Run the preload check on a copy of the sources with a count that wraps
# instead of saturating. The case passes only when the check fails.
bench-preload-case: bench-preload-sources
	@echo "bench-preload-case: $(notdir $(PRELOAD_CASE_PATCH)) on a copy of $(PRELOAD_ROOT)"
	@rm -rf $(PRELOAD_BUILD)/case
	@mkdir -p $(PRELOAD_BUILD)/case/src/scripts
	@cp -R $(PRELOAD_ROOT)/rtl $(PRELOAD_ROOT)/tb $(PRELOAD_ROOT)/designs $(PRELOAD_BUILD)/case/src/
	@cp $(PRELOAD_ROOT)/scripts/sources.py $(PRELOAD_BUILD)/case/src/scripts/
	@patch -p1 -d $(PRELOAD_BUILD)/case/src --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- \
	  -i $(PRELOAD_CASE_PATCH) >/dev/null || { echo "FAIL: $(PRELOAD_CASE_PATCH) does not apply"; exit 1; }
	@python3 scripts/expect_failure.py --name bench_preload_$(REVISION) --expect '$(PRELOAD_CASE_EXPECT)' \
	  --log $(PRELOAD_BUILD)/case/check.log -- \
	  $(MAKE) --no-print-directory bench-preload-run PRELOAD_ROOT=$(PRELOAD_BUILD)/case/src PRELOAD_BUILD=$(PRELOAD_BUILD)/case
