# BACK END
STLB_BUILD ?= build/stlb
VIEWS ?= build/views
BACKEND_THREADS ?= $(THREADS)
BACKEND_COMMON := flow/stlb/setup.tcl flow/lib/flow.tcl flow/lib/backend.tcl $(wildcard flow/stlb/sdc/*.sdc)
BACKEND_OPENROAD = set -o pipefail; mkdir -p $(STLB_BUILD)/logs; \
	FLOW_BUILD=$(STLB_BUILD) FLOW_THREADS=$(BACKEND_THREADS) openroad -exit -no_init -threads $(BACKEND_THREADS)
KLAYOUT_PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: scan cts route eco final views backend-inputs

backend-inputs: ;

scan: $(STLB_BUILD)/4_scan.odb
cts: $(STLB_BUILD)/5_cts.odb
route: $(STLB_BUILD)/6_route.odb
eco: $(STLB_BUILD)/6_eco.odb
final: $(STLB_BUILD)/6_final.gds $(STLB_BUILD)/stlb_route.png

# STAMPS
# A stamp holds the sha256 of a stage's inputs and is rewritten only when they change, so a
# stage runs again when its inputs' content changes and not when only their times do.
define write_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out backend-inputs,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STLB_BUILD)/4_scan.sha256: $(STLB_BUILD)/3_place.odb flow/stlb/scan.tcl flow/lib/stitch.tcl $(BACKEND_COMMON) backend-inputs
	$(write_stamp)

$(STLB_BUILD)/5_cts.sha256: $(STLB_BUILD)/4_scan.odb flow/stlb/clock.tcl $(BACKEND_COMMON) backend-inputs
	$(write_stamp)

$(STLB_BUILD)/6_route.sha256: $(STLB_BUILD)/5_cts.odb flow/stlb/route.tcl $(BACKEND_COMMON) backend-inputs
	$(write_stamp)

$(STLB_BUILD)/6_eco.sha256: $(STLB_BUILD)/6_route.odb flow/stlb/eco.tcl $(BACKEND_COMMON) backend-inputs
	$(write_stamp)

$(STLB_BUILD)/6_final.sha256: $(STLB_BUILD)/6_eco.odb flow/stlb/final.tcl flow/lib/stitch.tcl $(BACKEND_COMMON) backend-inputs
	$(write_stamp)

$(VIEWS)/views.sha256: $(STLB_BUILD)/6_final.odb $(STLB_BUILD)/6_final.spef flow/lib/views.tcl $(BACKEND_COMMON) backend-inputs
	$(write_stamp)

# STAGES
$(STLB_BUILD)/4_scan.odb: $(STLB_BUILD)/4_scan.sha256
	$(BACKEND_OPENROAD) flow/stlb/scan.tcl 2>&1 | tee $(STLB_BUILD)/logs/4_scan.log || { rm -f $@; exit 1; }

$(STLB_BUILD)/5_cts.odb: $(STLB_BUILD)/5_cts.sha256
	$(BACKEND_OPENROAD) flow/stlb/clock.tcl 2>&1 | tee $(STLB_BUILD)/logs/5_cts.log || { rm -f $@; exit 1; }

$(STLB_BUILD)/6_route.odb: $(STLB_BUILD)/6_route.sha256
	$(BACKEND_OPENROAD) flow/stlb/route.tcl 2>&1 | tee $(STLB_BUILD)/logs/6_route.log || { rm -f $@; exit 1; }

$(STLB_BUILD)/6_eco.odb: $(STLB_BUILD)/6_eco.sha256
	$(BACKEND_OPENROAD) flow/stlb/eco.tcl 2>&1 | tee $(STLB_BUILD)/logs/6_eco.log || { rm -f $@; exit 1; }

$(STLB_BUILD)/6_final.odb: $(STLB_BUILD)/6_final.sha256
	$(BACKEND_OPENROAD) flow/stlb/final.tcl 2>&1 | tee $(STLB_BUILD)/logs/6_final.log || { rm -f $@; exit 1; }

$(STLB_BUILD)/6_final.def $(STLB_BUILD)/6_final.v $(STLB_BUILD)/6_final.spef: $(STLB_BUILD)/6_final.odb

# GDS
# Streamed by KLayout from the final DEF with the kit's layer map. The SRAMs have no layout
# in the kit and stay as their abstracts.
$(STLB_BUILD)/6_final.gds: $(STLB_BUILD)/6_final.def flow/lib/stream_gds.py
	set -o pipefail; klayout -zz -r flow/lib/stream_gds.py \
		-rd def_file=$(STLB_BUILD)/6_final.def \
		-rd lef_files="$(KLAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(KLAYOUT_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(KLAYOUT_PLATFORM)/lef/fakeram_256x128.lef" \
		-rd gds_files="$(wildcard $(KLAYOUT_PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds)" \
		-rd layer_file=$(KLAYOUT_PLATFORM)/KLayout/asap7.lyt \
		-rd top=stlb -rd empty="fakeram.*" -rd out_file=$@ 2>&1 | tee $(STLB_BUILD)/logs/6_gds.log || { rm -f $@; exit 1; }

$(STLB_BUILD)/stlb_route.png: $(STLB_BUILD)/6_final.gds flow/lib/layout_image.py
	klayout -zz -r flow/lib/layout_image.py -rd gds_file=$< \
		-rd layer_properties=$(KLAYOUT_PLATFORM)/KLayout/asap7.lyp -rd width=900 -rd height=640 -rd out_file=$@

# VIEWS
# One openroad session per corner, run one after another.
views: $(VIEWS)/stlb.gds $(VIEWS)/stlb.lef $(VIEWS)/stlb_ss.lib $(VIEWS)/stlb_tt.lib $(VIEWS)/stlb_ff.lib \
	$(VIEWS)/stlb.v $(VIEWS)/stlb.sdc $(VIEWS)/stlb_ss.spef $(VIEWS)/stlb_ff.spef $(VIEWS)/stlb_test_note.rst

$(VIEWS)/stlb_%.lib: $(VIEWS)/views.sha256
	$(BACKEND_OPENROAD) flow/lib/views.tcl 2>&1 | tee $(STLB_BUILD)/logs/views_$*.log || { rm -f $@; exit 1; }

$(VIEWS)/stlb_ss.lib: export VIEW_CORNER = SS
$(VIEWS)/stlb_tt.lib: export VIEW_CORNER = TT
$(VIEWS)/stlb_ff.lib: export VIEW_CORNER = FF
$(VIEWS)/stlb_%.lib: export VIEWS_DIR = $(VIEWS)
$(VIEWS)/stlb_tt.lib: | $(VIEWS)/stlb_ss.lib
$(VIEWS)/stlb_ff.lib: | $(VIEWS)/stlb_tt.lib
$(VIEWS)/stlb.lef $(VIEWS)/stlb.sdc: $(VIEWS)/stlb_ss.lib

# ASAP7 has one set of extraction rules, so the slow and fast SPEF are the same extraction.
$(VIEWS)/stlb_ss.spef $(VIEWS)/stlb_ff.spef: $(STLB_BUILD)/6_final.spef
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/stlb.gds: $(STLB_BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/stlb.v: $(STLB_BUILD)/6_final.v
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/stlb_test_note.rst: $(STLB_BUILD)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(STLB_BUILD)/test_note.rst $@
	cp $(STLB_BUILD)/scan_chains.txt $(VIEWS)/scan_chains.txt
