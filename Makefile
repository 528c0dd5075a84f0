# Valaam-RSP build

# installed flow scripts and kit platforms, where the environment does not name them
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: ci-function all ci synth-lane floorplan-lane place-lane views-lane synth-top floorplan-top place-top \
	cts-lane route-lane eco-lane final-lane cts-top route-top eco-top final-top views-top signoff-lane signoff-top images-routed \
	check-lane check-top check-lane-bad check-bumps check-bumps-bad bump-sources ir-top equiv-lane early-lane early-top ci-flow images model signoff FORCE \
	ci-flow-lane ci-flow-top ci-function-lane ci-function-top ci-mutants-top function-lane function-top mutants-top

BUILD := build
LANE := $(BUILD)/lane
TOP := $(BUILD)/top
# the views' stamps come from pattern rules: keep them, so that the next run compares against them
.SECONDARY: $(foreach corner,slow typical fast,$(LANE)/views/rsp_lane_$(corner).lib.hash $(TOP)/views/rsp_top_$(corner).lib.hash)

# sources
WRAPPERS := rtl/rsp_sram_sp.sv rtl/rsp_rf_1r1w.sv rtl/rsp_clock_gate.sv rtl/rsp_sync.sv
LANE_RTL = rtl/rsp_pkg.sv $(WRAPPERS) $(sort $(wildcard rtl/rsp_lane*.sv))
TOP_RTL = rtl/rsp_pkg.sv $(filter-out rtl/rsp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LANE_MACRO_LIBS := $(addprefix $(LIB_DIR)/,fakeram7_64x256.lib fakeram_256x64.lib fakeregfile_64x64.lib)
TOP_MACRO_LIBS := $(addprefix $(LIB_DIR)/,fakeram7_256x34.lib fakeram7_64x256.lib)
FLOW_COMMON := flow/settings.tcl flow/common.tcl tools/layout_hooks.tcl

# lane core as "width height" in um; empty sizes it from the netlist
LANE_CORE ?=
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
	@grep -h "^slack\|^scan\|^floorplan:\|^clock tree:\|^route:\|^final:" $(basename $(3)).log || true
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
.PHONY: power flat-timing slvt measure placed-parasitics
power:
	$(PIN) python3 scripts/power.py --top-netlist $(FINAL_TOP_NETLIST) --lane-netlist $(FINAL_LANE_NETLIST) \
	  --top-spef $(subst %s,slow,$(FINAL_TOP_SPEF)) --lane-spef $(subst %s,slow,$(FINAL_LANE_SPEF)) --clocks $(FINAL_CLOCKS) \
	  --timer '$(TIMER)' --threads $(THREADS) --out $(METRICS)/power
flat-timing:
	$(PIN) python3 scripts/flat_timing.py --top-netlist $(FINAL_TOP_NETLIST) --lane-netlist $(FINAL_LANE_NETLIST) \
	  --top-spef $(FINAL_TOP_SPEF) --lane-spef $(FINAL_LANE_SPEF) --lane-view $(FINAL_LANE_VIEW) --clocks $(FINAL_CLOCKS) \
	  --timer '$(TIMER)' --out $(METRICS)/flat_timing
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

# top clock tree and repair at both corners, on the lane's slow and fast views
$(TOP)/9_cts.hash: $(TOP)/8_export.odb $(LANE)/views/rsp_lane_fast.lib FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) $(FLOW_COMMON) $(LAYOUT_CORNERS) flow/cts.tcl flow/cts_top.tcl constraints/rsp_top.sdc)
$(TOP)/9_cts.odb: $(TOP)/9_cts.hash
	$(call stage,top,flow/cts.tcl,$@,$(TOP)/8_export.odb)
cts-top: $(TOP)/9_cts.odb

# top global route, detailed route and fill
$(TOP)/10_grt.hash: $(TOP)/9_cts.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) $(LAYOUT_CORNERS) flow/global_route.tcl constraints/rsp_top.sdc)
$(TOP)/10_grt.odb: $(TOP)/10_grt.hash
	$(call stage,top,flow/global_route.tcl,$@,$(TOP)/9_cts.odb)
$(TOP)/11_route.hash: $(TOP)/10_grt.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) $(LAYOUT_CORNERS) flow/route.tcl constraints/rsp_top.sdc)
$(TOP)/11_route.odb: $(TOP)/11_route.hash
	$(call stage,top,flow/route.tcl,$@,$(TOP)/10_grt.odb)
route-top: $(TOP)/11_route.odb

# top ECO on the routed design
$(TOP)/12_eco.hash: $(TOP)/11_route.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) $(LAYOUT_CORNERS) flow/eco.tcl flow/eco_top.tcl constraints/rsp_top.sdc)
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

# pictures of the placed levels
images: $(LANE)/8_export.odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(BUILD) FLOW_LEVEL=lane FLOW_IN=$(LANE)/placed.def FLOW_OUT=doc/images/rsp_lane_placed.png \
	  openroad -exit -no_init -threads $(THREADS) flow/image.tcl > $(LANE)/image.log 2>&1
	if [ -f $(TOP)/placed.def ]; then QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(BUILD) FLOW_LEVEL=top FLOW_IN=$(TOP)/placed.def \
	  FLOW_IMAGE_WIDTH=3400 FLOW_OUT=doc/images/rsp_top_placed.png openroad -exit -no_init -threads $(THREADS) flow/image.tcl > $(TOP)/image.log 2>&1; fi

# pictures of the routed levels, with their signal wires
define routed_image
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(BUILD) FLOW_LEVEL=$(1) FLOW_IN=$(2) FLOW_OUT=$(3) FLOW_WIRES=1 FLOW_IMAGE_WIDTH=$(4) \
	  openroad -exit -no_init -threads $(THREADS) flow/image.tcl > $(dir $(2))image_routed.log 2>&1
endef
images-routed: $(LANE)/13_final.odb $(TOP)/13_final.odb
	$(call routed_image,lane,$(LANE)/final.def,doc/images/rsp_lane_routed.png,1400)
	$(call routed_image,top,$(TOP)/final.def,doc/images/rsp_top_routed.png,3400)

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
signoff:
	@status=0; \
	for target in signoff-lane signoff-top $(SIGNOFF_SCRIPTS); do \
	  echo "signoff: make $$target"; \
	  $(MAKE) --no-print-directory $$target SCAN_LANE_NETLIST=$(LANE)/final.v SCAN_TOP_NETLIST=$(TOP)/final.v \
	    || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	echo "signoff: exit $$status"; exit $$status

FORCE:
