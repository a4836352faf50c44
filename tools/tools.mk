# ------------------------------------------------------------------
# tools.mk
# Recipes that run gatesyn and laypnr for the flow rules
# ------------------------------------------------------------------

GATESYN ?= gatesyn
LAYPNR  ?= laypnr

# $(1) is the flow's work folder, $(2) the netlist it takes.
tools_flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                  WORK_HOME=$(1) \
                  PALMAS_BUILD=$(CURDIR)/$(FLOW_BUILD) \
                  NUM_CORES=$(FLOW_THREADS) \
                  SYNTH_NETLIST_FILES=$(CURDIR)/$(2) \
                  OPENROAD_EXE=$(shell command -v $(LAYPNR))

# The flow's synthesis step only copies the netlist; -o keeps it from
# running again on each later call.
tools_flow_keep = -o $(1)/results/asap7/palmas_rtr/base/1_2_yosys.v \
                  -o $(1)/results/asap7/palmas_rtr/base/1_2_yosys.sdc

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# $(1) is the output folder, $(2) more words for the script.
define tools_synthesize
	mkdir -p $(1)
	set -o pipefail; $(GATESYN) tools/synth.tcl $(PLATFORM_7M) $(FUNC_SDC) $(1) \
	    THREADS=$(FLOW_THREADS) $(SYNTH_PARAMETERS) $(2) -- $(RTL_FILES) 2>&1 | tee $(1)/synth.log
	test -s $(1)/palmas_rtr.v
endef

# The first netlist is floorplanned alone, so that the second synthesis
# sees the pins and macros that its wires run between.
define tools_floorplan_for_synthesis
	rm -rf $(FLOW_WORK_FIRST)
	$(call tools_flow_make,$(FLOW_WORK_FIRST),$(SYNTH_FIRST)) synth
	$(call tools_flow_make,$(FLOW_WORK_FIRST),$(SYNTH_FIRST)) \
	    $(call tools_flow_keep,$(FLOW_WORK_FIRST)) do-floorplan
	set -o pipefail; \
	PALMAS_FLOORPLAN_DB=$(FLOW_WORK_FIRST)/results/asap7/palmas_rtr/base/2_floorplan.odb \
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
