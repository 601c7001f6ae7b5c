# PROJECT CHECKS
SHELL := /bin/bash
CHECK_THREADS ?= 4
CHECK_BUILD := build/checks
CHECK_MODELS := $(CHECK_BUILD)/models
CHECK_CASES := tests/cases
STLB_BUILD ?= $(or $(FLOW_BUILD),build/stlb)
CHECK_DESIGN ?= design.json
PYTHON ?= python3
CHECK_OPENROAD := openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)

# Kit views at TT, for cell models and power
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_NLDM := $(ASAP7)/lib/NLDM
TT_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
CLOCK_GATE_CELLS := ICGx1 ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC

.PHONY: checks checks-bad check-models
.PHONY: check-scan-sim check-xprop check-slvt check-idle-power check-chains check-status-crossing
.PHONY: check-scan-sim-bad check-xprop-bad check-slvt-bad check-idle-power-bad check-chains-bad \
  check-status-crossing-bad

checks: check-scan-sim check-xprop check-slvt check-idle-power check-chains check-status-crossing
checks-bad: check-scan-sim-bad check-xprop-bad check-slvt-bad check-idle-power-bad check-chains-bad \
  check-status-crossing-bad

# CELL MODELS
# Functions come from the Liberty files. Yosys skips the integrated clock gates, so they get a
# latch model here, and the kit's SRAM model is corrected to overwrite the word on a write
# (it ORs the new data into the old word).
check-models: $(CHECK_MODELS)/cells.v $(CHECK_MODELS)/clock_gates.v $(CHECK_MODELS)/fakeram_256x128.v \
  $(CHECK_MODELS)/physical.v

$(CHECK_MODELS)/cells.v:
	@mkdir -p $(@D)
	@ls $(TT_LIBS) > /dev/null
	yosys -q -l $(CHECK_MODELS)/cells.log \
	  -p "$(foreach lib,$(TT_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp"
	mv $@.tmp $@

$(CHECK_MODELS)/clock_gates.v:
	@mkdir -p $(@D)
	for cell in $(CLOCK_GATE_CELLS); do for vt in L R SL; do \
	  printf '%s\n' "module $${cell}_ASAP7_75t_$${vt} (output GCLK, input ENA, input SE, input CLK);" \
	    '  reg enable_latched;' \
	    '  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;' \
	    '  assign GCLK = CLK & enable_latched;' 'endmodule'; \
	done; done > $@.tmp
	mv $@.tmp $@

$(CHECK_MODELS)/fakeram_256x128.v: $(ASAP7)/verilog/fakeram_256x128.v
	@mkdir -p $(@D)
	sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
	  -e '/^ *specify/,/^ *endspecify/d' $< > $@.tmp
	grep -q 'mem\[addr_in\] <= wd_in;' $@.tmp
	mv $@.tmp $@

# Fill, decap and tap cells have no function and no signal pins.
$(CHECK_MODELS)/physical.v:
	@mkdir -p $(@D)
	awk '/^MACRO /{name=$$2} /CLASS CORE (SPACER|WELLTAP)/{print "module " name " (); endmodule"}' \
	  $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) > $@.tmp
	test -s $@.tmp
	mv $@.tmp $@

# RUNNING A CHECK
# The tool output goes to a log, and the check's own lines are printed.
define run_check
	@mkdir -p $(CHECK_BUILD)
	@$(2) > $(CHECK_BUILD)/$(1).log 2>&1; status=$$?; \
	  grep -E '^($(1):|FIGURE) ' $(CHECK_BUILD)/$(1).log || tail -n 20 $(CHECK_BUILD)/$(1).log; \
	  exit $$status
endef

# A bad-input target passes only when the check gives its own FAIL verdict, so that a check
# that cannot run does not count.
define expect_fail
	@mkdir -p $(CHECK_BUILD)
	@if $(2) > $(CHECK_BUILD)/$(1)-bad.log 2>&1; then \
	  cat $(CHECK_BUILD)/$(1)-bad.log; echo "$(1) passed a bad input"; exit 1; fi
	@grep -E '^$(1): ' $(CHECK_BUILD)/$(1)-bad.log
	@grep -q '^$(1): FAIL' $(CHECK_BUILD)/$(1)-bad.log
endef

# SCAN SHIFT SIMULATION
check-scan-sim: check-models
	$(call run_check,scan_shift_sim,$(PYTHON) scripts/scan_shift_sim.py \
	  --netlist $(STLB_BUILD)/6_final.v --chains $(STLB_BUILD)/scan_chains.txt)

check-scan-sim-bad: check-models
	$(call expect_fail,scan_shift_sim,$(PYTHON) scripts/scan_shift_sim.py \
	  --netlist $(CHECK_CASES)/scan_gate_closed.v --chains "" --work $(CHECK_BUILD)/scan_shift_bad)

# FOUR-STATE SIMULATION AFTER RESET
check-xprop: check-models
	$(call run_check,xprop_sim,$(PYTHON) scripts/xprop_sim.py --design $(CHECK_DESIGN) --netlist $(STLB_BUILD)/1_synth.v)

check-xprop-bad: check-models
	$(call expect_fail,xprop_sim,$(PYTHON) scripts/xprop_sim.py --rtl $(CHECK_CASES)/xprop_unreset_valid.v \
	  --netlist $(CHECK_CASES)/xprop_unreset_valid.v --work $(CHECK_BUILD)/xprop_bad)

# SLVT SHARE
SLVT_INPUT ?= $(STLB_BUILD)/6_final.odb

check-slvt:
	$(call run_check,slvt_share,CHECK_INPUT=$(SLVT_INPUT) $(CHECK_OPENROAD) scripts/slvt_share.tcl)

check-slvt-bad:
	$(call expect_fail,slvt_share,CHECK_INPUT=$(CHECK_CASES)/slvt_heavy.v $(CHECK_OPENROAD) scripts/slvt_share.tcl)

# IDLE POWER
# Verilator faults when it traces the routed netlist, and Icarus cannot compile the bench, so
# the bench runs on the RTL in Verilator and Icarus drives the routed netlist with the recorded
# port values, checks its outputs against the RTL's and traces every cell pin in the windows.
# Power reads the same netlist with the extracted SPEF beside it.
check-idle-power: check-models
	$(call run_check,idle_power,TT_LIBS="$(TT_LIBS)" $(PYTHON) scripts/idle_power.py --threads $(CHECK_THREADS) \
	  --design $(CHECK_DESIGN) --netlist $(STLB_BUILD)/6_final.v --models $(CHECK_MODELS) --work $(CHECK_BUILD)/idle_power)

# The traces without cell pins must fail on the annotated share alone.
check-idle-power-bad:
	$(call expect_fail,idle_power,TT_LIBS="$(TT_LIBS)" $(PYTHON) scripts/idle_power.py \
	  --database $(CHECK_CASES)/idle_power_gate_open.v --load-vcd $(CHECK_CASES)/idle_power_gate_open.load.vcd \
	  --idle-vcd $(CHECK_CASES)/idle_power_gate_open.idle.vcd --work $(CHECK_BUILD)/idle_power_bad)
	@TT_LIBS="$(TT_LIBS)" $(PYTHON) scripts/idle_power.py --database $(CHECK_CASES)/idle_power_gate_open.v \
	  --load-vcd $(CHECK_CASES)/idle_power_ports_only.load.vcd --idle-vcd $(CHECK_CASES)/idle_power_ports_only.idle.vcd \
	  --work $(CHECK_BUILD)/idle_power_ports_only > $(CHECK_BUILD)/idle_power-ports-only-bad.log 2>&1; status=$$?; \
	  grep -E '^idle_power: FAIL' $(CHECK_BUILD)/idle_power-ports-only-bad.log || cat $(CHECK_BUILD)/idle_power-ports-only-bad.log; \
	  test $$status -eq 1 && grep -q '^idle_power: FAIL.*: [0-9.]*% of pins annotated, fewer than [0-9]*%$$' \
	    $(CHECK_BUILD)/idle_power-ports-only-bad.log

# SCAN CHAINS ON THE DATABASE
check-chains:
	$(call run_check,check_chains,CHECK_INPUT=$(STLB_BUILD)/6_final.odb $(CHECK_OPENROAD) scripts/check_chains.tcl)

check-chains-bad:
	$(call expect_fail,check_chains,CHECK_INPUT=$(CHECK_CASES)/chains_no_lockup.v $(CHECK_OPENROAD) scripts/check_chains.tcl)

# BIST STATUS INTO TCK
# The pass bit reaches the TAP 50 ns after the other status bits. The release 1.1 controller and TAP
# must read done without pass in some capture.
check-status-crossing: $(CHECK_MODELS)/clock_gates.v
	$(call run_check,status_crossing,$(PYTHON) scripts/status_crossing_sim.py --models $(CHECK_MODELS) \
	  --work $(CHECK_BUILD)/status_crossing)

check-status-crossing-bad: $(CHECK_MODELS)/clock_gates.v
	@$(PYTHON) scripts/copy_sources.py --out $(CHECK_BUILD)/status_crossing_release_1_1 \
	  $(CHECK_CASES)/status_crossing_release_1_1.patch > /dev/null
	$(call expect_fail,status_crossing,$(PYTHON) scripts/status_crossing_sim.py \
	  --rtl-dir $(CHECK_BUILD)/status_crossing_release_1_1/rtl --models $(CHECK_MODELS) --work $(CHECK_BUILD)/status_crossing_bad)
	@grep -q '^status_crossing: FAIL run [0-9]* capture at [0-9.]* ns reads 0x00[01] between running and done' \
	  $(CHECK_BUILD)/status_crossing-bad.log
