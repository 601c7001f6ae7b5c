# BACK END
VIEWS_DIR ?= build/views
KIT_DIR = $(FLOW_HOME)/platforms/asap7
BACKEND_SETUP = $(FLOW_SETUP) flow/lib/backend.tcl $(SDC_FILES)
SCAN_INPUTS = $(BACKEND_SETUP) flow/lib/stitch.tcl flow/stlb/scan.tcl
CTS_INPUTS = $(BACKEND_SETUP) flow/stlb/clock.tcl
GRT_SLOW_INPUTS = $(BACKEND_SETUP) flow/stlb/repair.tcl flow/stlb/grt_slow.tcl
GRT_FAST_INPUTS = $(BACKEND_SETUP) flow/stlb/repair.tcl flow/stlb/grt_fast.tcl
GRT_SETUP_INPUTS = $(BACKEND_SETUP) flow/stlb/repair.tcl flow/stlb/grt_setup.tcl
GRT_INPUTS = $(BACKEND_SETUP) flow/stlb/repair.tcl flow/stlb/grt_hold.tcl
GRT_FINAL_INPUTS = $(BACKEND_SETUP) flow/stlb/repair.tcl flow/stlb/grt_final.tcl
ROUTE_INPUTS = $(BACKEND_SETUP) flow/lib/parasitics.tcl flow/stlb/route.tcl
ECO_SETUP = $(BACKEND_SETUP) flow/stlb/repair.tcl flow/lib/eco.tcl flow/lib/parasitics.tcl
ECO_PARASITICS_INPUTS = $(ECO_SETUP) flow/stlb/eco_parasitics.tcl
ECO_SLOW_INPUTS = $(ECO_SETUP) flow/stlb/eco_slow.tcl
ECO_FAST_INPUTS = $(ECO_SETUP) flow/stlb/eco_fast.tcl
ECO_INPUTS = $(ECO_SETUP) flow/lib/eco_route.tcl flow/stlb/eco.tcl
ECO_CLEAN_INPUTS = $(ECO_SETUP) flow/lib/eco_route.tcl flow/stlb/eco_clean.tcl
FINAL_INPUTS = $(BACKEND_SETUP) flow/lib/stitch.tcl flow/lib/parasitics.tcl flow/lib/eco.tcl flow/stlb/final.tcl
GDS_INPUTS = flow/lib/stream_gds.py
IMAGE_INPUTS = flow/lib/layout_image.py
VIEWS_INPUTS = $(BACKEND_SETUP) flow/lib/final_session.tcl flow/lib/views.tcl flow/lib/timing_model.tcl flow/lib/port_pairs.tcl

.PHONY: scan cts grt route eco final views

scan: $(FLOW_BUILD)/4_scan.odb
cts: $(FLOW_BUILD)/5_cts.odb
grt: $(FLOW_BUILD)/6_grt_final.odb
route: $(FLOW_BUILD)/6_route.odb
eco: $(FLOW_BUILD)/6_eco_clean.odb
final: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/stlb_route.png
VIEW_CORNERS = ss tt ff
VIEW_MODELS = $(foreach mode,$(FLOW_MODES),$(foreach corner,$(VIEW_CORNERS),stlb_$(mode)_$(corner)_max.lib stlb_$(mode)_$(corner)_min.lib))
views: $(addprefix $(VIEWS_DIR)/,stlb.gds stlb.lef $(VIEW_MODELS) stlb_chip.sdc stlb.v \
	$(foreach mode,$(FLOW_MODES),stlb_$(mode).sdc) stlb_ss.spef stlb_ff.spef stlb_test_note.rst scan_chains.txt)

$(FLOW_BUILD)/scan.inputs: INPUTS = $(SCAN_INPUTS)
$(FLOW_BUILD)/cts.inputs: INPUTS = $(CTS_INPUTS)
$(FLOW_BUILD)/grt_slow.inputs: INPUTS = $(GRT_SLOW_INPUTS)
$(FLOW_BUILD)/grt_fast.inputs: INPUTS = $(GRT_FAST_INPUTS)
$(FLOW_BUILD)/grt_setup.inputs: INPUTS = $(GRT_SETUP_INPUTS)
$(FLOW_BUILD)/grt.inputs: INPUTS = $(GRT_INPUTS)
$(FLOW_BUILD)/grt_final.inputs: INPUTS = $(GRT_FINAL_INPUTS)
$(FLOW_BUILD)/route.inputs: INPUTS = $(ROUTE_INPUTS)
$(FLOW_BUILD)/eco_parasitics.inputs: INPUTS = $(ECO_PARASITICS_INPUTS)
$(FLOW_BUILD)/eco_slow.inputs: INPUTS = $(ECO_SLOW_INPUTS)
$(FLOW_BUILD)/eco_fast.inputs: INPUTS = $(ECO_FAST_INPUTS)
$(FLOW_BUILD)/eco.inputs: INPUTS = $(ECO_INPUTS)
$(FLOW_BUILD)/eco_clean.inputs: INPUTS = $(ECO_CLEAN_INPUTS)
$(FLOW_BUILD)/final.inputs: INPUTS = $(FINAL_INPUTS)
$(FLOW_BUILD)/final.inputs: STAMP_EXTRA = FINAL_FROM=$(FINAL_FROM)
$(FLOW_BUILD)/gds.inputs: INPUTS = $(GDS_INPUTS)
$(FLOW_BUILD)/image.inputs: INPUTS = $(IMAGE_INPUTS)
$(FLOW_BUILD)/views.inputs: INPUTS = $(VIEWS_INPUTS)

# Each stage ends by printing its figures line, which is shown here as well.
define run_stage
	$(call run_logged,$(OPENROAD) $(1),$(FLOW_BUILD)/logs/$(2).log)
	@grep -E "^[0-9]_[a-z_]*: wns" $(FLOW_BUILD)/logs/$(2).log
endef

# STAGES
$(FLOW_BUILD)/4_scan.odb: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/scan.inputs
	$(call run_stage,flow/stlb/scan.tcl,4_scan)

$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/4_scan.odb $(FLOW_BUILD)/cts.inputs
	$(call run_stage,flow/stlb/clock.tcl,5_cts)

# Global route and its repair run in sessions of one corner each (flow/stlb/repair.tcl): SS,
# FF, then SS again for the setup that the hold buffers cost, FF again for the hold that that
# repair costs, and SS a last time for the setup that those buffers cost.
$(FLOW_BUILD)/6_grt_slow.odb: $(FLOW_BUILD)/5_cts.odb $(FLOW_BUILD)/grt_slow.inputs
	$(call run_stage,flow/stlb/grt_slow.tcl,6_grt_slow)

$(FLOW_BUILD)/6_grt_fast.odb: $(FLOW_BUILD)/6_grt_slow.odb $(FLOW_BUILD)/grt_fast.inputs
	$(call run_stage,flow/stlb/grt_fast.tcl,6_grt_fast)

$(FLOW_BUILD)/6_grt_setup.odb: $(FLOW_BUILD)/6_grt_fast.odb $(FLOW_BUILD)/grt_setup.inputs
	$(call run_stage,flow/stlb/grt_setup.tcl,6_grt_setup)

$(FLOW_BUILD)/6_grt.odb: $(FLOW_BUILD)/6_grt_setup.odb $(FLOW_BUILD)/grt.inputs
	$(call run_stage,flow/stlb/grt_hold.tcl,6_grt)

$(FLOW_BUILD)/6_grt_final.odb: $(FLOW_BUILD)/6_grt.odb $(FLOW_BUILD)/grt_final.inputs
	$(call run_stage,flow/stlb/grt_final.tcl,6_grt_final)

$(FLOW_BUILD)/6_route.odb: $(FLOW_BUILD)/6_grt_final.odb $(FLOW_BUILD)/route.inputs
	$(call run_stage,flow/stlb/route.tcl,6_route)

$(FLOW_BUILD)/6_eco_start.spef: $(FLOW_BUILD)/6_route.odb $(FLOW_BUILD)/eco_parasitics.inputs
	$(call run_logged,$(OPENROAD) flow/stlb/eco_parasitics.tcl,$(FLOW_BUILD)/logs/6_eco_parasitics.log)

$(FLOW_BUILD)/6_eco_slow.odb: $(FLOW_BUILD)/6_eco_start.spef $(FLOW_BUILD)/eco_slow.inputs
	$(call run_stage,flow/stlb/eco_slow.tcl,6_eco_slow)

$(FLOW_BUILD)/6_eco_fast.odb: $(FLOW_BUILD)/6_eco_slow.odb $(FLOW_BUILD)/eco_fast.inputs
	$(call run_stage,flow/stlb/eco_fast.tcl,6_eco_fast)

$(FLOW_BUILD)/6_eco.odb: $(FLOW_BUILD)/6_eco_fast.odb $(FLOW_BUILD)/eco.inputs
	$(call run_stage,flow/stlb/eco.tcl,6_eco)

# Markers that the ECO route leaves between its nets and kept wires: their nets are cleared and
# routed again, in a stage of its own so that the ECO route's database is kept.
$(FLOW_BUILD)/6_eco_clean.odb: $(FLOW_BUILD)/6_eco.odb $(FLOW_BUILD)/eco_clean.inputs
	$(call run_stage,flow/stlb/eco_clean.tcl,6_eco_clean)

# The final stage reads the ECO database after its marker rounds. FINAL_FROM=6_route runs it on
# the routed database instead, for a build whose ECO route did not finish; the README says which
# one its figures come from.
FINAL_FROM ?= 6_eco_clean
export FINAL_FROM
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/$(FINAL_FROM).odb $(FLOW_BUILD)/final.inputs
	$(call run_stage,flow/stlb/final.tcl,6_final)

# The final stage writes these beside its database. The empty recipe makes make look at their
# dates again once the stage has run: without it, the third whole run's make took the GDS of
# the build before as current and started the sign-off command on it.
$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.spef: $(FLOW_BUILD)/6_final.odb ;

# GDS
# The SRAMs have no layout in the kit and stay as their LEF abstracts.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/gds.inputs
	$(call run_logged,klayout -zz -r flow/lib/stream_gds.py \
		-rd def_file=$(FLOW_BUILD)/6_final.def \
		-rd lef_files="$(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_DIR)/lef/fakeram_256x128.lef" \
		-rd gds_files="$(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
		-rd layer_file=$(KIT_DIR)/KLayout/asap7.lyt \
		-rd top=stlb -rd empty="fakeram.*" -rd out_file=$@,$(FLOW_BUILD)/logs/6_gds.log)

$(FLOW_BUILD)/stlb_route.png: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/image.inputs
	$(call run_logged,klayout -zz -r flow/lib/layout_image.py -rd gds_file=$< \
		-rd layer_properties=$(KIT_DIR)/KLayout/asap7.lyp -rd width=900 -rd height=640 -rd out_file=$@,$(FLOW_BUILD)/logs/6_image.log)

# VIEWS
# One openroad session for each mode and corner writes the late and the early model, and one
# for each mode its constraints. The func session at SS writes the abstract as well.
VIEWS_MODE_INPUTS = $(VIEWS_INPUTS) $(foreach mode,shift capture mbist,flow/stlb/sdc/$(mode).sdc)
$(FLOW_BUILD)/views_modes.inputs: INPUTS = $(VIEWS_MODE_INPUTS)

view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(shell echo $(word 2,$(subst _, ,$(1))) | tr a-z A-Z)

$(VIEWS_DIR)/stlb_%_max.lib: $(FLOW_BUILD)/6_final.spef $(FLOW_BUILD)/views_modes.inputs
	@mkdir -p $(VIEWS_DIR)
	$(call run_logged,VIEW_PART=model VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
		VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/lib/views.tcl,$(FLOW_BUILD)/logs/views_$*.log)

$(VIEWS_DIR)/stlb_%_min.lib: $(VIEWS_DIR)/stlb_%_max.lib
	@test -s $@ || { echo "views: $< was written without $@"; exit 1; }

# The constraints are written at SS, the corner the block is closed at. Their one figure that
# depends on the corner, the AXI reset bound's mean clock arrival, is SS's.
$(VIEWS_DIR)/stlb_%.sdc: $(FLOW_BUILD)/6_final.spef $(FLOW_BUILD)/views_modes.inputs
	@mkdir -p $(VIEWS_DIR)
	$(call run_logged,VIEW_PART=sdc VIEW_CORNER=SS VIEW_MODE=$* VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/lib/views.tcl,$(FLOW_BUILD)/logs/views_$*.log)

$(VIEWS_DIR)/stlb.lef: $(VIEWS_DIR)/stlb_func_ss_max.lib

# The chip's constraints for an instance of the block, as written.
$(VIEWS_DIR)/stlb_chip.sdc: flow/stlb/chip.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# ASAP7 has one set of extraction rules, so the slow and the fast SPEF are one extraction.
$(VIEWS_DIR)/stlb_ss.spef $(VIEWS_DIR)/stlb_ff.spef: $(FLOW_BUILD)/6_final.spef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/stlb.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/stlb.v: $(FLOW_BUILD)/6_final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The final stage writes the chain order and the test note again from the final database.
$(VIEWS_DIR)/stlb_test_note.rst: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_BUILD)/test_note.rst $@

$(VIEWS_DIR)/scan_chains.txt: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_BUILD)/scan_chains.txt $@

# READ-BACK
# The views as they stand are read back by the tools of the chip flow. The targets don't
# depend on the views, so they never start the flow: run make views first.
.PHONY: check-views check-views-bad compare-views compare-views-bad
VIEWS_CHECK_DIR ?= $(FLOW_BUILD)/check_views

check-views:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --work $(VIEWS_CHECK_DIR) \
	    > $(VIEWS_CHECK_DIR)/check_views.log 2>&1; \
	status=$$?; grep -E "^check_views: " $(VIEWS_CHECK_DIR)/check_views.log; exit $$status

# The check must reject an abstract with an L1 pin on the south edge, and for that reason.
check-views-bad:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@tclsh tests/cases/views_l1_pin_south.tcl $(VIEWS_DIR) $(VIEWS_CHECK_DIR)/case_pin_south
	@if $(PYTHON) scripts/check_views.py --views $(VIEWS_CHECK_DIR)/case_pin_south --parts lef \
	        --work $(VIEWS_CHECK_DIR)/case_work > $(VIEWS_CHECK_DIR)/check_views_bad.log 2>&1; then \
	    echo "check_views passed an abstract with l1_req_valid on the south edge"; exit 1; fi
	@grep "^check_views: FAIL stlb.lef pins on their sides.*l1_req_valid on south" $(VIEWS_CHECK_DIR)/check_views_bad.log
	@echo "check_views rejected the bad abstract"

# Port timing of each mode's late and early model at each corner against the block's own, with
# the chip's stated margins on the model side (runs/views_1_0_1.rst). The block side takes one
# openroad session for each mode and corner, and COMPARE_FLAGS=--reuse-block takes its figures
# from the last run instead.
COMPARE_DIR = $(FLOW_BUILD)/compare_views
COMPARE_JOBS ?= 4
compare-views:
	@mkdir -p $(COMPARE_DIR)
	set -o pipefail; $(PYTHON) scripts/compare_views.py --views $(VIEWS_DIR) --work $(COMPARE_DIR) \
	    --jobs $(COMPARE_JOBS) $(COMPARE_FLAGS) | tee $(COMPARE_DIR)/table.txt

# Release 1.0's models, one library for each corner and functional mode only, are the bad input:
# the comparison must find them optimistic. They are written again from the final database by
# release 1.0's writer (tests/cases/views_release_1_0.tcl) and compared with the block figures
# of the last compare-views run where those exist.
VIEWS_1_0_DIR = $(FLOW_BUILD)/views_release_1_0
$(VIEWS_1_0_DIR)/stlb_%.lib: $(FLOW_BUILD)/6_final.spef tests/cases/views_release_1_0.tcl flow/lib/final_session.tcl flow/lib/timing_model.tcl $(BACKEND_SETUP)
	@mkdir -p $(VIEWS_1_0_DIR)
	$(call run_logged,VIEW_CORNER=$(shell echo $* | tr a-z A-Z) VIEWS_DIR=$(VIEWS_1_0_DIR) \
		$(OPENROAD) tests/cases/views_release_1_0.tcl,$(FLOW_BUILD)/logs/views_release_1_0_$*.log)

compare-views-bad: $(addprefix $(VIEWS_1_0_DIR)/,stlb_ss.lib stlb_tt.lib stlb_ff.lib)
	@mkdir -p $(COMPARE_DIR)
	cp flow/stlb/chip.sdc $(VIEWS_1_0_DIR)/stlb_chip.sdc
	@if $(PYTHON) scripts/compare_views.py --views $(VIEWS_1_0_DIR) --work $(COMPARE_DIR) --modes func \
	        --max-lib "stlb_{corner}.lib" --min-lib "stlb_{corner}.lib" --reuse-block --jobs $(COMPARE_JOBS) \
	        > $(COMPARE_DIR)/table_release_1_0.txt 2>&1; then \
	    echo "compare_views passed release 1.0's models"; exit 1; fi
	@grep -E "^compare_views: FAIL [0-9]+ figures" $(COMPARE_DIR)/table_release_1_0.txt
	@grep -q "optimistic by" $(COMPARE_DIR)/table_release_1_0.txt
	@echo "compare_views rejected release 1.0's models"
