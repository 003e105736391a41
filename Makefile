include tools/tools.mk

RTL ?= $(wildcard rtl/*.sv)
BUILD := build
MACRO_DIR := $(BUILD)/macros
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
REPORT_DIR := $(FLOW_DIR)/reports

SDC_COMMON := constraints/nlc_dsp_ports.sdc constraints/nlc_ahb_ports.sdc constraints/nlc_scan_ports.sdc
SDC_BOUNDS := constraints/nlc_crossings.sdc constraints/nlc_limits.sdc constraints/nlc_derates.sdc
SDC_FLOW := constraints/nlc_func_clocks.sdc $(SDC_COMMON) constraints/nlc_dsp_reset.sdc $(SDC_BOUNDS)
SDC_FUNC := $(SDC_FLOW) constraints/nlc_func_mode.sdc
SDC_SHIFT := constraints/nlc_shift_clocks.sdc $(SDC_COMMON) constraints/nlc_dsp_reset.sdc $(SDC_BOUNDS) \
             constraints/nlc_shift_mode.sdc
SDC_CAPTURE := constraints/nlc_func_clocks.sdc $(SDC_COMMON) $(SDC_BOUNDS) constraints/nlc_capture_mode.sdc

MACRO_VIEWS := $(MACRO_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
               $(MACRO_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
LAYOUT_COMMON := flow/settings.tcl flow/load.tcl flow/stages.tcl $(SDC_FLOW) $(MACRO_VIEWS) tools/tools.mk $(LAYOUT_HOOKS)

# the last stage of the layout, which the reports, the GDS and the views read
FINAL_STAGE ?= 9_eco

export PDK_ROOT ?= /opt/pdk
export MACRO_DIR SYNTH_DIR FLOW_DIR REPORT_DIR FINAL_STAGE
export FLOW_SDC := $(SDC_FLOW)

.PHONY: setup synth floorplan pdn scan-swap place check-floorplan check-floorplan-selftest \
        ci-gate ci-gate-selftest report ci-flow clean-flow FORCE \
        cts global-route route finish eco gds layout clock-report clock-report-selftest layout-report

# macro views

setup: $(MACRO_VIEWS)

$(MACRO_VIEWS) &: scripts/setup_macros.py
	python3 scripts/setup_macros.py --out $(MACRO_DIR)

# synthesis

synth: $(SYNTH_DIR)/nlc.v

$(SYNTH_DIR)/inputs.sha: FORCE | $(MACRO_VIEWS)
	@test -n "$(RTL)" || { echo "synth: no RTL in rtl/"; exit 1; }
	@scripts/stamp.sh $@ $(RTL) $(SDC_FLOW) tools/synth.tcl tools/tools.mk $(MACRO_VIEWS)

$(SYNTH_DIR)/nlc.v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_RTL="$(RTL)" SYNTH_SDC="$(SDC_FLOW)" $(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# layout stages, each from the database of the one before

define layout_stage
$(FLOW_DIR)/$(1).sha: FORCE
	@scripts/stamp.sh $$@ $(2) $(LAYOUT_COMMON)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sha
	$(LAYOUT_COMMAND) $(LAYOUT_LOG) $(FLOW_DIR)/$(1).log $(3) > /dev/null \
	    || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
endef

$(FLOW_DIR)/1_floorplan.sha $(FLOW_DIR)/2_pdn.sha $(FLOW_DIR)/3_scan_swap.sha $(FLOW_DIR)/4_place.sha: $(LAYOUT_COMMON)
$(FLOW_DIR)/1_floorplan.sha: $(SYNTH_DIR)/nlc.v
$(FLOW_DIR)/2_pdn.sha: $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/3_scan_swap.sha: $(FLOW_DIR)/2_pdn.odb
$(FLOW_DIR)/4_place.sha: $(FLOW_DIR)/3_scan_swap.odb

$(eval $(call layout_stage,1_floorplan,$(SYNTH_DIR)/nlc.v flow/floorplan.tcl,flow/floorplan.tcl))
$(eval $(call layout_stage,2_pdn,$(FLOW_DIR)/1_floorplan.odb flow/pdn.tcl,flow/pdn.tcl))
$(eval $(call layout_stage,3_scan_swap,$(FLOW_DIR)/2_pdn.odb flow/scan_swap.tcl,flow/scan_swap.tcl))
$(eval $(call layout_stage,4_place,$(FLOW_DIR)/3_scan_swap.odb flow/place.tcl flow/scan_stitch.tcl flow/port_buffers.tcl,flow/place.tcl))

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
scan-swap: $(FLOW_DIR)/3_scan_swap.odb
place: $(FLOW_DIR)/4_place.odb

# clock tree, routing and fill, each from the database of the stage before, timed at two corners

ROUTE_COMMON := flow/corners.tcl
$(FLOW_DIR)/5_cts.sha $(FLOW_DIR)/6_global_route.sha $(FLOW_DIR)/7_route.sha $(FLOW_DIR)/8_finish.sha: $(LAYOUT_COMMON) $(ROUTE_COMMON)
$(FLOW_DIR)/5_cts.sha: $(FLOW_DIR)/4_place.odb
$(FLOW_DIR)/6_global_route.sha: $(FLOW_DIR)/5_cts.odb
$(FLOW_DIR)/7_route.sha: $(FLOW_DIR)/6_global_route.odb
$(FLOW_DIR)/8_finish.sha: $(FLOW_DIR)/7_route.odb

$(eval $(call layout_stage,5_cts,$(FLOW_DIR)/4_place.odb flow/cts.tcl flow/clock_distribution.tcl $(ROUTE_COMMON),flow/cts.tcl))
$(eval $(call layout_stage,6_global_route,$(FLOW_DIR)/5_cts.odb flow/global_route.tcl $(ROUTE_COMMON),flow/global_route.tcl))
$(eval $(call layout_stage,7_route,$(FLOW_DIR)/6_global_route.odb flow/route.tcl $(ROUTE_COMMON),flow/route.tcl))
$(eval $(call layout_stage,8_finish,$(FLOW_DIR)/7_route.odb flow/finish.tcl flow/port_buffers.tcl $(ROUTE_COMMON),flow/finish.tcl))

cts: $(FLOW_DIR)/5_cts.odb
global-route: $(FLOW_DIR)/6_global_route.odb
route: $(FLOW_DIR)/7_route.odb
finish: $(FLOW_DIR)/8_finish.odb

# cell swaps on the routed database, with only the nets on them routed again
$(FLOW_DIR)/9_eco.sha: $(LAYOUT_COMMON) $(ROUTE_COMMON) $(FLOW_DIR)/8_finish.odb
$(eval $(call layout_stage,9_eco,$(FLOW_DIR)/8_finish.odb flow/eco.tcl flow/port_buffers.tcl flow/net_drivers.tcl $(ROUTE_COMMON),flow/eco.tcl))

eco: $(FLOW_DIR)/9_eco.odb

# skew, insertion delay and slew of the routed tree on extracted wires, one corner a session
CLOCK_CORNERS := ss tt ff
clock-report: $(FLOW_DIR)/$(FINAL_STAGE).odb
	mkdir -p $(REPORT_DIR)
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	    CLOCK_CORNER=$$corner CLOCK_DATABASE=$(FLOW_DIR)/$(FINAL_STAGE).odb CLOCK_REPORT=$(REPORT_DIR)/clock_$$corner.txt \
	        $(LAYOUT_COMMAND) $(LAYOUT_LOG) $(FLOW_DIR)/clock_$$corner.log scripts/clock_report.tcl > /dev/null || failed=1; \
	    grep -h "^clock" $(REPORT_DIR)/clock_$$corner.txt || { tail -5 $(FLOW_DIR)/clock_$$corner.log; failed=1; }; \
	done; exit $$failed

# the placed design has no tree, so the clock report must fail on it
clock-report-selftest: $(FLOW_DIR)/4_place.odb
	@if CLOCK_CORNER=tt CLOCK_DATABASE=$(FLOW_DIR)/4_place.odb CLOCK_REPORT=$(FLOW_DIR)/clock_selftest.txt \
	    $(LAYOUT_COMMAND) $(LAYOUT_LOG) $(FLOW_DIR)/clock_selftest.log scripts/clock_report.tcl > /dev/null; then \
	    echo "clock-report-selftest: the report passed a design without a clock tree"; exit 1; fi
	@grep -q "^clock FAIL tt dsp_clk_spread\|^clock FAIL tt dsp_clk_slew" $(FLOW_DIR)/clock_selftest.txt \
	    || { echo "clock-report-selftest: the report failed for another reason"; cat $(FLOW_DIR)/clock_selftest.txt; exit 1; }
	@grep "^clock FAIL" $(FLOW_DIR)/clock_selftest.txt
	@echo "clock-report-selftest: the report failed on the placed design, as it must"

# the dsp_clk tree by level on extracted wires at ss: cells, fanout, wire, stage delay and sign-off's
# instance power of the same layout
CLOCK_LEVELS_POWER ?= $(BUILD)/signoff/nlc/power/instances.tsv

.PHONY: clock-levels
clock-levels: $(FLOW_DIR)/$(FINAL_STAGE).odb
	mkdir -p $(REPORT_DIR)
	LEVELS_DATABASE=$< LEVELS_OUTPUT=$(REPORT_DIR)/clock_levels_ss.txt $(LAYOUT_COMMAND) $(LAYOUT_LOG) \
	    $(FLOW_DIR)/clock_levels.log scripts/clock_levels.tcl > /dev/null || { tail -20 $(FLOW_DIR)/clock_levels.log; exit 1; }
	python3 scripts/clock_levels.py $(REPORT_DIR)/clock_levels_ss.txt --power $(CLOCK_LEVELS_POWER) > $(REPORT_DIR)/clock_levels.txt
	@cat $(REPORT_DIR)/clock_levels.txt

# GDS from the routed DEF, the cells' and the SRAM's layouts, and a picture of it
gds: $(FLOW_DIR)/nlc.gds

$(FLOW_DIR)/nlc.gds: $(FLOW_DIR)/$(FINAL_STAGE).odb scripts/merge_gds.py flow/picture_routed.tcl $(MACRO_VIEWS)
	$(GDS_COMMAND) scripts/merge_gds.py --def $(FLOW_DIR)/$(FINAL_STAGE).def --macro-dir $(MACRO_DIR) \
	    --out $@ > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	mkdir -p $(REPORT_DIR)
	$(PICTURE_COMMAND) flow/picture_routed.tcl > $(FLOW_DIR)/picture_routed.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/picture_routed.log; exit 1; }

# the dsp_clk wires over the floorplan, by level of the distribution
CELL_LEF_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

.PHONY: clock-picture
clock-picture: $(REPORT_DIR)/clock_nets.png

$(REPORT_DIR)/clock_nets.png: $(FLOW_DIR)/$(FINAL_STAGE).odb scripts/picture_clock.py $(MACRO_VIEWS)
	mkdir -p $(REPORT_DIR)
	$(GDS_COMMAND) scripts/picture_clock.py --def $(FLOW_DIR)/$(FINAL_STAGE).def --lef $(CELL_LEF_DIR)/techlef/sky130_fd_sc_hd__nom.tlef \
	    --lef $(CELL_LEF_DIR)/lef/sky130_fd_sc_hd.lef --lef $(MACRO_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef --out $@

# routed timing at both corners, overflow, router violations, wire length, area and utilization
layout-report: $(FLOW_DIR)/$(FINAL_STAGE).odb
	mkdir -p $(REPORT_DIR)
	REPORT_STAGE=$(FINAL_STAGE) REPORT_MODE=func REPORT_SDC="$(SDC_FUNC)" $(LAYOUT_COMMAND) $(LAYOUT_LOG) \
	    $(FLOW_DIR)/layout_report_func.log flow/layout_report.tcl > /dev/null || { tail -20 $(FLOW_DIR)/layout_report_func.log; exit 1; }
	REPORT_STAGE=$(FINAL_STAGE) REPORT_MODE=shift REPORT_SDC="$(SDC_SHIFT)" $(LAYOUT_COMMAND) $(LAYOUT_LOG) \
	    $(FLOW_DIR)/layout_report_shift.log flow/layout_report.tcl > /dev/null || { tail -20 $(FLOW_DIR)/layout_report_shift.log; exit 1; }
	REPORT_STAGE=$(FINAL_STAGE) REPORT_MODE=capture REPORT_SDC="$(SDC_CAPTURE)" $(LAYOUT_COMMAND) $(LAYOUT_LOG) \
	    $(FLOW_DIR)/layout_report_capture.log flow/layout_report.tcl > /dev/null || { tail -20 $(FLOW_DIR)/layout_report_capture.log; exit 1; }
	@cat $(wildcard $(REPORT_DIR)/global_route.txt) $(REPORT_DIR)/routed_func.txt $(REPORT_DIR)/routed_shift.txt \
	    $(REPORT_DIR)/routed_capture.txt

layout: cts route finish eco gds clock-report clock-picture layout-report

# routing demand by net class and by region against track supply, on the global routes
MEASURE_DIR := $(REPORT_DIR)/route_measure

.PHONY: route-measure
route-measure: $(FLOW_DIR)/6_global_route.odb
	MEASURE_STAGE=6_global_route MEASURE_DIR=$(MEASURE_DIR) $(LAYOUT_COMMAND) $(LAYOUT_LOG) $(FLOW_DIR)/route_measure.log \
	    flow/route_measure.tcl > /dev/null || { tail -20 $(FLOW_DIR)/route_measure.log; exit 1; }
	python3 scripts/route_measure.py --dir $(MEASURE_DIR) --congestion $(REPORT_DIR)/congestion_route.rpt \
	    --picture $(MEASURE_DIR)/congestion.png > $(MEASURE_DIR)/summary.txt
	@cat $(MEASURE_DIR)/summary.txt

# gates after placement

ci-gate: $(FLOW_DIR)/4_place.odb
	GATE_MODE=func GATE_SDC="$(SDC_FUNC)" $(LAYOUT_COMMAND) $(LAYOUT_LOG) $(FLOW_DIR)/ci_gate_func.log \
	    flow/ci_gate.tcl > /dev/null || { grep -h "^gate" $(FLOW_DIR)/ci_gate_func.log; exit 1; }
	@grep -h "^gate" $(FLOW_DIR)/ci_gate_func.log
	GATE_MODE=shift GATE_SDC="$(SDC_SHIFT)" $(LAYOUT_COMMAND) $(LAYOUT_LOG) $(FLOW_DIR)/ci_gate_shift.log \
	    flow/ci_gate.tcl > /dev/null || { grep -h "^gate" $(FLOW_DIR)/ci_gate_shift.log; exit 1; }
	@grep -h "^gate" $(FLOW_DIR)/ci_gate_shift.log
	GATE_MODE=capture GATE_SDC="$(SDC_CAPTURE)" $(LAYOUT_COMMAND) $(LAYOUT_LOG) $(FLOW_DIR)/ci_gate_capture.log \
	    flow/ci_gate.tcl > /dev/null || { grep -h "^gate" $(FLOW_DIR)/ci_gate_capture.log; exit 1; }
	@grep -h "^gate" $(FLOW_DIR)/ci_gate_capture.log

# the gate must fail on a constraint that names a missing port
ci-gate-selftest: $(FLOW_DIR)/4_place.odb
	@if GATE_MODE=func GATE_SDC="$(SDC_FUNC) tests/cases/gate_unmatched_port.sdc" $(LAYOUT_COMMAND) \
	    $(LAYOUT_LOG) $(FLOW_DIR)/ci_gate_selftest.log flow/ci_gate.tcl > /dev/null; then \
	    echo "ci-gate-selftest: the gate passed a constraint that matches nothing"; exit 1; fi
	@grep -q "^gate FAIL constraints_match" $(FLOW_DIR)/ci_gate_selftest.log \
	    || { echo "ci-gate-selftest: the gate failed for another reason"; grep -h "^gate" $(FLOW_DIR)/ci_gate_selftest.log; exit 1; }
	@echo "ci-gate-selftest: the gate failed on the unmatched port, as it must"

check-floorplan: $(FLOW_DIR)/4_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/4_place.def --swap-def $(FLOW_DIR)/3_scan_swap.def \
	    --settings flow/settings.tcl --macros $(MACRO_DIR)/macros.txt --pending signoff/pending

check-floorplan-selftest: $(FLOW_DIR)/4_place.odb
	python3 tests/check_floorplan_selftest.py --def $(FLOW_DIR)/4_place.def --swap-def $(FLOW_DIR)/3_scan_swap.def \
	    --settings flow/settings.tcl --macros $(MACRO_DIR)/macros.txt --cases tests/cases --pending signoff/pending

# placed timing, density, congestion and a picture

report: $(FLOW_DIR)/4_place.odb
	mkdir -p $(REPORT_DIR)
	$(LAYOUT_COMMAND) $(LAYOUT_LOG) $(FLOW_DIR)/report.log flow/report.tcl > /dev/null \
	    || { tail -20 $(FLOW_DIR)/report.log; exit 1; }
	$(PICTURE_COMMAND) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

ci-flow: ci-gate ci-gate-selftest check-floorplan check-floorplan-selftest report

clean-flow:
	rm -rf $(FLOW_DIR) $(SYNTH_DIR)

# continuous integration: the README's test command
.PHONY: ci
ci:
	scripts/ci.sh

# equivalence of the placed netlist, scan chains stitched, against the RTL

EQUIVALENCE_DIR := $(BUILD)/equivalence

.PHONY: eqcheck eqcheck-selftest

eqcheck: $(FLOW_DIR)/4_place.odb
	$(EQUIVALENCE_COMMAND) --database $< --macro-dir $(MACRO_DIR) --out $(EQUIVALENCE_DIR)/placed $(RTL)

# one gate of the placed netlist changes its function, so the check must find a difference
eqcheck-selftest: $(FLOW_DIR)/4_place.odb
	$(EQUIVALENCE_COMMAND) --database $< --macro-dir $(MACRO_DIR) --out $(EQUIVALENCE_DIR)/selftest \
	    --edit tests/cases/eqcheck_output_tied.sed --expect different $(RTL)

# the routed netlist is proved against the placed one, which is proved against the RTL, with scan_mode
# low and again high, as in capture

EQUIVALENCE_STAGE ?= $(FINAL_STAGE)

.PHONY: eqcheck-final eqcheck-final-selftest

eqcheck-final: $(FLOW_DIR)/4_place.odb $(FLOW_DIR)/$(EQUIVALENCE_STAGE).odb
	$(EQUIVALENCE_COMMAND) --database $(FLOW_DIR)/4_place.odb --macro-dir $(MACRO_DIR) --out $(EQUIVALENCE_DIR)/final/placed $(RTL)
	$(EQUIVALENCE_LAYOUT_COMMAND) --golden-database $(FLOW_DIR)/4_place.odb --database $(FLOW_DIR)/$(EQUIVALENCE_STAGE).odb \
	    --macro-dir $(MACRO_DIR) --out $(EQUIVALENCE_DIR)/final/routed $(RTL)
	$(EQUIVALENCE_COMMAND) --scan-mode 1 --database $(FLOW_DIR)/4_place.odb --macro-dir $(MACRO_DIR) \
	    --out $(EQUIVALENCE_DIR)/final/capture_placed $(RTL)
	$(EQUIVALENCE_LAYOUT_COMMAND) --scan-mode 1 --golden-database $(FLOW_DIR)/4_place.odb \
	    --database $(FLOW_DIR)/$(EQUIVALENCE_STAGE).odb --macro-dir $(MACRO_DIR) --out $(EQUIVALENCE_DIR)/final/capture_routed $(RTL)

eqcheck-final-selftest: $(FLOW_DIR)/4_place.odb $(FLOW_DIR)/$(EQUIVALENCE_STAGE).odb
	$(EQUIVALENCE_LAYOUT_COMMAND) --golden-database $(FLOW_DIR)/4_place.odb --database $(FLOW_DIR)/$(EQUIVALENCE_STAGE).odb \
	    --macro-dir $(MACRO_DIR) --out $(EQUIVALENCE_DIR)/final/selftest \
	    --edit tests/cases/eqcheck_output_tied.sed --expect different $(RTL)

# the project's own checks: scan shift through the placed chains, unknowns after reset, latency

include tools/sim.mk

CHECK_DIR := $(BUILD)/checks
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_MODEL := tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv
CLOCK_GATE_MODEL := tests/models/sky130_fd_sc_hd__sdlclkp_4.sv
SCAN_CASE := tests/cases/scan_chain_cut.cut
XPROP_CASE := tests/cases/xprop_hresp_reset_removed.patch
LATENCY_CASE := tests/cases/latency_limits_below.mk
LATENCY_OUTPUT_LIMIT ?= 12
LATENCY_WRITE_LIMIT ?= 8
LATENCY_DIR ?= $(CHECK_DIR)/latency

# the chains are stitched at placement; the final netlist, which the views deliver, is shifted too,
# since the clock gate copies, hold repair and the ECO stage edit the chains after placement
SCAN_STAGE ?= 4_place
SCAN_NETLIST := $(CHECK_DIR)/scan/nlc_$(SCAN_STAGE).v
SCAN_FINAL_NETLIST := $(CHECK_DIR)/scan_final/nlc_$(FINAL_STAGE).v

.PHONY: scan-sim scan-sim-selftest scan-sim-final scan-sim-final-selftest xprop-sim xprop-sim-selftest \
        latency-check latency-check-selftest own-checks

define scan_netlist
$(1): $(FLOW_DIR)/$(2).odb tests/scan/write_netlist.tcl
	mkdir -p $$(@D)
	PLACED_DATABASE=$$< PLACED_NETLIST=$$@ $$(NETLIST_COMMAND) $$(@D)/write_netlist.log tests/scan/write_netlist.tcl > /dev/null \
	    || { tail -20 $$(@D)/write_netlist.log; rm -f $$@; exit 1; }
endef
$(eval $(call scan_netlist,$(SCAN_NETLIST),$(SCAN_STAGE)))
ifneq ($(SCAN_FINAL_NETLIST),$(SCAN_NETLIST))
$(eval $(call scan_netlist,$(SCAN_FINAL_NETLIST),$(FINAL_STAGE)))
endif

# trace the chains of netlist $(1), then shift a pattern through all of them, with logs in $(2)
scan_run = rm -f $(2)/chains.f; python3 -B tests/scan/trace_chains.py --netlist $(1) --plusargs $(2)/chains.f > $(2)/trace.log; traced=$$?; \
    cat $(2)/trace.log; \
    $(SIM_COMMAND) $(CELL_MODELS) $(SRAM_MODEL) $(1) tests/scan/nlc_scan_tb.sv -f $(2)/chains.f \
        --top nlc_scan_tb --seed 1 > $(2)/sim.log 2>&1; simulated=$$?; \
    grep -h "^scan\|FATAL\|ERROR" $(2)/sim.log; \
    test $$traced -eq 0 -a $$simulated -eq 0

# one register of a chain of netlist $(1) loses its scan data, so the simulation in $(2) must fail on
# that chain
define scan_selftest
	mkdir -p $(2)
	python3 -B tests/scan/cut_chain.py --netlist $(1) --case $(SCAN_CASE) --out $(2)/nlc_cut.v
	@if $(call scan_run,$(2)/nlc_cut.v,$(2)); then \
	    echo "$@: the check passed a cut chain"; exit 1; fi
	@chain=$$(awk '$$1 == "chain" {print $$2}' $(SCAN_CASE)); \
	    grep -q "^scan FAIL chain $$chain:" $(2)/sim.log \
	    || { echo "$@: the simulation did not fail on chain $$chain"; exit 1; }
	@echo "$@: the simulation failed on the cut chain, as it must"
endef

scan-sim: $(SCAN_NETLIST)
	@$(call scan_run,$<,$(CHECK_DIR)/scan)

scan-sim-selftest: $(SCAN_NETLIST)
	$(call scan_selftest,$<,$(CHECK_DIR)/scan_selftest)

scan-sim-final: $(SCAN_FINAL_NETLIST)
	@$(call scan_run,$<,$(CHECK_DIR)/scan_final)

scan-sim-final-selftest: $(SCAN_FINAL_NETLIST)
	$(call scan_selftest,$<,$(CHECK_DIR)/scan_final_selftest)

# the folder that holds rtl/, and the design files within it
SOURCE_ROOT ?= .
XPROP_FILES = $(patsubst $(SOURCE_ROOT)/%,%,$(DESIGN_FILES))

# four-state simulation of the RTL under $(1) from an unknown state through each reset, with logs in $(2)
xprop_run = $(SIM_COMMAND) $(addprefix $(1)/,$(XPROP_FILES)) $(CLOCK_GATE_MODEL) $(SRAM_MODEL) tests/xprop/nlc_xprop_tb.sv \
        --top nlc_xprop_tb --seed 1 > $(2)/sim.log 2>&1; simulated=$$?; \
    grep -h "^xprop\|FATAL\|ERROR" $(2)/sim.log; \
    test $$simulated -eq 0

xprop-sim:
	@mkdir -p $(CHECK_DIR)/xprop
	@$(call xprop_run,$(SOURCE_ROOT),$(CHECK_DIR)/xprop)

# a copy of the RTL in which hresp has no reset value, so it must be seen unknown
xprop-sim-selftest:
	rm -rf $(CHECK_DIR)/xprop_selftest
	mkdir -p $(CHECK_DIR)/xprop_selftest
	cp -r $(SOURCE_ROOT)/rtl $(CHECK_DIR)/xprop_selftest/rtl
	patch -s -p1 -d $(CHECK_DIR)/xprop_selftest < $(XPROP_CASE)
	@if $(call xprop_run,$(CHECK_DIR)/xprop_selftest,$(CHECK_DIR)/xprop_selftest); then \
	    echo "xprop-sim-selftest: the check passed an output without reset"; exit 1; fi
	@grep -q "^xprop FAIL .* hresp unknown" $(CHECK_DIR)/xprop_selftest/sim.log \
	    || { echo "xprop-sim-selftest: the simulation failed for another reason"; exit 1; }
	@echo "xprop-sim-selftest: the simulation found hresp unknown, as it must"

latency-check:
	@mkdir -p $(LATENCY_DIR)
	@$(SIM_COMMAND) $(DESIGN_FILES) $(CLOCK_GATE_MODEL) $(SRAM_MODEL) tests/latency/nlc_latency_tb.sv \
	    +output_limit=$(LATENCY_OUTPUT_LIMIT) +write_limit=$(LATENCY_WRITE_LIMIT) --top nlc_latency_tb --seed 1 \
	    > $(LATENCY_DIR)/sim.log 2>&1; simulated=$$?; \
	    grep -h "^latency\|FATAL\|ERROR" $(LATENCY_DIR)/sim.log; \
	    test $$simulated -eq 0

# limits below the design's latencies must fail both measurements
latency-check-selftest:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(LATENCY_CASE) latency-check \
	    LATENCY_DIR=$(CHECK_DIR)/latency_selftest; then \
	    echo "latency-check-selftest: the check passed limits below the latency"; exit 1; fi
	@grep -q "^latency FAIL input to output" $(CHECK_DIR)/latency_selftest/sim.log \
	    && grep -q "^latency FAIL error to write" $(CHECK_DIR)/latency_selftest/sim.log \
	    || { echo "latency-check-selftest: the check failed for another reason"; exit 1; }
	@echo "latency-check-selftest: both latencies failed the lower limits, as they must"

# Sign-off's mutant 98 drops the not-ready term from the take of nlc_bridge. The proof shows that it
# changes no output of the bridge with the specified clock periods and minimum reset lengths.
BRIDGE_PROOF_DIR := $(CHECK_DIR)/bridge_proof
BRIDGE_PROOF_CASE := tests/cases/bridge_take_mutant.sed
BRIDGE_PROOF_RECORD := tests/formal/bridge_take_result.txt
BRIDGE_PROOF_WALL ?= 900

.PHONY: bridge-proof bridge-proof-selftest bridge-proof-record

# the sources of the proof in $(1), the mutant made from the RTL by the sed case
bridge_proof_source = rm -rf $(1); mkdir -p $(1); \
    cp rtl/nlc_sync.sv rtl/nlc_reset_sync.sv rtl/nlc_bridge.sv tests/formal/bridge_take_proof.sv tests/formal/bridge_take_proof.sby $(1)/; \
    sed -f $(BRIDGE_PROOF_CASE) rtl/nlc_bridge.sv > $(1)/nlc_bridge_mutant.sv; \
    changed=$$(diff rtl/nlc_bridge.sv $(1)/nlc_bridge_mutant.sv | grep -c "^>"); \
    test "$$changed" = 2 || { echo "bridge-proof: the case changed $$changed lines of rtl/nlc_bridge.sv, not 2"; exit 1; }

# task $(2) of the proof in folder $(1), its log in $(1)/$(2).log
bridge_proof_task = (cd $(1) && timeout $(BRIDGE_PROOF_WALL) $(PROOF_COMMAND) bridge_take_proof.sby $(2) > $(2).log 2>&1); \
    grep "summary:" $(1)/$(2).log | sed "s/^SBY [0-9:]* //"

bridge-proof:
	@$(call bridge_proof_source,$(BRIDGE_PROOF_DIR))
	@$(call bridge_proof_task,$(BRIDGE_PROOF_DIR),spec)
	@$(call bridge_proof_task,$(BRIDGE_PROOF_DIR),reach)
	@grep -q "DONE (PASS" $(BRIDGE_PROOF_DIR)/spec.log || { echo "bridge-proof: FAIL, the outputs were not proved equal"; exit 1; }
	@grep -q "DONE (PASS" $(BRIDGE_PROOF_DIR)/reach.log || { echo "bridge-proof: FAIL, a transfer, answer or abort was not reached"; exit 1; }
	@echo "bridge-proof: mutant 98 changes no output of the bridge, and transfers, answers and aborts are reached"

# dsp_rst_n pulses of any length, so the proof must find take changed
bridge-proof-selftest:
	@$(call bridge_proof_source,$(BRIDGE_PROOF_DIR)_selftest)
	@$(call bridge_proof_task,$(BRIDGE_PROOF_DIR)_selftest,short_reset)
	@line=$$(grep -n "assert(take\[0\] == take\[1\])" tests/formal/bridge_take_proof.sv | cut -d: -f1); \
	    grep -q "DONE (FAIL" $(BRIDGE_PROOF_DIR)_selftest/short_reset.log \
	    && grep -q "failed assertion .* at bridge_take_proof.sv:$$line\." $(BRIDGE_PROOF_DIR)_selftest/short_reset.log \
	    || { echo "bridge-proof-selftest: the proof did not find take changed by short resets"; exit 1; }
	@echo "bridge-proof-selftest: with short dsp resets the proof finds take changed, as it must"

# the record of the proof beside its sources, from a checkout without changes to them
bridge-proof-record: bridge-proof bridge-proof-selftest
	@git diff --quiet HEAD -- rtl tests/formal $(BRIDGE_PROOF_CASE) \
	    || { echo "bridge-proof-record: the sources of the proof differ from the commit"; exit 1; }
	{ echo "Generated by make bridge-proof-record from commit $$(git rev-parse --short HEAD)."; \
	  for task in spec reach; do echo; echo "task $$task"; \
	      grep "summary:" $(BRIDGE_PROOF_DIR)/$$task.log | sed "s/^SBY [0-9:]* \[[a-z_]*\] summary: //"; done; \
	  echo; echo "task short_reset (self-test)"; \
	  grep "summary:" $(BRIDGE_PROOF_DIR)_selftest/short_reset.log | sed "s/^SBY [0-9:]* \[[a-z_]*\] summary: //"; \
	} > $(BRIDGE_PROOF_RECORD)

own-checks: scan-sim scan-sim-selftest xprop-sim xprop-sim-selftest latency-check latency-check-selftest \
            bridge-proof bridge-proof-selftest

# hand-off views, each from the routed database

include tools/views.mk

VIEWS_DIR := $(BUILD)/views
VIEW_MODES := func shift capture
SDC_func := $(SDC_FUNC)
SDC_shift := $(SDC_SHIFT)
SDC_capture := $(SDC_CAPTURE)
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_COMMON := $(FLOW_DIR)/$(FINAL_STAGE).odb flow/views.tcl flow/corners.tcl flow/stages.tcl flow/settings.tcl $(MACRO_VIEWS) tools/tools.mk \
               $(LAYOUT_HOOKS)
VIEW_FILES := $(addprefix $(VIEWS_DIR)/,nlc.gds nlc.lef nlc.v nlc_power.v $(foreach mode,$(VIEW_MODES),nlc_$(mode).sdc) \
              $(foreach corner,$(VIEW_CORNERS),nlc_$(corner).spef $(foreach mode,$(VIEW_MODES),nlc_$(mode)_$(corner).lib)))
VIEW_CHECK_DIR := $(VIEWS_DIR)/check
VIEW_REPORTS := $(addprefix $(VIEW_CHECK_DIR)/,router.txt $(foreach mode,$(VIEW_MODES),sdc_$(mode).txt) \
                $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),flat_$(mode)_$(corner).txt model_$(mode)_$(corner).txt)))
VIEWS_SELFTEST_DIR := $(CHECK_DIR)/views_selftest

.PHONY: views views-check views-check-selftest views-commit

# one session a view, named by $(1), on the constraints $(2)
view_run = mkdir -p $(VIEWS_DIR)/sessions && VIEW=$(1) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC="$(2)" $(LAYOUT_COMMAND) \
    $(LAYOUT_LOG) $(VIEWS_DIR)/sessions/$(1).log flow/views.tcl > /dev/null \
    || { tail -20 $(VIEWS_DIR)/sessions/$(1).log; exit 1; }

$(VIEWS_DIR)/nlc.gds: $(FLOW_DIR)/nlc.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/sessions/abstract/nlc.lef $(VIEWS_DIR)/nlc.v $(VIEWS_DIR)/nlc_power.v &: $(VIEW_COMMON)
	$(call view_run,abstract,)

# the pins in the order of the interface's port tables, then the supplies
$(VIEWS_DIR)/nlc.lef: $(VIEWS_DIR)/sessions/abstract/nlc.lef doc/interface.rst scripts/order_lef.py scripts/pin_tables.py
	python3 scripts/order_lef.py --lef $< --interface doc/interface.rst --out $@

define view_sdc
$(VIEWS_DIR)/nlc_$(1).sdc: $(VIEW_COMMON) $(SDC_$(1))
	$$(call view_run,$(1),$(SDC_$(1)))
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc,$(mode))))

# the parasitics of each corner, and a timing model of each mode at each corner, one session each
define view_corner
$(VIEWS_DIR)/nlc_$(2).spef: $(VIEW_COMMON)
	$$(call view_run,spef_$(1),)
endef

define view_model
$(VIEWS_DIR)/nlc_$(1)_$(3).lib: $(VIEWS_DIR)/nlc_$(3).spef $(VIEW_COMMON) $(SDC_$(1))
	$$(call view_run,$(1)_$(2),$(SDC_$(1)))
endef

VIEW_CORNER_PAIRS := ss:ss_100C_1v60 tt:tt_025C_1v80 ff:ff_n40C_1v95
$(foreach pair,$(VIEW_CORNER_PAIRS),$(eval $(call view_corner,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))
$(foreach mode,$(VIEW_MODES),$(foreach pair,$(VIEW_CORNER_PAIRS),\
    $(eval $(call view_model,$(mode),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))))

# each view read back as the top reads it, with reports in $(1)/check: the abstract and the netlist by
# the router, the constraints and the timing models by static timing
view_read_abstract = mkdir -p $(1)/check && VIEWS_DIR=$(1) VIEW_REPORT=$(1)/check/router.txt $(LAYOUT_COMMAND) \
    $(LAYOUT_LOG) $(1)/check/router.log scripts/read_abstract.tcl > /dev/null \
    || { tail -20 $(1)/check/router.log; exit 1; }

# static timing of kind $(2) (flat, model or constraints) of mode $(3) at corner $(4) under the
# constraints $(5), reported as $(6)
view_timing = mkdir -p $(1)/check && VIEWS_DIR=$(1) VIEW_TIMING=$(2) VIEW_MODE=$(3) VIEW_CORNER=$(4) VIEW_SDC="$(5)" \
    VIEW_REPORT=$(1)/check/$(6).txt $(TIMING_COMMAND) scripts/view_timing.tcl > $(1)/check/$(6).log 2>&1 \
    || { tail -20 $(1)/check/$(6).log; exit 1; }

$(VIEW_CHECK_DIR)/router.txt: $(VIEWS_DIR)/nlc.lef $(VIEWS_DIR)/nlc.v $(MACRO_VIEWS) scripts/read_abstract.tcl tools/tools.mk tools/views.mk
	$(call view_read_abstract,$(VIEWS_DIR))

# each mode's SDC on the routed netlist with the slow corner's parasitics
define view_check_mode
$(VIEW_CHECK_DIR)/sdc_$(1).txt: $(VIEWS_DIR)/nlc_$(1).sdc $(VIEWS_DIR)/nlc.v $(VIEWS_DIR)/nlc_ss_100C_1v60.spef \
        scripts/view_timing.tcl tools/views.mk
	$$(call view_timing,$(VIEWS_DIR),constraints,$(1),ss_100C_1v60,$(VIEWS_DIR)/nlc_$(1).sdc,sdc_$(1))
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_check_mode,$(mode))))

# flat timing of the routed netlist and timing of the model in a wrapper, under the constraints that
# wrote the model
define view_check_corner
$(VIEW_CHECK_DIR)/flat_$(1)_$(2).txt: $(VIEWS_DIR)/nlc.v $(VIEWS_DIR)/nlc_$(2).spef $(SDC_$(1)) scripts/view_timing.tcl tools/views.mk
	$$(call view_timing,$(VIEWS_DIR),flat,$(1),$(2),$(SDC_$(1)),flat_$(1)_$(2))

$(VIEW_CHECK_DIR)/model_$(1)_$(2).txt: $(VIEWS_DIR)/nlc.v $(VIEWS_DIR)/nlc_$(1)_$(2).lib $(SDC_$(1)) scripts/view_timing.tcl tools/views.mk
	$$(call view_timing,$(VIEWS_DIR),model,$(1),$(2),$(SDC_$(1)),model_$(1)_$(2))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_check_corner,$(mode),$(corner)))))

# every view present, the LEF's pins in the interface's order and on the floorplan's edges and layers,
# nothing of the block's signals above met4, each view read back, and the models against flat timing
views_check = $(GDS_COMMAND) scripts/check_views.py --views $(1) --def $(FLOW_DIR)/$(FINAL_STAGE).def \
    --interface doc/interface.rst --floorplan doc/floorplan.rst --corners $(VIEW_CORNERS) --modes $(VIEW_MODES)

views: $(VIEW_FILES) $(VIEW_REPORTS)
	$(call views_check,$(VIEWS_DIR))

views-check: $(VIEW_REPORTS)
	$(call views_check,$(VIEWS_DIR))

# a copy of the views in $(1) with $(2) edited by the sed script $(3), which must change it; the other
# views and the reports are links to the real ones
view_case = rm -rf $(1) && mkdir -p $(1)/check \
    && for file in $(notdir $(VIEW_FILES)); do ln -s $(abspath $(VIEWS_DIR))/$$file $(1)/$$file; done \
    && for file in $(notdir $(VIEW_REPORTS)); do ln -s $(abspath $(VIEW_CHECK_DIR))/$$file $(1)/check/$$file; done \
    && rm $(1)/$(2) && sed -f $(3) $(VIEWS_DIR)/$(2) > $(1)/$(2) \
    && { ! cmp -s $(VIEWS_DIR)/$(2) $(1)/$(2) || { echo "views-check-selftest: $(3) changes nothing"; exit 1; }; }

# the check of the views in $(1) must fail, on a line that matches $(2)
view_case_fails = if $(call views_check,$(1)) > $(1)/check.log 2>&1; then \
        echo "views-check-selftest: the check passed the views of $(1)"; exit 1; fi; \
    grep "^views FAIL" $(1)/check.log; \
    grep -q "$(2)" $(1)/check.log || { echo "views-check-selftest: $(1) failed for another reason"; exit 1; }

# a LEF with a renamed pin, a LEF with one pin moved down the list, and a slow model whose
# clock-to-output arc of eq_valid is far from flat timing; each case reads back the view it edits
views-check-selftest: $(VIEW_FILES) $(VIEW_REPORTS)
	@$(call view_case,$(VIEWS_SELFTEST_DIR)/pin_renamed,nlc.lef,tests/cases/views_pin_renamed.sed)
	@rm $(VIEWS_SELFTEST_DIR)/pin_renamed/check/router.txt
	@$(call view_read_abstract,$(VIEWS_SELFTEST_DIR)/pin_renamed)
	@$(call view_case_fails,$(VIEWS_SELFTEST_DIR)/pin_renamed,^views FAIL lef_ports: .*missing hresp.*not in the netlist hresp_renamed)
	@$(call view_case,$(VIEWS_SELFTEST_DIR)/pin_reordered,nlc.lef,tests/cases/views_pin_reordered.sed)
	@rm $(VIEWS_SELFTEST_DIR)/pin_reordered/check/router.txt
	@$(call view_read_abstract,$(VIEWS_SELFTEST_DIR)/pin_reordered)
	@$(call view_case_fails,$(VIEWS_SELFTEST_DIR)/pin_reordered,^views FAIL lef_order: pin 1 is fb_index\[8\] where)
	@$(call view_case,$(VIEWS_SELFTEST_DIR)/arc_slowed,nlc_capture_ss_100C_1v60.lib,tests/cases/views_arc_slowed.sed)
	@rm $(VIEWS_SELFTEST_DIR)/arc_slowed/check/model_capture_ss_100C_1v60.txt
	@$(call view_timing,$(VIEWS_SELFTEST_DIR)/arc_slowed,model,capture,ss_100C_1v60,$(SDC_CAPTURE),model_capture_ss_100C_1v60)
	@$(call view_case_fails,$(VIEWS_SELFTEST_DIR)/arc_slowed,^views FAIL model_timing_capture_ss_100C_1v60: .*eq_valid setup)
	@echo "views-check-selftest: the check failed on the renamed pin, the reordered pins and the slow arc, as it must"

# the delivered LEF and timing models into views/, and the layout's tables into the integration notes,
# from the views of the routed database; VIEWS_RUN names the run that built it
VIEWS_RUN ?=
VIEWS_COMMIT ?= $(shell git rev-parse --short HEAD)
ifneq ($(filter views-commit,$(MAKECMDGOALS)),)
ifeq ($(VIEWS_RUN),)
$(error views-commit: name the run that built the layout, as in make views-commit VIEWS_RUN=S6)
endif
endif

VIEWS_COMMIT_DIR ?= views

views-commit: views clock-report
	mkdir -p $(VIEWS_COMMIT_DIR)
	rm -f $(VIEWS_COMMIT_DIR)/*.lib
	cp $(VIEWS_DIR)/nlc.lef $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/nlc_$(mode)_$(corner).lib)) \
	    $(VIEWS_COMMIT_DIR)/
	python3 scripts/integration_tables.py --doc doc/integration.rst --run $(VIEWS_RUN) --commit $(VIEWS_COMMIT) --modes $(VIEW_MODES) \
	    --lef $(VIEWS_DIR)/nlc.lef --reports $(VIEW_CHECK_DIR) --scan-chains $(FLOW_DIR)/scan_chains.txt \
	    --clock-reports $(foreach corner,$(CLOCK_CORNERS),$(REPORT_DIR)/clock_$(corner).txt)

# the whole sign-off from a clean build: layout, views, feed points, the sign-off command and the
# project's own checks, each failure listed in $(SIGNOFF_FAILED) and summed up on the last line

SIGNOFF_RUN := signoff run
SIGNOFF_CONFIG := signoff/nlc.toml
SIGNOFF_JOBS := 12
SIGNOFF_LOG := $(BUILD)/signoff_run.log
SIGNOFF_STATUS := $(BUILD)/signoff_status
SIGNOFF_FAILED := $(BUILD)/signoff_failed
SIGNOFF_CHECKS := check-floorplan check-floorplan-selftest clock-report clock-report-selftest scan-sim scan-sim-selftest \
                  scan-sim-final scan-sim-final-selftest \
                  xprop-sim xprop-sim-selftest latency-check latency-check-selftest bridge-proof bridge-proof-selftest \
                  views-check-selftest \
                  eqcheck eqcheck-final eqcheck-final-selftest

.PHONY: signoff

# make runs the lines that call $(MAKE) even under -n, so those lines hold only the call and the
# record of its failure
signoff:
	rm -rf $(FLOW_DIR) $(SYNTH_DIR) $(MACRO_DIR) $(VIEWS_DIR) $(CHECK_DIR)
	rm -f $(SIGNOFF_LOG) $(SIGNOFF_STATUS) $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -k layout || echo layout >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory views || echo views >> $(SIGNOFF_FAILED)
	@test -s $(FLOW_DIR)/9_eco.def -a -s $(FLOW_DIR)/nlc.gds \
	    || { echo "signoff: FAIL, no routed layout to judge (failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED)))"; exit 1; }
	python3 scripts/power_sources.py --def $(FLOW_DIR)/9_eco.def --out signoff/nlc_power.toml \
	    || echo feed-points >> $(SIGNOFF_FAILED)
	git diff --exit-code HEAD -- signoff/nlc_power.toml || echo feed-points-changed >> $(SIGNOFF_FAILED)
	{ $(SIGNOFF_RUN) $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS); echo $$? > $(SIGNOFF_STATUS); } 2>&1 | tee $(SIGNOFF_LOG)
	@test "$$(cat $(SIGNOFF_STATUS))" = 0 || echo sign-off >> $(SIGNOFF_FAILED)
	for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || echo $$check >> $(SIGNOFF_FAILED); done
	@verdict=$$(tail -1 $(SIGNOFF_LOG) | grep -o "^SIGNOFF [A-Z]*"); \
	    test -n "$$verdict" || echo sign-off-verdict-missing >> $(SIGNOFF_FAILED); \
	    if test -s $(SIGNOFF_FAILED); then \
	        echo "signoff: FAIL, verdict $${verdict:-missing}, failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; \
	    else \
	        echo "signoff: $$verdict, feed points unchanged, views and own checks passed"; \
	    fi
