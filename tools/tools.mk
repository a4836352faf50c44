# ------------------------------------------------------------------
# tools.mk
# Recipes that run gatesyn and laypnr for the flow rules
# ------------------------------------------------------------------

GATESYN ?= gatesyn
LAYPNR  ?= laypnr

# laypnr keeps the clock trunk on its layers by a command of its own.
ROUTER_HOOK = tools/trunk_layers.tcl

# $(1) is the flow's work folder, $(2) the netlist it takes.
tools_flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
                  WORK_HOME=$(1) \
                  PALMAS_BUILD=$(CURDIR)/$(FLOW_BUILD) \
                  NUM_CORES=$(FLOW_THREADS) \
                  PALMAS_ROUTER_HOOK=$(CURDIR)/$(ROUTER_HOOK) \
                  SYNTH_NETLIST_FILES=$(CURDIR)/$(2) \
                  OPENROAD_EXE=$(shell command -v $(LAYPNR))

# The flow's synthesis step only copies the netlist; -o keeps it from
# running again on each later call.
tools_flow_keep = -o $(1)/results/asap7/$(DESIGN_TOP)/base/1_2_yosys.v \
                  -o $(1)/results/asap7/$(DESIGN_TOP)/base/1_2_yosys.sdc

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The reference knows the clock gate and the SRAMs by their Liberty.
REFERENCE_LIBS = $(wildcard $(PLATFORM_7M)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib) \
                 $(PLATFORM_7M)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_7M)/lib/NLDM/fakeram7_256x32.lib

# $(1) is the output folder, $(2) more words for the script; TOP names
# the top module for the script. Each run
# also writes the reference for the equivalence check, without the
# scan outputs that the RTL ties low and the layout's chains drive.
define tools_synthesize
	mkdir -p $(1)
	set -o pipefail; $(GATESYN) tools/synth.tcl $(PLATFORM_7M) $(FUNC_SDC) $(1) \
	    THREADS=$(FLOW_THREADS) $(if $(filter-out palmas_rtr,$(DESIGN_TOP)),TOP=$(DESIGN_TOP)) \
	    $(SYNTH_PARAMETERS) $(2) -- $(RTL_FILES) 2>&1 | tee $(1)/synth.log
	test -s $(1)/$(DESIGN_TOP).v
	$(GATESYN) ref --top $(DESIGN_TOP) --ignore-assertions $(foreach parameter,$(SYNTH_PARAMETERS),-G $(parameter)) \
	    $(foreach lib,$(REFERENCE_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(1)/reference_findings.txt -o $(1)/$(DESIGN_TOP)_ref.v \
	    $(RTL_FILES) > $(1)/reference.log 2>&1
	test -s $(1)/$(DESIGN_TOP)_ref.v
endef

# The first netlist is floorplanned alone, so that the second synthesis
# sees the pins and macros that its wires run between.
define tools_floorplan_for_synthesis
	rm -rf $(FLOW_WORK_FIRST)
	$(call tools_flow_make,$(FLOW_WORK_FIRST),$(SYNTH_FIRST)) synth
	$(call tools_flow_make,$(FLOW_WORK_FIRST),$(SYNTH_FIRST)) \
	    $(call tools_flow_keep,$(FLOW_WORK_FIRST)) do-floorplan
	set -o pipefail; \
	PALMAS_FLOORPLAN_DB=$(FLOW_WORK_FIRST)/results/asap7/$(DESIGN_TOP)/base/2_floorplan.odb \
	PALMAS_FLOORPLAN_DEF=$(CURDIR)/$(SYNTH_FLOORPLAN) \
	    $(LAYPNR) -exit flow/floorplan_def.tcl 2>&1 | tail -2
	test -s $(SYNTH_FLOORPLAN)
endef

# ------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------

define tools_flow_synth
	rm -rf $(FLOW_WORK)
	$(call tools_flow_make,$(FLOW_WORK),$(SYNTH_NETLIST)) synth
endef

define tools_flow_floorplan
	$(call tools_flow_make,$(FLOW_WORK),$(SYNTH_NETLIST)) $(call tools_flow_keep,$(FLOW_WORK)) do-floorplan
endef

define tools_flow_place
	$(call tools_flow_make,$(FLOW_WORK),$(SYNTH_NETLIST)) $(call tools_flow_keep,$(FLOW_WORK)) do-place
endef

define tools_flow_cts
	$(call tools_flow_make,$(FLOW_WORK),$(SYNTH_NETLIST)) $(call tools_flow_keep,$(FLOW_WORK)) do-cts
endef

define tools_flow_grt
	$(call tools_flow_make,$(FLOW_WORK),$(SYNTH_NETLIST)) $(call tools_flow_keep,$(FLOW_WORK)) do-5_1_grt
endef

define tools_flow_route
	$(call tools_flow_make,$(FLOW_WORK),$(SYNTH_NETLIST)) $(call tools_flow_keep,$(FLOW_WORK)) \
	    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
endef

# The route ECO alone runs in the flow's settings, as its detailed-route
# step would, and the fill and copy steps follow.
define tools_flow_route_eco
	$(call tools_flow_make,$(FLOW_WORK),$(SYNTH_NETLIST)) $(call tools_flow_keep,$(FLOW_WORK)) \
	    run RUN_SCRIPT=$(CURDIR)/flow/route_eco_rerun.tcl RUN_LOG_NAME_STEM=5_2_route_eco
	$(call tools_flow_make,$(FLOW_WORK),$(SYNTH_NETLIST)) $(call tools_flow_keep,$(FLOW_WORK)) \
	    do-5_3_fillcell do-5_route do-5_route.sdc
endef

define tools_flow_finish
	$(call tools_flow_make,$(FLOW_WORK),$(SYNTH_NETLIST)) $(call tools_flow_keep,$(FLOW_WORK)) do-finish
endef

# The fake SRAMs have no layout; GDS_ALLOW_EMPTY in the flow settings
# lets the merge leave them empty.
define tools_flow_gds
	$(call tools_flow_make,$(FLOW_WORK),$(SYNTH_NETLIST)) $(call tools_flow_keep,$(FLOW_WORK)) do-gds
endef

# ------------------------------------------------------------------
# Congestion map
# ------------------------------------------------------------------

# The map's script runs with the flow's global-route settings, on a
# copy of the clock-tree database in the map's own work folder.
define tools_congestion_map
	rm -rf $(CONGESTION_WORK)
	mkdir -p $(CONGESTION_WORK)/results/asap7/$(DESIGN_TOP)/base $(FLOW_REPORTS)
	cp $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(CONGESTION_WORK)/results/asap7/$(DESIGN_TOP)/base/
	PALMAS_CONGESTION_DUMP=$(CONGESTION_DUMP) PALMAS_CONGESTION_SOURCE=$(FLOW_RESULTS)/4_cts.odb \
	    $(call tools_flow_make,$(CONGESTION_WORK),$(SYNTH_NETLIST)) \
	    run RUN_SCRIPT=$(CURDIR)/flow/congestion_map.tcl RUN_LOG_NAME_STEM=congestion_map \
	    > $(CONGESTION_WORK)/run.log 2>&1 || { tail -5 $(CONGESTION_WORK)/run.log; exit 1; }
	grep -E "GRT-9038|GRT-9011|^Congestion map" $(CONGESTION_WORK)/run.log | tail -4
	test -s $(CONGESTION_DUMP)
endef

# ------------------------------------------------------------------
# Placed timing
# ------------------------------------------------------------------

define tools_placed_timing
	mkdir -p $(FLOW_REPORTS)
	set -o pipefail; PALMAS_RESULTS=$(FLOW_RESULTS) PALMAS_REPORTS=$(FLOW_REPORTS) \
	    PALMAS_PLATFORM=$(PLATFORM_7M) PALMAS_SDC=$(CURDIR)/$(FUNC_SDC) \
	    $(LAYPNR) -exit flow/report_placed.tcl 2>&1 | tee $(FLOW_REPORTS)/placed_timing.log
	test -s $(PLACED_TIMING)
endef

# ------------------------------------------------------------------
# Equivalence of the last netlist with the RTL
# ------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one below. Both
# clocks are listed; with two of them the pulse rule is off, and the
# crossings are left to the crossing check. Only exit 0 passes.
EQCHECK ?= eqcheck
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                 $(wildcard $(PLATFORM_7M)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
             $(PLATFORM_7M)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_7M)/lib/NLDM/fakeram7_256x32.lib

define tools_equivalence
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs/lib
	PALMAS_DB=$(EQUIV_DB) PALMAS_NETLIST=$(EQUIV_DIR)/inputs/$(DESIGN_TOP).v \
	    $(LAYPNR) -exit flow/equivalence_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	cp $(SYNTH_DIR)/$(DESIGN_TOP)_ref.v $(EQUIV_DIR)/inputs/
	test ! -e $(SYNTH_DIR)/$(DESIGN_TOP)_ref.v.boxes || cp $(SYNTH_DIR)/$(DESIGN_TOP)_ref.v.boxes $(EQUIV_DIR)/inputs/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	for lib in $(EQUIV_LIBS); do \
	    case $$lib in *.gz) gunzip -c $$lib > $(EQUIV_DIR)/inputs/lib/$$(basename $$lib .gz) ;; \
	                  *) cp $$lib $(EQUIV_DIR)/inputs/lib/ ;; esac; \
	done
	{ echo "input_paths:"; \
	  echo "  - ['inputs/$(DESIGN_TOP)_ref.v', 'inputs/$(DESIGN_TOP)_ref.v.boxes']"; \
	  echo "  - ['inputs/$(DESIGN_TOP).v', 'inputs/$(DESIGN_TOP)_ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$$(cd $(EQUIV_DIR) && ls inputs/lib/* | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; echo "eqcheck exit $$status"; exit $$status
endef

# ------------------------------------------------------------------
# Release 1.1 layout ECO
# ------------------------------------------------------------------

# The ECO script runs in the flow's settings, as the route ECO does,
# on a copy of the release 1.0 database; fill, the final views and the
# GDS follow as in the flow.
define tools_eco_layout
	PALMAS_ECO_EDITS=$(CURDIR)/$(ECO_EDITS) \
	PALMAS_ECO_SPEF_SLOW=$(CURDIR)/$(ECO_START_SPEF)/SS.spef \
	PALMAS_ECO_SPEF_FAST=$(CURDIR)/$(ECO_START_SPEF)/FF.spef \
	PALMAS_ECO_NEIGHBOURS="$(ECO_NEIGHBOURS)" \
	PALMAS_ECO_DENSITY=$(ECO_DENSITY) \
	PALMAS_ECO1_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	PALMAS_ECO_HOOK=$(CURDIR)/tools/eco_settings.tcl \
	    $(call tools_flow_make,$(ECO_WORK),$(ECO_NETLIST)) $(call tools_flow_keep,$(ECO_WORK)) \
	    run RUN_SCRIPT=$(CURDIR)/eco/eco_layout.tcl RUN_LOG_NAME_STEM=5_2_eco
endef

define tools_eco_finish
	$(call tools_flow_make,$(ECO_WORK),$(ECO_NETLIST)) $(call tools_flow_keep,$(ECO_WORK)) \
	    do-5_3_fillcell do-5_route do-5_route.sdc
	$(call tools_flow_make,$(ECO_WORK),$(ECO_NETLIST)) $(call tools_flow_keep,$(ECO_WORK)) do-finish
	$(call tools_flow_make,$(ECO_WORK),$(ECO_NETLIST)) $(call tools_flow_keep,$(ECO_WORK)) do-gds
endef

# ------------------------------------------------------------------
# Release 1.3 layout ECO
# ------------------------------------------------------------------

# The edits and the route of the changed nets run in the flow's
# settings, each as a stage of its own; fill, the final views and the
# GDS follow as in the flow.
define tools_eco2_edits
	PALMAS_ECO2_START=$(CURDIR)/$(ECO2_START) \
	PALMAS_ECO2_ISLANDS=$(CURDIR)/$(ECO2_ISLANDS) \
	PALMAS_ECO2_HOLD_TARGET=$(ECO2_HOLD_TARGET) \
	PALMAS_ECO2_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) \
	PALMAS_ECO2_HOLD_WATCH=$(ECO2_HOLD_WATCH) \
	PALMAS_ECO2_SETUP_WATCH=$(ECO2_SETUP_WATCH) \
	PALMAS_ECO2_BUFFER_SETUP_MARGIN=$(ECO2_BUFFER_SETUP_MARGIN) \
	PALMAS_ECO2_BUFFER_HOLD_ALLOWANCE=$(ECO2_BUFFER_HOLD_ALLOWANCE) \
	    $(call tools_flow_make,$(ECO2_WORK),$(ECO_NETLIST)) $(call tools_flow_keep,$(ECO2_WORK)) \
	    run RUN_SCRIPT=$(CURDIR)/eco/eco2_layout.tcl RUN_LOG_NAME_STEM=5_2_eco_edits
endef

define tools_eco2_route
	$(call tools_flow_make,$(ECO2_WORK),$(ECO_NETLIST)) $(call tools_flow_keep,$(ECO2_WORK)) \
	    run RUN_SCRIPT=$(CURDIR)/eco/eco2_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route
endef

define tools_eco2_finish
	$(call tools_flow_make,$(ECO2_WORK),$(ECO_NETLIST)) $(call tools_flow_keep,$(ECO2_WORK)) \
	    do-5_3_fillcell do-5_route do-5_route.sdc
	$(call tools_flow_make,$(ECO2_WORK),$(ECO_NETLIST)) $(call tools_flow_keep,$(ECO2_WORK)) do-finish
	$(call tools_flow_make,$(ECO2_WORK),$(ECO_NETLIST)) $(call tools_flow_keep,$(ECO2_WORK)) do-gds
endef
