# RELEASE 1.1 ECO: INVALIDATION KIND 5
# The frozen design is built in build/stlb. The ECO patches a copy of its sources, synthesises
# the copy, brings the changed cones into release 1.0.1's final database and runs the flow's ECO
# sessions, route and final stage on it in build/eco1.
ECO1_BUILD = build/eco1
ECO1_FIRST = $(ECO1_BUILD)/first
FROZEN_BUILD = build/stlb
ECO1_SRC = $(ECO1_BUILD)/src
ECO1_PATCHES = eco/eco1/rtl.patch eco/eco1/bench.patch
ECO1_VIEWS = $(ECO1_BUILD)/views
# Instances of the modules that the RTL patch changes; only their registers may change.
ECO1_SCOPE = u_inval. u_lookup. u_tap. g_way[

# The sub-makes below run the flow's own rules in the ECO's folder, without these.
ifeq ($(filter $(ECO1_BUILD) $(ECO1_FIRST),$(FLOW_BUILD)),)

.PHONY: eco1-src eco1-synth eco1-edit eco1 eco1-views eco1-views-bad eco1-signoff eco1-release eco1-checks eco1-bench

eco1-src: $(ECO1_SRC)/design.json
eco1-synth: $(ECO1_BUILD)/1_synth.v
eco1-edit: $(ECO1_FIRST)/6_route.odb
eco1: $(ECO1_BUILD)/6_final.gds $(ECO1_BUILD)/stlb_route.png $(ECO1_BUILD)/eco1_cells.png $(ECO1_BUILD)/1_synth_eco.v

# STAMPS
# As the flow's: a step is redone when the content of its inputs changes.
$(ECO1_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ECO1_SOURCE_FILES = design.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.sv) $(ECO1_PATCHES) eco/copy_sources.py
$(ECO1_BUILD)/src.inputs: INPUTS = $(ECO1_SOURCE_FILES)
$(ECO1_BUILD)/synth.inputs: INPUTS = design.json $(RTL_FILES) eco/eco1/rtl.patch flow/stlb/setup.tcl flow/lib/synth.tcl
$(ECO1_BUILD)/edits.inputs: INPUTS = eco/cones.py
$(ECO1_BUILD)/edit.inputs: INPUTS = $(BACKEND_SETUP) flow/lib/eco.tcl flow/lib/parasitics.tcl eco/apply_cones.tcl

# PATCHED SOURCES
$(ECO1_SRC)/design.json: $(ECO1_BUILD)/src.inputs
	$(PYTHON) eco/copy_sources.py --out $(ECO1_SRC) $(ECO1_PATCHES)

# SYNTHESIS
# The frozen design's own script, on the patched copy.
ECO1_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed 's|[^ ]*|$(ECO1_SRC)/&|g')
# The copy is remade when the bench patch changes too, so synthesis waits for it only by order.
$(ECO1_BUILD)/1_synth.v: $(ECO1_BUILD)/synth.inputs | $(ECO1_SRC)/design.json
	$(call run_logged_eco1,RTL_FILES="$(ECO1_RTL_FILES)" FLOW_BUILD=$(ECO1_BUILD) yosys -c flow/lib/synth.tcl,$(ECO1_BUILD)/logs/1_synth.log)

# CONES
# The changed registers and their new cones, from the frozen and the patched synthesis. The
# report gives the size of the change before the database is touched. The list keeps its date
# when its content is the same, so that the edit is not redone.
$(ECO1_BUILD)/edits.txt: $(FROZEN_BUILD)/1_synth.v $(ECO1_BUILD)/1_synth.v $(ECO1_BUILD)/edits.inputs
	$(PYTHON) eco/cones.py $(FROZEN_BUILD)/1_synth.v $(ECO1_BUILD)/1_synth.v --lib-dir $(KIT_DIR)/lib/NLDM \
	    --scope $(ECO1_SCOPE) --edits $@.new --report $(ECO1_BUILD)/reports/cones.txt
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# GOLDEN NETLIST
# The frozen synthesis with the same edit: the netlist that the ECO's layout must equal. The
# patched synthesis itself names and merges registers of the unchanged modules another way
# (the relocation engine's candidate store, duplicated head pointers), so it cannot be paired
# with the layout register by register.
$(ECO1_BUILD)/1_synth_eco.v: $(FROZEN_BUILD)/1_synth.v $(ECO1_BUILD)/edits.txt eco/apply_cones_netlist.py
	$(PYTHON) eco/apply_cones_netlist.py $(FROZEN_BUILD)/1_synth.v $(ECO1_BUILD)/edits.txt \
	    --lib-dir $(KIT_DIR)/lib/NLDM --prefix eco1 --out $@

# DATABASE EDIT
# The stages after it are removed, so that the sub-makes below run them again on the new database.
$(ECO1_FIRST)/6_route.odb: $(FROZEN_BUILD)/6_final.odb $(ECO1_BUILD)/edits.txt $(ECO1_BUILD)/edit.inputs
	rm -f $(ECO1_FIRST)/6_eco_start.spef $(ECO1_FIRST)/6_eco*.odb $(ECO1_BUILD)/6_route.odb
	@mkdir -p $(ECO1_FIRST)
	cp $(FROZEN_BUILD)/scan_chains.txt $(FROZEN_BUILD)/test_note.rst $(ECO1_FIRST)/
	$(call run_logged_eco1,FLOW_BUILD=$(ECO1_FIRST) ECO_START=$(FROZEN_BUILD)/6_final.odb ECO_EDITS=$(ECO1_BUILD)/edits.txt \
	    ECO_PREFIX=eco1 $(OPENROAD) eco/apply_cones.tcl,$(ECO1_FIRST)/logs/6_eco1_edit.log)

# FIRST ROUND
# The flow's ECO sessions and ECO route, in a folder of their own; the edited database stands for
# the routed one. The new nets have no wires in those sessions, so their delays are not seen.
$(ECO1_FIRST)/6_eco.odb: $(ECO1_FIRST)/6_route.odb
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_FIRST) -o $(ECO1_FIRST)/6_route.odb $@

# SECOND ROUND AND FINAL STAGE
# The same sessions again on the routed first round, which repair what the routed new nets
# show (in the first build, setup -55 ps at SS on two ways' kill registers), then the ECO
# route, its marker round and the final stage.
$(ECO1_BUILD)/6_route.odb: $(ECO1_FIRST)/6_eco.odb
	rm -f $(ECO1_BUILD)/6_eco_start.spef $(ECO1_BUILD)/6_eco*.odb $(ECO1_BUILD)/6_final.*
	cp $(ECO1_FIRST)/scan_chains.txt $(ECO1_FIRST)/test_note.rst $(ECO1_BUILD)/
	cp $< $@

# One sub-make makes both files: a grouped target (&:), since with two plain targets a parallel
# make ran this recipe twice at once, and the two sub-makes raced on the same stamps.
$(ECO1_BUILD)/6_final.gds $(ECO1_BUILD)/stlb_route.png &: $(ECO1_BUILD)/6_route.odb
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_BUILD) -o $(ECO1_BUILD)/6_route.odb \
	    $(ECO1_BUILD)/6_final.gds $(ECO1_BUILD)/stlb_route.png

# Picture of the new cells and of those the ECO sessions added, over the released ones.
$(ECO1_BUILD)/eco1_cells.png: $(ECO1_BUILD)/6_final.gds eco/eco_boxes.tcl eco/eco_image.py
	ECO_DB=$(ECO1_BUILD)/6_final.odb ECO_BOXES=$(ECO1_BUILD)/reports/eco1_cells.boxes $(OPENROAD) eco/eco_boxes.tcl \
	    > $(ECO1_BUILD)/logs/eco1_cells.log 2>&1
	klayout -zz -r eco/eco_image.py -rd boxes=$(ECO1_BUILD)/reports/eco1_cells.boxes \
	    -rd start=$(FROZEN_BUILD)/6_final.v -rd out=$@

define run_logged_eco1
	@mkdir -p $(ECO1_BUILD)/logs $(ECO1_BUILD)/reports $(dir $(2))
	@echo "$(1) > $(2)"
	@/usr/bin/time -f "%e %M" -o $(2).time env $(1) > $(2) 2>&1 || { tail -n 30 $(2); echo "failed, see $(2)"; exit 1; }
endef

# SIGN-OFF
# The ECO's own configuration, with the same limits and release 1.0.1's database as its start.
eco1-bench: $(ECO1_SRC)/design.json
	signoff run signoff/stlb-eco1.toml --only lock,design,bench --out build/signoff-eco1-bench

eco1-signoff: eco1
	/usr/bin/time -f "%e %M" -o $(ECO1_BUILD)/signoff_run.time signoff run signoff/stlb-eco1.toml \
	    -j $(THREADS) --record --out build/signoff/stlb-eco1

release: eco1-release
views: eco1-views

eco1-release: eco1
	signoff run signoff/stlb-eco1.toml --release -j $(THREADS) --out build/signoff/release-eco1

# The bench must fail on each mutant of the new logic in tests/cases, each in a copy of the
# sources of its own, three at a time by default.
ECO1_MUTANT_JOBS ?= 3
ECO1_MUTANT_THREADS ?= 4
ECO1_MUTANTS = $(patsubst tests/cases/eco1_mutant_%.patch,%,$(wildcard tests/cases/eco1_mutant_*.patch))
.PHONY: eco1-bench-bad $(addprefix eco1-bench-bad-,$(ECO1_MUTANTS))
eco1-bench-bad:
	@test -n "$(ECO1_MUTANTS)" || { echo "eco1-bench-bad: no mutant in tests/cases"; exit 1; }
	@$(MAKE) --no-print-directory -j $(ECO1_MUTANT_JOBS) $(addprefix eco1-bench-bad-,$(ECO1_MUTANTS))

$(addprefix eco1-bench-bad-,$(ECO1_MUTANTS)): eco1-bench-bad-%:
	@$(PYTHON) eco/copy_sources.py --out $(ECO1_BUILD)/mutant_$* $(ECO1_PATCHES) tests/cases/eco1_mutant_$*.patch > /dev/null
	@signoff run signoff/stlb-eco1.toml -D sources=mutant_$* --only bench -j $(ECO1_MUTANT_THREADS) \
	    --out $(ECO1_BUILD)/mutant_$*.out > $(ECO1_BUILD)/mutant_$*.log 2>&1; \
	if grep -q "^SIGNOFF PARTIAL" $(ECO1_BUILD)/mutant_$*.log || ! grep -q "^FAIL  bench" $(ECO1_BUILD)/mutant_$*.log; then \
	    cat $(ECO1_BUILD)/mutant_$*.log; echo "eco1-bench-bad: the bench passed mutant $*"; exit 1; fi
	@echo "eco1-bench-bad: mutant $*: $$(grep -m1 -A1 '^FAIL  bench' $(ECO1_BUILD)/mutant_$*.log | tail -1 | sed 's/^ *//')"

# VIEWS
# The views of the ECO's database, which is what ships, with the frozen design's view rules.
# The abstract must keep release 1.0.1's pins and outline.
eco1-views: eco1
	$(MAKE) --no-print-directory -j 3 FLOW_BUILD=$(ECO1_BUILD) VIEWS_DIR=$(ECO1_VIEWS) FLOW_THREADS=2 \
	    -o $(ECO1_BUILD)/6_route.odb view-files
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_BUILD) VIEWS_DIR=$(ECO1_VIEWS) check-views
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_BUILD) VIEWS_DIR=$(ECO1_VIEWS) compare-views
	$(PYTHON) eco/compare_abstracts.py $(VIEWS_DIR)/stlb.lef $(ECO1_VIEWS)/stlb.lef

# The comparison must reject an abstract with l1_req_valid moved to the south edge.
eco1-views-bad:
	@tclsh tests/cases/views_l1_pin_south.tcl $(ECO1_VIEWS) $(ECO1_BUILD)/case_pin_south
	@if $(PYTHON) eco/compare_abstracts.py $(VIEWS_DIR)/stlb.lef $(ECO1_BUILD)/case_pin_south/stlb.lef \
	        > $(ECO1_BUILD)/compare_abstracts_bad.log 2>&1; then \
	    echo "compare_abstracts passed an abstract with l1_req_valid on the south edge"; exit 1; fi
	@grep "^compare_abstracts: pin l1_req_valid differs" $(ECO1_BUILD)/compare_abstracts_bad.log
	@grep "^compare_abstracts: FAIL" $(ECO1_BUILD)/compare_abstracts_bad.log

# OWN CHECKS
# The project's checks on the ECO's database, with the patched RTL where a check runs the RTL.
eco1-checks: eco1
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_BUILD) CHECK_BUILD=$(ECO1_BUILD)/checks \
	    CHECK_DESIGN=$(ECO1_SRC)/design.json checks checks-bad
	$(MAKE) --no-print-directory eco1-bench-bad
	@CHECK_STAGE=routed CHECK_DB=$(ECO1_BUILD)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(ECO1_BUILD)/logs/check_floorplan.log 2>&1; \
	status=$$?; grep -E "^(FAIL|OPEN|INFO|check_floorplan)" $(ECO1_BUILD)/logs/check_floorplan.log; exit $$status
	$(MAKE) --no-print-directory eco1-floorplan-bad

# The routed form of the floorplan check must reject the floorplan whose way 2 faces west.
.PHONY: eco1-floorplan-bad
eco1-floorplan-bad: $(FROZEN_BUILD)/3_place.odb
	@$(OPENROAD) tests/cases/floorplan_way2_west.tcl > $(ECO1_BUILD)/logs/case_way2_west.log 2>&1
	@if CHECK_STAGE=routed CHECK_DB=$(FROZEN_BUILD)/case_way2_west.odb $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(ECO1_BUILD)/logs/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a floorplan whose way 2 faces west"; exit 1; fi
	@grep "^FAIL way 2 orientation" $(ECO1_BUILD)/logs/check_floorplan_bad.log

endif
