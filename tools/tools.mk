# Tool commands for the flow
# Every command line that names a tool of the flow stands here.

THREADS ?= 4
CPUS ?= 0-3
PIN := taskset -c $(CPUS)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SIGNOFF_SDC_DIR := /opt/signoff

# slow-corner standard cells, RVT first (flops and clock buffers), then LVT and SLVT
VT_TAGS ?= RVT LVT SLVT
CELL_GROUPS := SEQ INVBUF SIMPLE AO OA
SLOW_LIBS := $(foreach vt,$(VT_TAGS),$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
FAST_LIBS := $(foreach vt,$(VT_TAGS),$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*)))

# cells that synthesis must not use: flops without a scan twin, latches, scan and gate cells, the smallest sizes
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* SDF* ICG*

# synthesis: netlist, stages folder and log
define run_synthesis
	@echo "synthesis: $(2) into $(1)"; mkdir -p $(dir $(1)) && \
	SYNTH_TOP='$(2)' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' SYNTH_LIBS='$(SLOW_LIBS)' \
	SYNTH_MACRO_LIBS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_OUT='$(1)' SYNTH_STAGES='$(dir $(1))stages' SYNTH_THREADS=$(THREADS) \
	$(PIN) gatesyn tools/synth.tcl > $(dir $(1))synth.log 2>&1 || { tail -30 $(dir $(1))synth.log; exit 1; }
endef

# layout stage: level, script, database out and in, netlist, corner
# Each layout script reads the tool's own commands from the hook file.
LAYOUT_TOOL ?= laypnr
export FLOW_HOOKS := tools/layout_hooks.tcl
define run_layout
	@echo "layout: $(1) $(notdir $(2)) into $(3)"; mkdir -p $(dir $(3)) && \
	FLOW_BUILD='$(BUILD)' FLOW_LEVEL='$(1)' FLOW_IN='$(4)' FLOW_OUT='$(3)' FLOW_NETLIST='$(5)' FLOW_CORNER='$(6)' \
	$(PIN) $(LAYOUT_TOOL) -threads $(THREADS) -exit -no_init $(2) > $(basename $(3)).log 2>&1 || { tail -30 $(basename $(3)).log; exit 1; }
endef

# timer sessions of the power, flat timing and measurement scripts
TIMER = $(LAYOUT_TOOL) -threads $(THREADS) -no_init -exit

# equivalence check of a placed netlist against the RTL, scan held off
# The checker refuses paths through links, so it runs in the real build folder with its inputs one level down.
define run_equivalence
	@echo "equivalence: $(2) placed netlist against its RTL in $(1)"; rm -rf $(1) && mkdir -p $(1)/in && \
	gatesyn ref --top $(2) --lib $(firstword $(SLOW_LIBS)) $(addprefix --lib ,$(7)) $(addprefix --blackbox ,$(6)) --remove-port scan_out \
	  -o $(1)/in/reference.v --findings $(1)/in/findings.txt $(3) > $(1)/reference.log 2>&1 && \
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \(\[[0-9]*:0\]\) scan_out;/ wire \1 scan_out;/' $(4) > $(1)/in/netlist.v && \
	cp -r $(5) $(1)/in/stages && \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: $(2)" \
	  "verilog_design2_top: $(2)" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(7),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(8),'$(clock)'))]" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 900" \
	  "report_json: 'report.json'" \
	  $(9) > $(1)/job.yaml && \
	cd $(1) && $(PIN) eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 $(1)/eqcheck.log; \
	echo "equivalence: exit $$status"; exit $$status
endef
comma := ,
space := $(subst ,, )
