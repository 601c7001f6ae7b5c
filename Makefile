# Arlberg-STLB build
SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_OUT ?= build/signoff-ci

.PHONY: all test ci bench model early check-floorplan signoff clean

all: place

include flow/flow.mk

# FUNCTION
bench:
	signoff run signoff/stlb.toml --only lock,design,bench --out build/signoff-bench

model:
	bash model/murphi/run.sh

# CI
ci:
	bash .ci/test

test: ci

clean:
	rm -rf build/*
