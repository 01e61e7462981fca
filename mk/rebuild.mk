# Rebuild comparison: a level's results and sign-off report against an
# earlier build of the same revision (REBUILD_BEFORE names its build folder,
# whose flow/results and signoff trees are read as this tree's).

REBUILD_BEFORE ?=
REBUILD_LEVELS ?= hht_stage hht
.PHONY: rebuild-compare rebuild-compare-case

rebuild-compare:
	@test -n "$(REBUILD_BEFORE)" || { echo "FAIL: REBUILD_BEFORE names no earlier build folder"; exit 1; }
	@status=0; for level in $(REBUILD_LEVELS); do \
	  echo "== $$level, $(REVISION): $(REBUILD_BEFORE) against build/"; \
	  python3 scripts/compare_builds.py \
	    --before $(REBUILD_BEFORE)/flow/results/asap7/$$level/$(REVISION) --after $(RESULTS)/$$level/$(REVISION) \
	    --before-report $(REBUILD_BEFORE)/signoff/$(REVISION)/$$level/report.json \
	    --after-report build/signoff/$(REVISION)/$$level/report.json || status=1; \
	done; exit $$status

# the comparison on a small build with one cell moved by one site
rebuild-compare-case:
	@rm -rf build/checks/cases/compare_moved && mkdir -p build/checks/cases/compare_moved
	@cp tests/cases/compare_builds/* build/checks/cases/compare_moved/
	@sed -i -f tests/cases/compare_moved_cell.sed build/checks/cases/compare_moved/6_final.def
	@! cmp -s tests/cases/compare_builds/6_final.def build/checks/cases/compare_moved/6_final.def \
	  || { echo "FAIL: case compare_moved, the edit matched nothing"; exit 1; }
	@python3 scripts/compare_builds.py --before tests/cases/compare_builds --after tests/cases/compare_builds \
	  >build/checks/cases/compare_same.log || { cat build/checks/cases/compare_same.log; echo "FAIL: case compare_same, equal builds differ"; exit 1; }
	@python3 scripts/expect_failure.py --name compare_moved --expect '^DIFFERENT layout components: 1 changed' \
	  --log build/checks/cases/compare_moved.log -- \
	  python3 scripts/compare_builds.py --before tests/cases/compare_builds --after build/checks/cases/compare_moved
	@echo "PASS: the rebuild comparison failed on the moved cell as expected"
