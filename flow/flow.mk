FLOW_BUILD ?= build/stlb
FLOW_THREADS ?= 8
FLOW_MODES = func shift capture mbist
PYTHON ?= python3
export FLOW_BUILD FLOW_THREADS

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

FLOW_SETUP = flow/stlb/setup.tcl flow/lib/flow.tcl
# The flow reads the functional constraints, which source the shared files. The test modes'
# files are read only by the checks.
SDC_FILES = $(filter-out $(foreach mode,shift capture mbist,flow/stlb/sdc/$(mode).sdc),$(wildcard flow/stlb/sdc/*.sdc))
SYNTH_INPUTS = design.json $(RTL_FILES) flow/stlb/setup.tcl flow/lib/synth.tcl
FLOORPLAN_INPUTS = $(FLOW_SETUP) flow/lib/scan.tcl flow/stlb/floorplan.tcl flow/stlb/pdn.tcl
PLACE_INPUTS = $(FLOW_SETUP) flow/stlb/place.tcl $(SDC_FILES)

# A tool's output goes to its log, and the log's end is shown when it fails. Its time and peak
# memory go beside the log.
define run_logged
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "$(1) > $(2)"
	@/usr/bin/time -f "%e %M" -o $(2).time env $(1) > $(2) 2>&1 || { tail -n 30 $(2); echo "failed, see $(2)"; exit 1; }; \
	read seconds peak < $(2).time; echo "done in $${seconds%.*} s, peak $$(( peak / 1048576 )).$$(( peak % 1048576 * 10 / 1048576 )) GB"
endef

OPENROAD = openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)

.PHONY: synth floorplan place place-image ci-flow check-modes $(addprefix check-mode-,$(FLOW_MODES)) check-floorplan check-floorplan-bad check-modes-bad FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb

# STAMPS
# A stage's stamp holds the hashes of its inputs, and any setting in STAMP_EXTRA, and is
# rewritten only when they change,
# so a checkout laid down afresh does not rerun the flow.
$(FLOW_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS); $(if $(STAMP_EXTRA),echo "$(STAMP_EXTRA)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/synth.inputs: INPUTS = $(SYNTH_INPUTS)
$(FLOW_BUILD)/floorplan.inputs: INPUTS = $(FLOORPLAN_INPUTS)
$(FLOW_BUILD)/place.inputs: INPUTS = $(PLACE_INPUTS)

# STAGES
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.inputs
	$(call run_logged,yosys -c flow/lib/synth.tcl,$(FLOW_BUILD)/logs/1_synth.log)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/floorplan.inputs
	$(call run_logged,$(OPENROAD) flow/stlb/floorplan.tcl,$(FLOW_BUILD)/logs/2_floorplan.log)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/place.inputs
	$(call run_logged,$(OPENROAD) flow/stlb/place.tcl,$(FLOW_BUILD)/logs/3_place.log)

place-image: $(FLOW_BUILD)/3_place.odb
	$(OPENROAD) flow/lib/image.tcl > $(FLOW_BUILD)/logs/image.log 2>&1
	$(PYTHON_EXE) flow/lib/place_image.py $(FLOW_BUILD)/reports/3_place.boxes $(FLOW_BUILD)/reports/3_place.png

# CHECKS
# The four modes are checked side by side, two threads each.
check-modes: $(FLOW_BUILD)/3_place.odb
	@$(MAKE) -f flow/flow.mk --no-print-directory -j 4 $(addprefix check-mode-,$(FLOW_MODES))

$(addprefix check-mode-,$(FLOW_MODES)): check-mode-%:
	@CHECK_MODE=$* openroad -exit -no_init -no_splash -threads 2 scripts/check_modes.tcl \
	    > $(FLOW_BUILD)/logs/check_$*.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|OPEN|INFO|check_modes)" $(FLOW_BUILD)/logs/check_$*.log; exit $$status

check-floorplan: $(FLOW_BUILD)/3_place.odb
	@$(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|MISS|OPEN|check_floorplan)" $(FLOW_BUILD)/logs/check_floorplan.log; exit $$status

# Both checks must reject a bad input, and for the reason planted in it.
check-floorplan-bad: $(FLOW_BUILD)/3_place.odb
	@$(OPENROAD) tests/cases/floorplan_way2_west.tcl > $(FLOW_BUILD)/logs/case_way2_west.log 2>&1
	@if CHECK_DB=$(FLOW_BUILD)/case_way2_west.odb $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(FLOW_BUILD)/logs/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a floorplan whose way 2 faces west"; exit 1; fi
	@grep "^FAIL way 2 orientation" $(FLOW_BUILD)/logs/check_floorplan_bad.log
	@echo "check_floorplan rejected the bad floorplan"
	@if PENDING_FILE=tests/cases/pending_utilization_stale $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(FLOW_BUILD)/logs/check_floorplan_pending.log 2>&1; then \
	    echo "check_floorplan passed a pending row whose utilization figure is not the measured one"; exit 1; fi
	@grep -E "^FAIL planned utilization .*(pending row gives another figure|no pending row)" $(FLOW_BUILD)/logs/check_floorplan_pending.log
	@echo "check_floorplan rejected the stale pending row"

check-modes-bad: $(FLOW_BUILD)/3_place.odb
	@if CHECK_MODE=func CHECK_SDC=tests/cases/func_unmatched_name.sdc $(OPENROAD) scripts/check_modes.tcl \
	        > $(FLOW_BUILD)/logs/check_modes_bad.log 2>&1; then \
	    echo "check_modes passed an SDC with a name that matches nothing"; exit 1; fi
	@grep "^FAIL func every name" $(FLOW_BUILD)/logs/check_modes_bad.log
	@echo "check_modes rejected the bad SDC"

ci-flow: check-modes check-floorplan
