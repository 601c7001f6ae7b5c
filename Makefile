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
# The whole run: every stage to GDS, then the sign-off command (recorded in runs/signoff.csv),
# the views and the project's own checks, which all read the final database and can run side
# by side (make -j 3 signoff).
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
	$(MAKE) checks checks-bad check-floorplan check-floorplan-bad

# RELEASE
# The sign-off command with the release bars on the final database: an open item fails.
.PHONY: release
release: final
	signoff run signoff/stlb.toml --release -j $(THREADS) --out build/signoff/release

# CI
ci:
	bash .ci/test

test: ci

clean:
	rm -rf build/*
