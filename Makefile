# Arlberg-STLB build
SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_OUT ?= build/signoff-ci

.PHONY: all test ci bench model early check-floorplan signoff clean

all: place

include flow/flow.mk
include flow/backend.mk
include checks.mk

# FUNCTION
bench:
	signoff run signoff/stlb.toml --only lock,design,bench --out build/signoff-bench

model:
	bash model/murphi/run.sh

# SIGN-OFF
# The whole run: every stage to the GDS, then the sign-off (recorded in runs/signoff.csv), the
# views and the project's own checks side by side (make -j 3 signoff).
.PHONY: signoff-run signoff-views signoff-checks
signoff: signoff-run signoff-views signoff-checks

# Its time and peak memory go to build/signoff_run.time, outside the folder that it empties
# (scripts/stage_times.py reads them).
signoff-run: final
	/usr/bin/time -f "%e %M" -o build/signoff_run.time signoff run signoff/stlb.toml -j $(THREADS) --record --out build/signoff/stlb

# The views take one session for each mode and corner, three at a time with two threads each.
signoff-views: final
	$(MAKE) -j 3 views FLOW_THREADS=2
	$(MAKE) check-views check-views-bad
	$(MAKE) compare-views
	$(MAKE) -j 3 compare-views-bad

signoff-checks: final
	$(MAKE) checks checks-bad check-floorplan check-floorplan-bad bench-bad

# RELEASE
# The sign-off command with the release bars. An open item fails.
.PHONY: release
release: final
	signoff run signoff/stlb.toml --release -j $(THREADS) --out build/signoff/release

# BENCH MUTANTS
# The bench must fail on each mutant in tests/cases (the kind 5 logic, and the refresh unit's
# compare that a mutant check left alive), each in a copy of the sources of its own, three at a
# time by default.
MUTANT_BUILD = build/mutants
MUTANT_JOBS ?= 3
MUTANT_THREADS ?= 4
MUTANTS = $(basename $(notdir $(wildcard tests/cases/kind5_mutant_*.patch tests/cases/refresh_mutant_*.patch)))
.PHONY: bench-bad $(addprefix bench-bad-,$(MUTANTS))
bench-bad:
	@test -n "$(MUTANTS)" || { echo "bench-bad: no mutant in tests/cases"; exit 1; }
	@$(MAKE) --no-print-directory -j $(MUTANT_JOBS) $(addprefix bench-bad-,$(MUTANTS))

$(addprefix bench-bad-,$(MUTANTS)): bench-bad-%:
	@$(PYTHON) scripts/copy_sources.py --out $(MUTANT_BUILD)/$* tests/cases/$*.patch > /dev/null
	@signoff run signoff/stlb-mutant.toml -D mutant=$* --only bench -j $(MUTANT_THREADS) \
	    --out $(MUTANT_BUILD)/$*.out > $(MUTANT_BUILD)/$*.log 2>&1; \
	if grep -q "^SIGNOFF PARTIAL" $(MUTANT_BUILD)/$*.log || ! grep -q "^FAIL  bench" $(MUTANT_BUILD)/$*.log; then \
	    cat $(MUTANT_BUILD)/$*.log; echo "bench-bad: the bench passed mutant $*"; exit 1; fi
	@echo "bench-bad: mutant $*: $$(grep -m1 -A1 '^FAIL  bench' $(MUTANT_BUILD)/$*.log | tail -1 | sed 's/^ *//')"

# CI
ci:
	bash .ci/test

test: ci

clean:
	rm -rf build/*
