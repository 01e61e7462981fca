# Aging revision sources

AGING_DIR = $(CURDIR)/build/aging
AGING_SRC = $(AGING_DIR)/src
AGING_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: aging-src aging-cases aging-lint

# Copy the frozen sources and apply every ECO patch to the copy. With no fuzz
# allowed, a hunk whose context has moved away from the base stops the build.
aging-src:
	@echo "aging-src: copying the base sources to $(AGING_SRC)"
	rm -rf $(AGING_SRC)
	mkdir -p $(AGING_SRC)/tests $(AGING_SRC)/scripts
	cp -R rtl model tb designs $(AGING_SRC)/
	cp -R tests/cases $(AGING_SRC)/tests/
	cp scripts/sources.py $(AGING_SRC)/scripts/
	rm -rf $(AGING_SRC)/model/__pycache__
	@for patch in $(AGING_PATCHES); do \
	  echo "aging-src: applying $$patch"; \
	  patch -p1 -d $(AGING_SRC) --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
	    -i $(CURDIR)/$$patch || { echo "FAIL: $$patch does not apply to the base sources"; exit 1; }; \
	done
	@echo "aging-src: $(words $(AGING_PATCHES)) patches applied"

# bench cases of the aging runs, written by the patched model
AGING_CASES ?= $(shell python3 -c 'import json; print(*[arg.split()[0].removeprefix("+test=") \
  for arg in json.load(open("designs/hht.aging.json"))["bench"]["plusargs"]])')

aging-cases: aging-src
	@echo "aging-cases: $(AGING_CASES)"
	cd $(AGING_SRC) && python3 model/gen_cases.py --revision aging --out tests/cases --only $(AGING_CASES)

# Verilator lint of the patched RTL, and an Icarus build of it with the bench.
# The kit's clock gate and the SRAM come from their simulation models, which
# are kept out of the lint. COMBDLY is waived on a line of its own, because
# a waiver of the whole file leaves it on.
AGING_MODELS = $(AGING_SRC)/rtl/models/fakeregfile_128x64.sv $(AGING_SRC)/tb/models/asap7_icg.sv

# The design file names the default copy, so another AGING_DIR is put in its place.
AGING_RTL = $(subst $(CURDIR)/build/aging/src/,$(AGING_SRC)/,$(shell python3 scripts/sources.py hht.aging))

aging-lint: aging-src
	@echo "aging-lint: verilator lint of hht"
	printf '`verilator_config\nlint_off -file "$(AGING_SRC)/*/models/*"\nlint_off -rule COMBDLY -file "$(AGING_SRC)/*/models/*"\n' \
	  >$(AGING_DIR)/lint.vlt
	verilator --lint-only -Wall --top-module hht $(AGING_DIR)/lint.vlt \
	  $(AGING_RTL) $(AGING_MODELS)
	@echo "aging-lint: icarus build of hht_tb"
	iverilog -g2012 -s hht_tb -o $(AGING_DIR)/hht_tb.vvp \
	  $(AGING_RTL) $(AGING_MODELS) $(AGING_SRC)/tb/hht_tb.sv
	@echo "PASS: aging-lint"

# Bad inputs: a patch that applies only with fuzz, one that is rejected, and
# one that leaves an unused signal for the lint.
AGING_CASE_DIR = $(CURDIR)/build/aging_cases

.PHONY: aging-src-cases
aging-src-cases:
	@mkdir -p $(AGING_CASE_DIR)
	@python3 scripts/expect_failure.py --name aging_rtl_fuzz --expect 'FAIL: .*aging_rtl_fuzz.patch does not apply' \
	  --log $(AGING_CASE_DIR)/rtl_fuzz.log -- $(MAKE) --no-print-directory aging-src AGING_DIR=$(AGING_CASE_DIR)/fuzz \
	  AGING_PATCHES="$(filter-out eco/rtl.patch,$(AGING_PATCHES)) tests/cases/aging_rtl_fuzz.patch"
	@python3 scripts/expect_failure.py --name aging_rtl_reject --expect 'FAIL: .*aging_rtl_reject.patch does not apply' \
	  --log $(AGING_CASE_DIR)/rtl_reject.log -- $(MAKE) --no-print-directory aging-src AGING_DIR=$(AGING_CASE_DIR)/reject \
	  AGING_PATCHES="$(AGING_PATCHES) tests/cases/aging_rtl_reject.patch"
	@python3 scripts/expect_failure.py --name aging_lint_unused --expect '%Warning-UNUSED' \
	  --log $(AGING_CASE_DIR)/lint_unused.log -- $(MAKE) --no-print-directory aging-lint AGING_DIR=$(AGING_CASE_DIR)/lint \
	  AGING_PATCHES="$(AGING_PATCHES) tests/cases/aging_lint_unused.patch"
	@echo "PASS: 3 aging source cases failed as expected"
