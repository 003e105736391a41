include tools/tools.mk

RTL ?= $(wildcard rtl/*.sv)
BUILD := build
MACRO_DIR := $(BUILD)/macros
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
REPORT_DIR := $(FLOW_DIR)/reports

SDC_FLOW := constraints/nlc_func_clocks.sdc constraints/nlc_dsp_ports.sdc constraints/nlc_ahb_ports.sdc \
            constraints/nlc_scan_ports.sdc constraints/nlc_crossings.sdc constraints/nlc_limits.sdc constraints/nlc_derates.sdc
SDC_FUNC := $(SDC_FLOW) constraints/nlc_func_mode.sdc
SDC_SHIFT := constraints/nlc_shift_clocks.sdc constraints/nlc_dsp_ports.sdc constraints/nlc_ahb_ports.sdc \
             constraints/nlc_scan_ports.sdc constraints/nlc_crossings.sdc constraints/nlc_limits.sdc constraints/nlc_derates.sdc \
             constraints/nlc_shift_mode.sdc

MACRO_VIEWS := $(MACRO_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
               $(MACRO_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
LAYOUT_COMMON := flow/settings.tcl flow/load.tcl $(SDC_FLOW) $(MACRO_VIEWS) tools/tools.mk

export PDK_ROOT ?= /opt/pdk
export MACRO_DIR SYNTH_DIR FLOW_DIR REPORT_DIR
export FLOW_SDC := $(SDC_FLOW)

.PHONY: setup synth floorplan pdn scan-swap place check-floorplan check-floorplan-selftest \
        ci-gate ci-gate-selftest report ci-flow clean-flow FORCE \
        cts global-route route finish gds layout clock-report clock-report-selftest layout-report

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
$(eval $(call layout_stage,4_place,$(FLOW_DIR)/3_scan_swap.odb flow/place.tcl flow/scan_stitch.tcl,flow/place.tcl))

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

$(eval $(call layout_stage,5_cts,$(FLOW_DIR)/4_place.odb flow/cts.tcl $(ROUTE_COMMON),flow/cts.tcl))
$(eval $(call layout_stage,6_global_route,$(FLOW_DIR)/5_cts.odb flow/global_route.tcl $(ROUTE_COMMON),flow/global_route.tcl))
$(eval $(call layout_stage,7_route,$(FLOW_DIR)/6_global_route.odb flow/route.tcl $(ROUTE_COMMON),flow/route.tcl))
$(eval $(call layout_stage,8_finish,$(FLOW_DIR)/7_route.odb flow/finish.tcl $(ROUTE_COMMON),flow/finish.tcl))

cts: $(FLOW_DIR)/5_cts.odb
global-route: $(FLOW_DIR)/6_global_route.odb
route: $(FLOW_DIR)/7_route.odb
finish: $(FLOW_DIR)/8_finish.odb

# skew, insertion delay and clock-pin slew of the tree, one corner a session
CLOCK_CORNERS := ss tt ff
clock-report: $(FLOW_DIR)/5_cts.odb
	mkdir -p $(REPORT_DIR)
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	    CLOCK_CORNER=$$corner CLOCK_DATABASE=$(FLOW_DIR)/5_cts.odb CLOCK_REPORT=$(REPORT_DIR)/clock_$$corner.txt \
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

# GDS from the routed DEF, the cells' and the SRAM's layouts, and a picture of it
gds: $(FLOW_DIR)/nlc.gds

$(FLOW_DIR)/nlc.gds: $(FLOW_DIR)/8_finish.odb scripts/merge_gds.py $(MACRO_VIEWS)
	$(GDS_COMMAND) scripts/merge_gds.py --def $(FLOW_DIR)/8_finish.def --macro-dir $(MACRO_DIR) \
	    --out $@ > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	mkdir -p $(REPORT_DIR)
	$(PICTURE_COMMAND) flow/picture_routed.tcl > $(FLOW_DIR)/picture_routed.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/picture_routed.log; exit 1; }

# routed timing at both corners, overflow, router violations, wire length, area and utilization
layout-report: $(FLOW_DIR)/8_finish.odb
	mkdir -p $(REPORT_DIR)
	REPORT_STAGE=8_finish REPORT_MODE=func REPORT_SDC="$(SDC_FUNC)" $(LAYOUT_COMMAND) $(LAYOUT_LOG) \
	    $(FLOW_DIR)/layout_report_func.log flow/layout_report.tcl > /dev/null || { tail -20 $(FLOW_DIR)/layout_report_func.log; exit 1; }
	REPORT_STAGE=8_finish REPORT_MODE=shift REPORT_SDC="$(SDC_SHIFT)" $(LAYOUT_COMMAND) $(LAYOUT_LOG) \
	    $(FLOW_DIR)/layout_report_shift.log flow/layout_report.tcl > /dev/null || { tail -20 $(FLOW_DIR)/layout_report_shift.log; exit 1; }
	@cat $(REPORT_DIR)/global_route.txt $(REPORT_DIR)/routed_func.txt $(REPORT_DIR)/routed_shift.txt
	@echo "router_violations $$(grep -c '^ *violation type\|^violation type' $(REPORT_DIR)/route_drc.rpt || true)"
	@grep -h "Found .* net violations\|violations" $(REPORT_DIR)/antenna.rpt | tail -2

layout: cts route finish gds clock-report layout-report

# gates after placement

ci-gate: $(FLOW_DIR)/4_place.odb
	GATE_MODE=func GATE_SDC="$(SDC_FUNC)" $(LAYOUT_COMMAND) $(LAYOUT_LOG) $(FLOW_DIR)/ci_gate_func.log \
	    flow/ci_gate.tcl > /dev/null || { grep -h "^gate" $(FLOW_DIR)/ci_gate_func.log; exit 1; }
	@grep -h "^gate" $(FLOW_DIR)/ci_gate_func.log
	GATE_MODE=shift GATE_SDC="$(SDC_SHIFT)" $(LAYOUT_COMMAND) $(LAYOUT_LOG) $(FLOW_DIR)/ci_gate_shift.log \
	    flow/ci_gate.tcl > /dev/null || { grep -h "^gate" $(FLOW_DIR)/ci_gate_shift.log; exit 1; }
	@grep -h "^gate" $(FLOW_DIR)/ci_gate_shift.log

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
	    --settings flow/settings.tcl --macros $(MACRO_DIR)/macros.txt

check-floorplan-selftest: $(FLOW_DIR)/4_place.odb
	python3 tests/check_floorplan_selftest.py --def $(FLOW_DIR)/4_place.def --swap-def $(FLOW_DIR)/3_scan_swap.def \
	    --settings flow/settings.tcl --macros $(MACRO_DIR)/macros.txt --cases tests/cases

# placed timing, density, congestion and a picture

report: $(FLOW_DIR)/4_place.odb
	mkdir -p $(REPORT_DIR)
	$(LAYOUT_COMMAND) $(LAYOUT_LOG) $(FLOW_DIR)/report.log flow/report.tcl > /dev/null \
	    || { tail -20 $(FLOW_DIR)/report.log; exit 1; }
	$(PICTURE_COMMAND) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

ci-flow: ci-gate ci-gate-selftest check-floorplan check-floorplan-selftest report

clean-flow:
	rm -rf $(FLOW_DIR) $(SYNTH_DIR)
