# Valaam-RSP build

# installed flow scripts and kit platforms, where the environment does not name them
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include tools/units.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: ci-function all ci synth-lane floorplan-lane place-lane views-lane synth-top floorplan-top place-top \
	cts-lane route-lane eco-lane final-lane cts-top route-top eco-top final-top views-top signoff-lane signoff-top images-routed \
	handoff handoff-sdc-bad port-slack check-views check-views-bad check-lane check-top check-lane-bad check-bumps check-bumps-bad bump-sources clock-classes ir-top equiv-lane early-lane early-top ci-flow images model signoff FORCE \
	ci-flow-lane ci-flow-top ci-function-lane ci-function-top ci-mutants-top function-lane function-top mutants-top

BUILD := build
LANE := $(BUILD)/lane
TOP := $(BUILD)/top
# the views' stamps come from pattern rules: keep them, so that the next run compares against them
.SECONDARY: $(foreach corner,slow typical fast,$(LANE)/views/rsp_lane_$(corner).lib.hash $(TOP)/views/rsp_top_$(corner).lib.hash) \
	$(foreach level,lane top,$(foreach stem,func_slow func_fast shift_slow shift_fast,$(BUILD)/$(level)/views/rsp_$(level)_$(stem).sdc.hash))

# sources
WRAPPERS := rtl/rsp_sram_sp.sv rtl/rsp_rf_1r1w.sv rtl/rsp_clock_gate.sv rtl/rsp_sync.sv
LANE_RTL = rtl/rsp_pkg.sv $(WRAPPERS) $(sort $(wildcard rtl/rsp_lane*.sv))
TOP_RTL = rtl/rsp_pkg.sv $(filter-out rtl/rsp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LANE_MACRO_LIBS := $(addprefix $(LIB_DIR)/,fakeram7_64x256.lib fakeram_256x64.lib fakeregfile_64x64.lib)
TOP_MACRO_LIBS := $(addprefix $(LIB_DIR)/,fakeram7_256x34.lib fakeram7_64x256.lib)
FLOW_COMMON := flow/settings.tcl flow/common.tcl tools/layout_hooks.tcl

# lane core as "width height" in um: the outline fixed at RTL freeze (the plan, section Floorplan), 3,653
# sites by 487 rows; empty sizes it from the netlist
LANE_CORE ?= 197.262 131.49
export LANE_CORE

all: place-lane

# content stamp: FILE is rewritten only when the content of its inputs changes, so make reruns a stage
# only when what it reads has changed, whatever the files' dates
define stamp
	@mkdir -p $(dir $(1)); new=$(1).new.$$$$; { sha256sum $(2); echo '$(3)'; } | sha256sum > $$new; \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "stamp: $(1) changed"; fi
endef

# one layout stage of a level: $(1) level, $(2) script, $(3) output database, $(4) input database
define stage
	$(call run_layout,$(1),$(2),$(3),$(4),$(5))
	@grep -h "^slack\|^scan\|^floorplan:\|^trunk\|^clock tree:\|^route:\|^final:" $(basename $(3)).log || true
endef

# lane synthesis
$(LANE)/synth.hash: FORCE
	$(call stamp,$@,$(LANE_RTL) constraints/rsp_lane.sdc tools/synth.tcl tools/tools.mk,$(SLOW_LIBS) $(SYNTH_DONT_USE))
$(LANE)/synth.v: $(LANE)/synth.hash
	$(call run_synthesis,$@,rsp_lane,$(LANE_RTL),constraints/rsp_lane.sdc,$(LANE_MACRO_LIBS),)
	@grep -h "FLOW-040" $(LANE)/synth.log
synth-lane: $(LANE)/synth.v

# lane floorplan and grid
$(LANE)/2_floorplan.hash: $(LANE)/synth.v FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/floorplan.tcl flow/floorplan_lane.tcl constraints/rsp_lane.sdc,$(LANE_CORE))
$(LANE)/2_floorplan.odb: $(LANE)/2_floorplan.hash
	$(call stage,lane,flow/floorplan.tcl,$@,,$(LANE)/synth.v)
$(LANE)/3_pdn.hash: $(LANE)/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/pdn.tcl flow/pdn_lane.tcl)
$(LANE)/3_pdn.odb: $(LANE)/3_pdn.hash
	$(call stage,lane,flow/pdn.tcl,$@,$(LANE)/2_floorplan.odb)
floorplan-lane: $(LANE)/3_pdn.odb

# lane scan swap, placement, stitch and repair
$(LANE)/4_scan.hash: $(LANE)/3_pdn.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/scan_swap.tcl)
$(LANE)/4_scan.odb: $(LANE)/4_scan.hash
	$(call stage,lane,flow/scan_swap.tcl,$@,$(LANE)/3_pdn.odb)
$(LANE)/5_gpl.hash: $(LANE)/4_scan.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/global_place.tcl)
$(LANE)/5_gpl.odb: $(LANE)/5_gpl.hash
	$(call stage,lane,flow/global_place.tcl,$@,$(LANE)/4_scan.odb)
$(LANE)/6_stitch.hash: $(LANE)/5_gpl.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/scan_stitch.tcl flow/scan_stitch_lane.tcl)
$(LANE)/6_stitch.odb: $(LANE)/6_stitch.hash
	$(call stage,lane,flow/scan_stitch.tcl,$@,$(LANE)/5_gpl.odb)
$(LANE)/7_place.hash: $(LANE)/6_stitch.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/resize.tcl)
$(LANE)/7_place.odb: $(LANE)/7_place.hash
	$(call stage,lane,flow/resize.tcl,$@,$(LANE)/6_stitch.odb)
$(LANE)/8_export.hash: $(LANE)/7_place.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/export.tcl)
$(LANE)/8_export.odb: $(LANE)/8_export.hash
	$(call stage,lane,flow/export.tcl,$@,$(LANE)/7_place.odb)
place-lane: $(LANE)/8_export.odb

# lane clock tree and repair at both corners
LAYOUT_CORNERS := flow/corners.tcl flow/settings_route.tcl
$(LANE)/9_cts.hash: $(LANE)/8_export.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) $(LAYOUT_CORNERS) flow/cts.tcl flow/cts_lane.tcl constraints/rsp_lane.sdc)
$(LANE)/9_cts.odb: $(LANE)/9_cts.hash
	$(call stage,lane,flow/cts.tcl,$@,$(LANE)/8_export.odb)
cts-lane: $(LANE)/9_cts.odb

# lane global route, detailed route and fill
$(LANE)/10_grt.hash: $(LANE)/9_cts.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) $(LAYOUT_CORNERS) flow/global_route.tcl constraints/rsp_lane.sdc)
$(LANE)/10_grt.odb: $(LANE)/10_grt.hash
	$(call stage,lane,flow/global_route.tcl,$@,$(LANE)/9_cts.odb)
$(LANE)/11_route.hash: $(LANE)/10_grt.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) $(LAYOUT_CORNERS) flow/route.tcl constraints/rsp_lane.sdc)
$(LANE)/11_route.odb: $(LANE)/11_route.hash
	$(call stage,lane,flow/route.tcl,$@,$(LANE)/10_grt.odb)
route-lane: $(LANE)/11_route.odb

# lane ECO on the routed design
$(LANE)/12_eco.hash: $(LANE)/11_route.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) $(LAYOUT_CORNERS) flow/eco.tcl constraints/rsp_lane.sdc)
$(LANE)/12_eco.odb: $(LANE)/12_eco.hash
	$(call stage,lane,flow/eco.tcl,$@,$(LANE)/11_route.odb)
eco-lane: $(LANE)/12_eco.odb

# lane final layout, netlist and parasitics, then the GDS
$(LANE)/13_final.hash: $(LANE)/12_eco.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) $(LAYOUT_CORNERS) flow/final.tcl constraints/rsp_lane.sdc)
$(LANE)/13_final.odb: $(LANE)/13_final.hash
	$(call stage,lane,flow/final.tcl,$@,$(LANE)/12_eco.odb)
$(LANE)/final.gds.hash: $(LANE)/13_final.odb FORCE
	$(call stamp,$@,$< flow/merge_gds.py,$(LANE_LEFS) $(KIT_GDS))
$(LANE)/final.gds: $(LANE)/final.gds.hash
	$(call merge_gds,$(LANE)/final.def,$@,$(LANE_LEFS),)
final-lane: $(LANE)/final.gds

# lane views for the top from the routed lane: abstract, and timing one corner a session
$(LANE)/views/rsp_lane.lef.hash: $(LANE)/13_final.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/abstract.tcl,)
$(LANE)/views/rsp_lane.lef: $(LANE)/views/rsp_lane.lef.hash
	$(call run_layout,lane,flow/abstract.tcl,$@,$(LANE)/13_final.odb)
$(LANE)/views/rsp_lane_%.lib.hash: $(LANE)/13_final.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/timing_model.tcl constraints/rsp_lane.sdc,$*)
$(LANE)/views/rsp_lane_%.lib: $(LANE)/views/rsp_lane_%.lib.hash
	$(call run_layout,lane,flow/timing_model.tcl,$@,$(LANE)/13_final.odb,,$(if $(filter slow,$*),SS,$(if $(filter fast,$*),FF,TT)))
views-lane: $(LANE)/views/rsp_lane.lef $(LANE)/views/rsp_lane_slow.lib $(LANE)/views/rsp_lane_fast.lib \
	$(LANE)/views/rsp_lane_typical.lib


# lane checks: flow rules, then floorplan and scan targets
$(LANE)/checks.hash: $(LANE)/8_export.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/checks.tcl scripts/check_floorplan.py,)
$(LANE)/checks.txt: $(LANE)/checks.hash
	$(call run_layout,lane,flow/checks.tcl,$(LANE)/checks.odb,$(LANE)/8_export.odb)
	python3 scripts/check_floorplan.py --level lane --def $(LANE)/placed.def | tee $@
check-lane: $(LANE)/checks.txt

# the floorplan check must fail on each bad case, with the message that the case expects
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan/lane_*.toml)
check-lane-bad: $(LANE)/8_export.odb
	@test -n "$(FLOORPLAN_CASES)" || { echo "check-lane-bad: no cases in tests/cases/floorplan"; exit 1; }
	@status=0; for file in $(FLOORPLAN_CASES); do \
	  scripts/expect_failure.sh "check-lane-bad: $$file" $(LANE)/bad/$$(basename $$file .toml).log \
	    "$$(sed -n 's/^# expect: //p' $$file)" \
	    python3 scripts/check_floorplan.py --level lane --def $(LANE)/placed.def --case $$file || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-lane-bad: the floorplan check failed on every case, as it must"; \
	else echo "check-lane-bad: FAIL"; fi; exit $$status

# lane equivalence of the placed netlist
equiv-lane: $(LANE)/8_export.odb
	$(call run_equivalence,$(realpath $(BUILD))/lane/equivalence,rsp_lane,$(LANE_RTL),$(LANE)/placed.v,$(LANE)/stages,,$(LANE_MACRO_LIBS),clk,)

# early sign-off runs
early-lane: $(LANE)/8_export.odb
	$(PIN) signoff run signoff/rsp_lane.toml -j $(THREADS) --early $(LANE)/placed.def --out $(BUILD)/signoff-early-lane
early-top: $(TOP)/synth.v
	$(PIN) signoff run signoff/rsp_top.toml -j $(THREADS) --early $(TOP)/synth.v --out $(BUILD)/signoff-early-top

# scan shift through every chain of a level's netlist, and the four-state reset simulation of the RTL and of
# the netlists
SIMS := $(BUILD)/sims
SCAN_LANE_NETLIST ?= $(LANE)/placed.v
SCAN_TOP_NETLIST ?= $(TOP)/placed.v
.PHONY: scan-sim-lane scan-sim-top scan-sim-bad reset-sim reset-sim-netlist reset-sim-bad
scan-sim-lane:
	@SCAN_LIBS='$(SLOW_LIBS)' SCAN_OUT=$(SIMS)/lane SIM_THREADS=$(THREADS) $(PIN) scripts/scan_shift.sh lane $(SCAN_LANE_NETLIST)
scan-sim-top:
	@SCAN_LIBS='$(SLOW_LIBS)' SCAN_OUT=$(SIMS)/top SIM_THREADS=$(THREADS) $(PIN) \
	  scripts/scan_shift.sh top $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)
reset-sim:
	@RESET_OUT=$(SIMS)/reset SIM_THREADS=$(THREADS) $(PIN) scripts/reset_sim.sh
reset-sim-netlist:
	@RESET_NETLISTS='$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)' SCAN_LIBS='$(SLOW_LIBS)' RESET_OUT=$(SIMS)/reset_netlist \
	  SIM_THREADS=$(THREADS) $(PIN) scripts/reset_sim.sh

# both simulations must fail on bad inputs
scan-sim-bad:
	@SCAN_LIBS='$(SLOW_LIBS)' SIM_THREADS=$(THREADS) $(PIN) scripts/scan_shift_bad.sh $(SIMS)/bad/scan \
	  $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST)
reset-sim-bad:
	@SIM_THREADS=$(THREADS) $(PIN) scripts/reset_sim_bad.sh $(SIMS)/bad/reset

# power states, flat timing, SLVT share and measured floorplan of the final levels
# Each script takes the final files unless given others, and fails on a missing one.
METRICS := $(BUILD)/metrics
FINAL_TOP_NETLIST ?= $(TOP)/final.v
FINAL_LANE_NETLIST ?= $(LANE)/final.v
FINAL_TOP_DEF ?= $(TOP)/final.def
FINAL_LANE_DEF ?= $(LANE)/final.def
FINAL_TOP_SPEF ?= $(TOP)/final_%s.spef
FINAL_LANE_SPEF ?= $(LANE)/final_%s.spef
FINAL_LANE_VIEW ?= $(LANE)/views/rsp_lane_%s.lib
FINAL_CLOCKS ?= propagated
.PHONY: power power-bad flat-timing slvt measure placed-parasitics
POWER_INPUTS = --top-netlist $(FINAL_TOP_NETLIST) --lane-netlist $(FINAL_LANE_NETLIST) \
	  --top-spef $(subst %s,slow,$(FINAL_TOP_SPEF)) --lane-spef $(subst %s,slow,$(FINAL_LANE_SPEF)) --clocks $(FINAL_CLOCKS) \
	  --timer '$(TIMER)'
power:
	$(PIN) python3 scripts/power.py $(POWER_INPUTS) --threads $(THREADS) --out $(METRICS)/power

# the power script must fail on bad timer reports, each put in place of one report of the last power run
power-bad:
	$(PIN) scripts/power_bad.sh $(METRICS)/power_bad $(METRICS)/power $(POWER_INPUTS)
flat-timing:
	$(PIN) python3 scripts/flat_timing.py --top-netlist $(FINAL_TOP_NETLIST) --lane-netlist $(FINAL_LANE_NETLIST) \
	  --top-spef $(FINAL_TOP_SPEF) --lane-spef $(FINAL_LANE_SPEF) --lane-view $(FINAL_LANE_VIEW) --clocks $(FINAL_CLOCKS) \
	  --timer '$(TIMER)' --out $(METRICS)/flat_timing
# clock arrival by branch and the top's hold buffers by class of path, on a top database (the final one unless
# CLASSES_DB names another); it reads placement estimates, and takes the hold buffers out for the slack before repair
CLASSES_DB ?= $(TOP)/13_final.odb
clock-classes:
	@mkdir -p $(METRICS) && FLOW_BUILD='$(BUILD)' FLOW_LEVEL=top FLOW_IN=$(CLASSES_DB) FLOW_OUT=$(METRICS)/clock_classes.odb \
	  CLASSES_OUT=$(METRICS)/clock_classes.txt $(PIN) $(TIMER) scripts/clock_classes.tcl > $(METRICS)/clock_classes.log 2>&1 \
	  || { tail -20 $(METRICS)/clock_classes.log; exit 1; }
	@sed -n '1,/^worst hold path/p' $(METRICS)/clock_classes.txt
slvt:
	python3 scripts/slvt.py --top-netlist $(FINAL_TOP_NETLIST) --lane-netlist $(FINAL_LANE_NETLIST)
measure:
	$(PIN) python3 scripts/measure.py --top-def $(FINAL_TOP_DEF) --lane-def $(FINAL_LANE_DEF) --top-spef $(FINAL_TOP_SPEF) \
	  --lane-spef $(FINAL_LANE_SPEF) --timer '$(TIMER)' --out $(METRICS)/measure

# wires estimated from the placed levels, for the scripts above before routing
placed-parasitics:
	@for level in lane top; do \
	  test -f $(BUILD)/$$level/8_export.odb || { echo "placed-parasitics: no $(BUILD)/$$level/8_export.odb"; exit 1; }; \
	  mkdir -p $(METRICS)/placed; echo "placed-parasitics: $$level"; \
	  MEASURE_LEVEL=$$level MEASURE_IN=$(BUILD)/$$level/8_export.odb MEASURE_OUT=$(METRICS)/placed/$$level.spef \
	    $(PIN) $(TIMER) scripts/measure_parasitics.tcl > $(METRICS)/placed/$$level.log 2>&1 || \
	    { tail -20 $(METRICS)/placed/$$level.log; exit 1; }; \
	done

# top synthesis, the lane kept as a block
$(TOP)/synth.hash: FORCE
	$(call stamp,$@,$(TOP_RTL) constraints/rsp_top.sdc tools/synth.tcl tools/tools.mk,$(SLOW_LIBS) $(SYNTH_DONT_USE))
$(TOP)/synth.v: $(TOP)/synth.hash
	$(call run_synthesis,$@,rsp_top,$(TOP_RTL),constraints/rsp_top.sdc,$(TOP_MACRO_LIBS),rsp_lane)
	@grep -h "FLOW-040" $(TOP)/synth.log
synth-top: $(TOP)/synth.v

# registers and cells by unit: each level built again with its units kept, beside the flat netlists
# UNIT_SIZES_FLAT names the folder that holds lane/synth.v and top/synth.v, and UNIT_SIZES_RUNS the runs
# that made them, which the plan's table names.
UNITS := $(BUILD)/units
UNIT_SIZES_FLAT ?= $(BUILD)
UNIT_SIZES_RUNS ?=
.PHONY: units-lane units-top unit-sizes unit-sizes-bad
$(UNITS)/lane/synth.v: $(LANE_RTL) constraints/rsp_lane.sdc tools/synth.tcl tools/synth_units.tcl tools/units.mk
	$(call run_unit_synthesis,$@,rsp_lane,$(LANE_RTL),constraints/rsp_lane.sdc,$(LANE_MACRO_LIBS),)
$(UNITS)/top/synth.v: $(TOP_RTL) constraints/rsp_top.sdc tools/synth.tcl tools/synth_units.tcl tools/units.mk
	$(call run_unit_synthesis,$@,rsp_top,$(TOP_RTL),constraints/rsp_top.sdc,$(TOP_MACRO_LIBS),rsp_lane)
units-lane: $(UNITS)/lane/synth.v
units-top: $(UNITS)/top/synth.v
UNIT_SIZES_INPUTS = --lane-flat $(UNIT_SIZES_FLAT)/lane/synth.v --lane-units $(UNITS)/lane/synth.v \
	--top-flat $(UNIT_SIZES_FLAT)/top/synth.v --top-units $(UNITS)/top/synth.v
unit-sizes: $(UNIT_SIZES_FLAT)/lane/synth.v $(UNIT_SIZES_FLAT)/top/synth.v $(UNITS)/lane/synth.v $(UNITS)/top/synth.v
	@test -n "$(UNIT_SIZES_RUNS)" || { echo "unit-sizes: name the runs behind the netlists in UNIT_SIZES_RUNS"; exit 1; }
	python3 scripts/unit_sizes.py $(UNIT_SIZES_INPUTS) --runs '$(UNIT_SIZES_RUNS)' --doc doc/plan.rst

# the unit count must fail on a lane netlist cut off in the middle of a cell, and on a missing one
unit-sizes-bad:
	@mkdir -p $(UNITS)
	@for case in tests/cases/unit_sizes/cut/synth.v $(UNITS)/missing/synth.v; do \
	  python3 scripts/unit_sizes.py $(UNIT_SIZES_INPUTS) --lane-flat $$case > $(UNITS)/bad.log 2>&1; status=$$?; \
	  cat $(UNITS)/bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q "FAIL: .*$$case" $(UNITS)/bad.log; then \
	    echo "unit-sizes-bad: $$case was not refused"; exit 1; \
	  fi; \
	done; echo "unit-sizes-bad: both bad inputs were refused, as they must be"

# top floorplan and grid, on the lane's abstract and slow view
$(TOP)/2_floorplan.hash: $(TOP)/synth.v $(LANE)/views/rsp_lane_slow.lib $(LANE)/views/rsp_lane.lef FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) $(FLOW_COMMON) flow/floorplan.tcl flow/floorplan_top.tcl constraints/rsp_top.sdc)
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.hash
	$(call stage,top,flow/floorplan.tcl,$@,,$(TOP)/synth.v)
$(TOP)/3_pdn.hash: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/pdn.tcl flow/pdn_top.tcl)
$(TOP)/3_pdn.odb: $(TOP)/3_pdn.hash
	$(call stage,top,flow/pdn.tcl,$@,$(TOP)/2_floorplan.odb)
floorplan-top: $(TOP)/3_pdn.odb

# top scan swap, placement, stitch and repair
$(TOP)/4_scan.hash: $(TOP)/3_pdn.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/scan_swap.tcl)
$(TOP)/4_scan.odb: $(TOP)/4_scan.hash
	$(call stage,top,flow/scan_swap.tcl,$@,$(TOP)/3_pdn.odb)
$(TOP)/5_gpl.hash: $(TOP)/4_scan.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/global_place.tcl)
$(TOP)/5_gpl.odb: $(TOP)/5_gpl.hash
	$(call stage,top,flow/global_place.tcl,$@,$(TOP)/4_scan.odb)
$(TOP)/6_stitch.hash: $(TOP)/5_gpl.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/scan_stitch.tcl flow/scan_stitch_top.tcl)
$(TOP)/6_stitch.odb: $(TOP)/6_stitch.hash
	$(call stage,top,flow/scan_stitch.tcl,$@,$(TOP)/5_gpl.odb)
$(TOP)/7_place.hash: $(TOP)/6_stitch.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/resize.tcl)
$(TOP)/7_place.odb: $(TOP)/7_place.hash
	$(call stage,top,flow/resize.tcl,$@,$(TOP)/6_stitch.odb)
$(TOP)/8_export.hash: $(TOP)/7_place.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/export.tcl)
$(TOP)/8_export.odb: $(TOP)/8_export.hash
	$(call stage,top,flow/export.tcl,$@,$(TOP)/7_place.odb)
place-top: $(TOP)/8_export.odb

# top clock trunk, then the tree below its taps and repair at both corners, on the lane's slow and fast views
$(TOP)/9_trunk.hash: $(TOP)/8_export.odb $(LANE)/views/rsp_lane_fast.lib FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) $(FLOW_COMMON) $(LAYOUT_CORNERS) flow/trunk.tcl flow/trunk_report.tcl constraints/rsp_top.sdc)
$(TOP)/9_trunk.odb: $(TOP)/9_trunk.hash
	$(call stage,top,flow/trunk.tcl,$@,$(TOP)/8_export.odb)
$(TOP)/9_cts.hash: $(TOP)/9_trunk.odb $(LANE)/views/rsp_lane_fast.lib FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) $(FLOW_COMMON) $(LAYOUT_CORNERS) flow/cts.tcl flow/cts_top.tcl flow/trunk_report.tcl flow/hold_margin_top.tcl constraints/rsp_top.sdc)
$(TOP)/9_cts.odb: $(TOP)/9_cts.hash
	$(call stage,top,flow/cts.tcl,$@,$(TOP)/9_trunk.odb)
cts-top: $(TOP)/9_cts.odb

# top global route, detailed route and fill
$(TOP)/10_grt.hash: $(TOP)/9_cts.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) $(LAYOUT_CORNERS) flow/global_route.tcl flow/global_route_top.tcl flow/trunk_report.tcl flow/hold_margin_top.tcl constraints/rsp_top.sdc)
$(TOP)/10_grt.odb: $(TOP)/10_grt.hash
	$(call stage,top,flow/global_route.tcl,$@,$(TOP)/9_cts.odb)
$(TOP)/11_route.hash: $(TOP)/10_grt.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) $(LAYOUT_CORNERS) flow/route.tcl constraints/rsp_top.sdc)
$(TOP)/11_route.odb: $(TOP)/11_route.hash
	$(call stage,top,flow/route.tcl,$@,$(TOP)/10_grt.odb)
route-top: $(TOP)/11_route.odb

# top ECO on the routed design
$(TOP)/12_eco.hash: $(TOP)/11_route.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) $(LAYOUT_CORNERS) flow/eco.tcl flow/eco_top.tcl flow/hold_margin_top.tcl constraints/rsp_top.sdc)
$(TOP)/12_eco.odb: $(TOP)/12_eco.hash
	$(call stage,top,flow/eco.tcl,$@,$(TOP)/11_route.odb)
eco-top: $(TOP)/12_eco.odb

# top final layout, netlist and parasitics, then the GDS with the lane's own
$(TOP)/13_final.hash: $(TOP)/12_eco.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) $(LAYOUT_CORNERS) flow/final.tcl constraints/rsp_top.sdc)
$(TOP)/13_final.odb: $(TOP)/13_final.hash
	$(call stage,top,flow/final.tcl,$@,$(TOP)/12_eco.odb)
$(TOP)/final.gds.hash: $(TOP)/13_final.odb $(LANE)/final.gds $(LANE)/views/rsp_lane.lef FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) flow/merge_gds.py,$(TOP_LEFS) $(KIT_GDS))
$(TOP)/final.gds: $(TOP)/final.gds.hash
	$(call merge_gds,$(TOP)/final.def,$@,$(TOP_LEFS),rsp_lane=$(LANE)/final.gds)
final-top: $(TOP)/final.gds

# top abstract and timing views for the chip, timing one corner a session
$(TOP)/views/rsp_top.lef.hash: $(TOP)/13_final.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/abstract.tcl,)
$(TOP)/views/rsp_top.lef: $(TOP)/views/rsp_top.lef.hash
	$(call run_layout,top,flow/abstract.tcl,$@,$(TOP)/13_final.odb)
$(TOP)/views/rsp_top_%.lib.hash: $(TOP)/13_final.odb $(LANE)/views/rsp_lane_%.lib FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) $(FLOW_COMMON) flow/timing_model.tcl constraints/rsp_top.sdc,$*)
$(TOP)/views/rsp_top_%.lib: $(TOP)/views/rsp_top_%.lib.hash
	$(call run_layout,top,flow/timing_model.tcl,$@,$(TOP)/13_final.odb,,$(if $(filter slow,$*),SS,$(if $(filter fast,$*),FF,TT)))
views-top: $(TOP)/views/rsp_top.lef $(TOP)/views/rsp_top_slow.lib $(TOP)/views/rsp_top_fast.lib $(TOP)/views/rsp_top_typical.lib

# hand-off constraints of each mode and corner, with the port budgets resolved to numbers, each read back in a
# fresh session; the stem is MODE_CORNER
sdc_mode = $(word 1,$(subst _, ,$(1)))
sdc_corner = $(word 2,$(subst _, ,$(1)))
READBACK_TIMER := sta -threads $(THREADS) -no_init -no_splash -exit
define handoff_sdc
	$(call run_layout,$(1),flow/handoff_sdc.tcl,$(2),$(BUILD)/$(1)/13_final.odb,,$(if $(filter slow,$(4)),SS,FF))
	@tail -1 $(basename $(2)).log
	$(PIN) python3 scripts/check_handoff_sdc.py --level $(1) --sdc $(2) --mode $(3) --corner $(4) \
	  --constraints constraints/rsp_$(1).sdc --netlist $(BUILD)/$(1)/final.v --lane-view $(LANE)/views/rsp_lane_$(4).lib \
	  --timer '$(READBACK_TIMER)' --log $(basename $(2))_readback.log
endef
$(LANE)/views/rsp_lane_%.sdc.hash: $(LANE)/13_final.odb FORCE
	$(call stamp,$@,$< $(LANE)/final_$(call sdc_corner,$*).spef $(LANE)/final.v $(FLOW_COMMON) $(LAYOUT_CORNERS) \
	  flow/handoff_sdc.tcl flow/routed_corner.tcl scripts/handoff_sdc_read.tcl scripts/check_handoff_sdc.py constraints/rsp_lane.sdc \
	  $(SIGNOFF_SDC_DIR)/sdc.tcl,$*)
$(LANE)/views/rsp_lane_%.sdc: export SIGNOFF_MODE = $(call sdc_mode,$*)
$(LANE)/views/rsp_lane_%.sdc: $(LANE)/views/rsp_lane_%.sdc.hash
	$(call handoff_sdc,lane,$@,$(call sdc_mode,$*),$(call sdc_corner,$*))
$(TOP)/views/rsp_top_%.sdc.hash: $(TOP)/13_final.odb $(LANE)/views/rsp_lane_slow.lib $(LANE)/views/rsp_lane_fast.lib FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) $(TOP)/final_$(call sdc_corner,$*).spef $(TOP)/final.v $(FLOW_COMMON) \
	  $(LAYOUT_CORNERS) flow/handoff_sdc.tcl flow/routed_corner.tcl scripts/handoff_sdc_read.tcl scripts/check_handoff_sdc.py \
	  constraints/rsp_top.sdc $(SIGNOFF_SDC_DIR)/sdc.tcl,$*)
$(TOP)/views/rsp_top_%.sdc: export SIGNOFF_MODE = $(call sdc_mode,$*)
$(TOP)/views/rsp_top_%.sdc: $(TOP)/views/rsp_top_%.sdc.hash
	$(call handoff_sdc,top,$@,$(call sdc_mode,$*),$(call sdc_corner,$*))

# hand-off files of both levels for chip integration, copied into one folder with a manifest: LEVEL:VIEW:CORNER:MODE:FILE
HANDOFF_RUN ?= unnamed
HANDOFF_RELEASE ?= -
HANDOFF := $(BUILD)/handoff
handoff_files = $(1):gds:-:-:$(BUILD)/$(1)/final.gds $(1):lef:-:-:$(BUILD)/$(1)/views/rsp_$(1).lef \
	$(foreach corner,slow typical fast,$(1):liberty:$(corner):-:$(BUILD)/$(1)/views/rsp_$(1)_$(corner).lib) \
	$(1):netlist:-:-:$(BUILD)/$(1)/final.v $(foreach corner,slow fast,$(1):spef:$(corner):-:$(BUILD)/$(1)/final_$(corner).spef) \
	$(foreach mode,func shift,$(foreach corner,slow fast,$(1):sdc:$(corner):$(mode):$(BUILD)/$(1)/views/rsp_$(1)_$(mode)_$(corner).sdc))
HANDOFF_FILES := $(call handoff_files,lane) $(call handoff_files,top)
HANDOFF_SDC := $(foreach entry,$(filter %.sdc,$(HANDOFF_FILES)),$(lastword $(subst :, ,$(entry))))
handoff: final-lane final-top views-lane views-top $(HANDOFF_SDC) check-views
	$(PIN) python3 scripts/handoff.py --out $(HANDOFF) --run '$(HANDOFF_RUN)' --release '$(HANDOFF_RELEASE)' $(HANDOFF_FILES)

# the SDC check must fail on each bad case, each added to the lane's functional SDC at the slow corner
# views check: each level's LEF and three Liberty views against its final netlist and DEF, and the corners'
# delays in order; the ports that the sign-off configuration lists as constant or unread have no arc, and
# the top's resets, timed by a maximum delay alone, no hold arc
VIEWS_ARGS_lane := --allow signoff/rsp_lane.toml
VIEWS_ARGS_top := --allow signoff/rsp_top.toml --max-only presetn --max-only rst_n
check_views = $(PIN) python3 scripts/check_views.py --level rsp_$(1) --netlist $(BUILD)/$(1)/final.v \
	--def $(BUILD)/$(1)/final.def --lef $(BUILD)/$(1)/views/rsp_$(1).lef \
	$(foreach corner,slow typical fast,--lib $(corner)=$(BUILD)/$(1)/views/rsp_$(1)_$(corner).lib) $(VIEWS_ARGS_$(1))
check-views: views-lane views-top
	$(call check_views,lane) | tee $(LANE)/views/check.log
	$(call check_views,top) | tee $(TOP)/views/check.log
# worst port paths of each level in func mode at both corners, under constraints/ and under the hand-off SDC
port-slack: flow/routed_corner.tcl $(foreach level,lane top,$(foreach corner,slow fast,$(BUILD)/$(level)/views/rsp_$(level)_func_$(corner).sdc))
	@mkdir -p $(METRICS)/port_slack; rm -f $(METRICS)/port_slack.txt; \
	for level in lane top; do for corner in slow fast; do for sdc in constraints $(BUILD)/$$level/views/rsp_$${level}_func_$$corner.sdc; do \
	  log=$(METRICS)/port_slack/$$level-$$corner-$$(basename $$sdc .sdc).log; \
	  FLOW_BUILD='$(BUILD)' FLOW_LEVEL=$$level FLOW_IN=$(BUILD)/$$level/13_final.odb FLOW_CORNER=$$(test $$corner = slow && echo SS || echo FF) \
	    SIGNOFF_MODE=func PORT_SDC=$$sdc $(PIN) $(TIMER) scripts/port_slack.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  test $$(grep -c '^port slack:' $$log) -eq 4 || { echo "port-slack: $$log lacks a figure"; exit 1; }; \
	  grep '^port slack:' $$log | tee -a $(METRICS)/port_slack.txt; \
	done; done; done

VIEWS_BAD_CASES := $(sort $(wildcard tests/cases/views/*.toml))
check-views-bad: views-lane
	@test -n "$(VIEWS_BAD_CASES)" || { echo "check-views-bad: no cases"; exit 1; }; \
	for case in $(VIEWS_BAD_CASES); do \
	  scripts/expect_failure.sh "check-views-bad: $$case" $(LANE)/views/bad/$$(basename $$case .toml).log \
	    "$$(sed -n 's/^# expect: //p' $$case)" $(call check_views,lane) --case $$case || exit 1; \
	done

HANDOFF_BAD_CASES := $(sort $(wildcard tests/cases/handoff_sdc/*.sdc))
handoff-sdc-bad: $(LANE)/views/rsp_lane_func_slow.sdc
	@mkdir -p $(BUILD)/handoff-bad; test -n "$(HANDOFF_BAD_CASES)" || { echo "handoff-sdc-bad: no cases"; exit 1; }; \
	for case in $(HANDOFF_BAD_CASES); do \
	  name=$$(basename $$case .sdc); bad=$(BUILD)/handoff-bad/$$name.sdc; \
	  expect=$$(sed -n 's/^# fails: //p' $$case); test -n "$$expect" || { echo "handoff-sdc-bad: $$case states no failure"; exit 1; }; \
	  cat $< $$case > $$bad; \
	  if $(PIN) python3 scripts/check_handoff_sdc.py --level lane --sdc $$bad --mode func --corner slow \
	      --constraints constraints/rsp_lane.sdc --netlist $(LANE)/final.v \
	      --lane-view $(LANE)/views/rsp_lane_slow.lib --timer '$(READBACK_TIMER)' --log $(BUILD)/handoff-bad/$$name.log \
	      > $(BUILD)/handoff-bad/$$name.out 2>&1; then \
	    cat $(BUILD)/handoff-bad/$$name.out; echo "handoff-sdc-bad: $$name passed, but must fail"; exit 1; fi; \
	  grep -q -- "$$expect" $(BUILD)/handoff-bad/$$name.out || { cat $(BUILD)/handoff-bad/$$name.out; \
	    echo "handoff-sdc-bad: $$name failed, but not with '$$expect'"; exit 1; }; \
	  echo "handoff-sdc-bad: $$name fails with '$$expect', as it must"; \
	done

check-top: $(TOP)/8_export.odb flow/checks.tcl scripts/check_floorplan.py
	$(call run_layout,top,flow/checks.tcl,$(TOP)/checks.odb,$<)
	python3 scripts/check_floorplan.py --level top --def $(TOP)/placed.def

# GDS merge: the routed DEF with the cells' layouts, SRAMs left as black boxes, blocks from their own GDS
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix $(PLATFORM_DIR)/lef/asap7sc7p5t_28_,R_1x_220121a.lef \
	L_1x_220121a.lef SL_1x_220121a.lef)
LANE_LEFS = $(KIT_LEFS) $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_64x256.lef fakeram_256x64.lef fakeregfile_64x64.lef)
TOP_LEFS = $(KIT_LEFS) $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_256x34.lef fakeram7_64x256.lef) $(LANE)/views/rsp_lane.lef
KIT_GDS = $(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,R_220121a.gds L_220121a.gds SL_220121a.gds)
define merge_gds
	@echo "merge: $(1) into $(2)"
	$(PIN) klayout -zz -rd def_file=$(1) -rd out_file=$(2) -rd lef_files="$(3)" -rd gds_files="$(KIT_GDS)" \
	  -rd block_files="$(4)" -rd allow_empty='fake.*' -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -r flow/merge_gds.py > $(basename $(2))_merge.log 2>&1 || { tail -20 $(basename $(2))_merge.log; exit 1; }
	@tail -1 $(basename $(2))_merge.log
endef

# pictures, each drawn wide enough that every cell covers a pixel, then scaled down with averaging to a
# palette PNG
# The DEFs are taken as they stand and have no rule, so that a picture never starts a layout run.
IMAGES := $(BUILD)/images
IMAGE_COLOURS ?= 64
define picture
	@mkdir -p $(IMAGES) doc/images; rm -f $(IMAGES)/$(notdir $(3))
	@echo "picture: $(2) into $(3)"
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(BUILD) FLOW_LEVEL=$(1) FLOW_IN=$(2) FLOW_OUT=$(IMAGES)/$(notdir $(3)) \
	  FLOW_IMAGE_WIDTH=$(4) $(PIN) openroad -exit -no_init -threads $(THREADS) flow/image.tcl \
	  > $(IMAGES)/$(basename $(notdir $(3))).log 2>&1 || { tail -20 $(IMAGES)/$(basename $(notdir $(3))).log; exit 1; }
	$(PIN) klayout -b -rd in_file=$(IMAGES)/$(notdir $(3)) -rd out_file=$(3) -rd width=$(5) -rd colours=$(IMAGE_COLOURS) \
	  -r flow/image_reduce.py
endef

# placed lane and top, for the records of their first placements
images: $(LANE)/placed.def $(TOP)/placed.def
	$(call picture,lane,$(LANE)/placed.def,doc/images/rsp_lane_placed.png,2800,1000)
	$(call picture,top,$(TOP)/placed.def,doc/images/rsp_top_placed.png,3400,1600)

# routed top, the README's picture, and the top's clock trunk over it
images-routed: $(TOP)/final.def
	$(call picture,top,$(TOP)/final.def,doc/images/rsp_top_routed.png,3400,1200)
	$(PIN) klayout -zz -rd def_file=$(TOP)/final.def -rd lef_files="$(addprefix $(PLATFORM_DIR)/lef/,fakeram7_256x34.lef fakeram7_64x256.lef) \
	  $(LANE)/views/rsp_lane.lef" -rd out_file=doc/images/rsp_top_trunk.png -rd width=1600 -rd nets=clock_trunk -r flow/trunk_picture.py

# continuous integration
# Every part of CI runs in the background on a set of cores of its own, and the closing line counts every
# part; a part that did not run counts as failed. The sets are laid out for 15 cores and wrap around the
# cores that the run is given. The top's mutant check, the longest part, takes every core: its first ten
# minutes build the mutated model on one core, beside the other parts, and its runs come after most of them.
ci_cores = $(shell python3 -c 'import os, sys; cores = sorted(os.sched_getaffinity(0)); first, count = map(int, sys.argv[1:]); print(",".join(str(cores[(first + index) % len(cores)]) for index in range(min(count, len(cores)))))' $(1) $(2))
ci_threads = $(words $(subst $(comma), ,$(1)))
CI_LANE_FLOW_CORES = $(call ci_cores,0,4)
CI_TOP_FLOW_CORES = $(call ci_cores,4,4)
CI_LANE_FUNCTION_CORES = $(call ci_cores,8,4)
CI_TOP_FUNCTION_CORES = $(call ci_cores,12,3)
CI_TOP_MUTANT_CORES = $(call ci_cores,0,$(CI_MOST_CORES))
CI_MOST_CORES := 15

# one part: name, then the make target with its variables; the exit code goes to build/ci/NAME.code
define ci_part
	@echo "ci: $(1) started"; $(MAKE) --no-print-directory $(2) > $(BUILD)/ci/$(1).log 2>&1; code=$$?; \
	echo $$code > $(BUILD)/ci/$(1).code; echo "ci: $(1) exit $$code"; exit $$code
endef

# groups of parts: the lane through placement, then its checks, each run even when another fails
ci-flow-lane:
	$(call ci_part,place-lane,place-lane CPUS=$(CI_LANE_FLOW_CORES) THREADS=$(call ci_threads,$(CI_LANE_FLOW_CORES)))
	-$(call ci_part,check-lane,check-lane CPUS=$(CI_LANE_FLOW_CORES) THREADS=$(call ci_threads,$(CI_LANE_FLOW_CORES)))
	-$(call ci_part,check-lane-bad,check-lane-bad CPUS=$(CI_LANE_FLOW_CORES) THREADS=$(call ci_threads,$(CI_LANE_FLOW_CORES)))
	-$(call ci_part,equiv-lane,equiv-lane CPUS=$(CI_LANE_FLOW_CORES) THREADS=$(call ci_threads,$(CI_LANE_FLOW_CORES)))
	-$(call ci_part,early-lane,early-lane CPUS=$(CI_LANE_FLOW_CORES) THREADS=$(call ci_threads,$(CI_LANE_FLOW_CORES)))
ci-flow-top:
	$(call ci_part,early-top,early-top CPUS=$(CI_TOP_FLOW_CORES) THREADS=$(call ci_threads,$(CI_TOP_FLOW_CORES)))
ci-function-lane:
	$(call ci_part,function-lane,function-lane CPUS=$(CI_LANE_FUNCTION_CORES) THREADS=$(call ci_threads,$(CI_LANE_FUNCTION_CORES)))
ci-function-top:
	$(call ci_part,function-top,function-top CPUS=$(CI_TOP_FUNCTION_CORES) THREADS=$(call ci_threads,$(CI_TOP_FUNCTION_CORES)))
ci-mutants-top:
	$(call ci_part,mutants-top,mutants-top CPUS=$(CI_TOP_MUTANT_CORES) THREADS=$(call ci_threads,$(CI_TOP_MUTANT_CORES)))

# function checks in sign-off runs of their own: lock, design description, the testbench in every run, its
# coverage and its mutants; the top's mutants apart from the rest
function-lane:
	$(PIN) signoff run signoff/rsp_lane.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/function-rsp_lane
function-top:
	$(PIN) signoff run signoff/rsp_top.toml --only lock,design,bench,coverage -j $(THREADS) --out $(BUILD)/ci/function-rsp_top
mutants-top:
	$(PIN) signoff run signoff/rsp_top.toml --only mutants -j $(THREADS) --out $(BUILD)/ci/mutants-rsp_top

# groups side by side, then each part's result and the closing line
define ci_run
	@mkdir -p $(BUILD)/ci; rm -f $(addprefix $(BUILD)/ci/,$(addsuffix .code,$(2))); date +%s > $(BUILD)/ci/start
	@echo "ci: cores $(call ci_cores,0,$(CI_MOST_CORES)), parts $(strip $(2))"
	-@$(MAKE) --no-print-directory -k -j $(words $(1)) $(1)
	@passed=0; failed=0; \
	for part in $(2); do \
	  log=$(BUILD)/ci/$$part.log; code=$$(cat $(BUILD)/ci/$$part.code 2> /dev/null); \
	  if grep -q "^SIGNOFF " $$log 2> /dev/null; then grep -E "^(PASS|FAIL|OPEN|ERROR|N/A) |^ +(fail|error|open) |^SIGNOFF" $$log; \
	  else tail -3 $$log 2> /dev/null; fi; \
	  if [ "$$code" = 0 ]; then passed=$$((passed + 1)); echo "ci: $$part passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$part failed, exit $${code:-none (it did not run)}"; fi; \
	done; \
	elapsed=$$(( $$(date +%s) - $$(cat $(BUILD)/ci/start) )); echo "ci: wall time $$((elapsed / 60)) min $$((elapsed % 60)) s"; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
endef
CI_FLOW_GROUPS := ci-flow-lane ci-flow-top
CI_FLOW_PARTS := place-lane check-lane check-lane-bad equiv-lane early-lane early-top
CI_FUNCTION_GROUPS := ci-function-lane ci-function-top ci-mutants-top
CI_FUNCTION_PARTS := function-lane function-top mutants-top
ci-flow:
	$(call ci_run,$(CI_FLOW_GROUPS),$(CI_FLOW_PARTS))
ci-function:
	$(call ci_run,$(CI_FUNCTION_GROUPS),$(CI_FUNCTION_PARTS))
ci:
	$(call ci_run,$(CI_FLOW_GROUPS) $(CI_FUNCTION_GROUPS),$(CI_FLOW_PARTS) $(CI_FUNCTION_PARTS))

# protocol models
model:
	if [ -f model/Makefile ]; then $(MAKE) -C model; else echo "model: no model/Makefile"; exit 1; fi

# full sign-off of every level: the lane whole, then the top, which reads the lane's run
# SIGNOFF_RECORD=--record writes the runs' figures into runs/signoff.csv, after a change that moves them.
SIGNOFF_RECORD ?=
signoff-lane: $(LANE)/final.gds views-lane
	$(PIN) signoff run signoff/rsp_lane.toml -j $(THREADS) --out $(BUILD)/signoff-lane $(SIGNOFF_RECORD)
signoff-top: $(TOP)/final.gds check-bumps
	$(PIN) signoff run signoff/rsp_top.toml -j $(THREADS) --out $(BUILD)/signoff-top $(SIGNOFF_RECORD)

# grid sizing run of the top: static drop with the bumps as feed points, each lane at its sign-off power
IR_LANE_WATTS ?= 0.0515
ir-top: export IR_POINTS := $(TOP)/ir/points.toml
ir-top: export IR_LANE_WATTS := $(IR_LANE_WATTS)
ir-top: $(TOP)/final.gds
	mkdir -p $(TOP)/ir && python3 scripts/bump_sources.py --def $(TOP)/final.def --out $(TOP)/ir/points.toml
	$(call run_layout,top,flow/ir_grid.tcl,$(TOP)/ir/grid.odb,$(TOP)/13_final.odb)
	grep '^ir grid:\|Worstcase IR drop\|Percentage drop\|^Net ' $(TOP)/ir/grid.log

# bump feed points of the top's IR drop run, on the M9 straps of the final layout
bump-sources: $(TOP)/final.gds
	python3 scripts/bump_sources.py --def $(TOP)/final.def --out signoff/rsp_top.bumps.toml
check-bumps: $(TOP)/final.gds
	python3 scripts/bump_sources.py --def $(TOP)/final.def --check signoff/rsp_top.bumps.toml
BUMP_CASE := tests/cases/bumps/point_off_strap.sed
check-bumps-bad: $(TOP)/final.gds
	sed -f $(BUMP_CASE) signoff/rsp_top.bumps.toml > $(TOP)/bumps_bad.toml
	@! cmp -s signoff/rsp_top.bumps.toml $(TOP)/bumps_bad.toml || { echo "check-bumps-bad: $(BUMP_CASE) changed nothing"; exit 1; }
	@scripts/expect_failure.sh "check-bumps-bad: $(BUMP_CASE)" $(TOP)/bumps_bad.log "$$(sed -n 's/^# expect: //p' $(BUMP_CASE))" \
	  python3 scripts/bump_sources.py --def $(TOP)/final.def --check $(TOP)/bumps_bad.toml
# The project's own scripts run on the final netlists after both levels, and every one runs even when an
# earlier one fails, so that one run lists every miss.
SIGNOFF_SCRIPTS := scan-sim-lane scan-sim-top reset-sim reset-sim-netlist power flat-timing slvt measure
# Cores: the lane's sign-off runs beside the top's layout, then the top's sign-off takes every core.
SIGNOFF_LANE_CPUS ?= 0-5
SIGNOFF_LANE_THREADS ?= 6
LAYOUT_TOP_CPUS ?= 6-13
LAYOUT_TOP_THREADS ?= 8
SIGNOFF_TOP_CPUS ?= 0-14
SIGNOFF_TOP_THREADS ?= 15
SIGNOFF_SCRIPT_CPUS ?= 0-7
SIGNOFF_SCRIPT_THREADS ?= 8
signoff:
	@status=0; start=$$(date +%s); \
	echo "signoff: make final-lane views-lane"; \
	$(MAKE) --no-print-directory final-lane views-lane CPUS=$(LAYOUT_TOP_CPUS) THREADS=$(LAYOUT_TOP_THREADS) || exit 1; \
	echo "signoff: make signoff-lane beside make final-top"; \
	{ $(MAKE) --no-print-directory signoff-lane CPUS=$(SIGNOFF_LANE_CPUS) THREADS=$(SIGNOFF_LANE_THREADS) \
	    > $(BUILD)/signoff-lane.log 2>&1; echo $$? > $(BUILD)/signoff-lane.code; } & lane=$$!; \
	$(MAKE) --no-print-directory final-top $(TOP)/final.gds CPUS=$(LAYOUT_TOP_CPUS) THREADS=$(LAYOUT_TOP_THREADS) \
	  || { echo "signoff: final-top failed"; status=1; }; \
	wait $$lane; tail -3 $(BUILD)/signoff-lane.log; \
	test "$$(cat $(BUILD)/signoff-lane.code)" -eq 0 || { echo "signoff: signoff-lane failed"; status=1; }; \
	echo "signoff: make signoff-top"; \
	$(MAKE) --no-print-directory signoff-top CPUS=$(SIGNOFF_TOP_CPUS) THREADS=$(SIGNOFF_TOP_THREADS) \
	  || { echo "signoff: signoff-top failed"; status=1; }; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  echo "signoff: make $$target"; \
	  $(MAKE) --no-print-directory $$target SCAN_LANE_NETLIST=$(LANE)/final.v SCAN_TOP_NETLIST=$(TOP)/final.v \
	    CPUS=$(SIGNOFF_SCRIPT_CPUS) THREADS=$(SIGNOFF_SCRIPT_THREADS) || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	echo "signoff: exit $$status after $$(( ($$(date +%s) - start) / 60 )) minutes"; exit $$status

FORCE:
