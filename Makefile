# Arlberg-STLB build
SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_OUT ?= build/signoff-ci

.PHONY: all test ci bench model early check-floorplan signoff clean

all: place

include flow/flow.mk
include flow/backend.mk
include checks.mk
include eco/eco1.mk

# FUNCTION
bench:
	signoff run signoff/stlb.toml --only lock,design,bench --out build/signoff-bench

model:
	bash model/murphi/run.sh

# SIGN-OFF
# The whole run: release 1.0.1's stages to GDS, then its sign-off (recorded in runs/signoff.csv),
# views and the project's own checks side by side; then the release 1.1 ECO on that database,
# with its own sign-off, views and checks (make -j 3 signoff). The ECO starts only when the first
# part is done, since its route and the first sign-off would not fit in memory together.
.PHONY: signoff-1.0.1 signoff-run signoff-views signoff-checks signoff-eco1
signoff: signoff-1.0.1
	$(MAKE) --no-print-directory eco1
	$(MAKE) --no-print-directory -j 3 eco1-signoff eco1-views-all eco1-checks

signoff-1.0.1: signoff-run signoff-views signoff-checks

# Its time and peak memory go to build/signoff_run.time, outside the folder that it empties
# (scripts/stage_times.py reads them).
signoff-run: final
	/usr/bin/time -f "%e %M" -o build/signoff_run.time signoff run signoff/stlb.toml -j $(THREADS) --record --out build/signoff/stlb

# The views take one session for each mode and corner, three at a time with two threads each.
signoff-views: final
	$(MAKE) -j 3 views-1.0.1 FLOW_THREADS=2
	$(MAKE) check-views check-views-bad
	$(MAKE) compare-views
	$(MAKE) -j 3 compare-views-bad

signoff-checks: final
	$(MAKE) checks checks-bad check-floorplan check-floorplan-bad

# The bad abstract is made from the ECO's views, so its case runs after them, not beside them.
.PHONY: eco1-views-all
eco1-views-all: eco1
	$(MAKE) --no-print-directory eco1-views
	$(MAKE) --no-print-directory eco1-views-bad

# VIEWS
# The views that ship are the ECO's (build/eco1/views, make views). Release 1.0.1's are made in
# build/views by make views-1.0.1, and the ECO's abstract is compared with them.
.PHONY: views-1.0.1 view-files
views-1.0.1: view-files

view-files: $(addprefix $(VIEWS_DIR)/,stlb.gds stlb.lef $(VIEW_MODELS) stlb_chip.sdc stlb.v \
	$(foreach mode,$(FLOW_MODES),stlb_$(mode).sdc) stlb_ss.spef stlb_ff.spef stlb_test_note.rst scan_chains.txt)

# RELEASE
# The sign-off command with the release bars: release 1.1 on the ECO's database (make release),
# and release 1.0.1 on the frozen design's. An open item fails.
.PHONY: release release-1.0.1
release-1.0.1: final
	signoff run signoff/stlb.toml --release -j $(THREADS) --out build/signoff/release

# CI
ci:
	bash .ci/test

test: ci

clean:
	rm -rf build/*
