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
# The whole run: every stage to GDS and the views, the sign-off command, then the project's own checks.
signoff: final views
	signoff run signoff/stlb.toml -j $(THREADS) --out build/signoff/stlb
	$(MAKE) checks checks-bad check-floorplan check-floorplan-bad

# CI
ci:
	bash .ci/test

test: ci

clean:
	rm -rf build/*
