# ------------------------------------------------------------------
# tests.mk
# Scan chain check and the final netlist for simulation
# ------------------------------------------------------------------

# Like the layout checks, these read the layout as it stands (CHECK_DEF)
# and never start a layout run of their own.
SCAN_CHECK_DIR = $(CHECK_DIR)/scan_chains
CHAIN_TABLE    = $(CURDIR)/$(SCAN_CHECK_DIR)/chains.txt

.PHONY: scan-check scan-check-bad final-netlist

# ------------------------------------------------------------------
# Scan chain check
# ------------------------------------------------------------------

# SCAN_RTL names the sources of a level whose RTL is not rtl/.
SCAN_RTL ?=

scan-check:
	mkdir -p $(SCAN_CHECK_DIR)
	PALMAS_DEF=$(CHECK_DEF) PALMAS_CHAIN_TABLE=$(CHAIN_TABLE) PALMAS_TOP=$(DESIGN_TOP) PALMAS_RTL=$(SCAN_RTL) \
	    $(LAYOUT_TOOL) checks/scan_chain_check.tcl > $(SCAN_CHECK_DIR)/check.log 2>&1; \
	    status=$$?; grep -E "^ +[0-9]+ +[0-9]+ |^chain|^  fault" $(SCAN_CHECK_DIR)/check.log; \
	    grep -E "^(PASS|FAIL) " $(SCAN_CHECK_DIR)/check.log || status=1; exit $$status

# A chain reordered to end on a synchronizer, and a chain cut short
scan-check-bad:
	for name in scan_chain_bad scan_chain_cut_bad; do \
	    $(BAD_RUN) tests/cases/$$name checks/scan_chain_check.tcl $(CHECK_DEF) $(PLATFORM_7M) \
	        $(CURDIR)/$(CHECK_DIR)/$$name PALMAS_CHAIN_TABLE=$(CURDIR)/$(CHECK_DIR)/$$name/chains.txt || exit 1; \
	done

# ------------------------------------------------------------------
# Netlist and cell models for simulation
# ------------------------------------------------------------------

# The netlist is written afresh on every call, so that it always
# matches CHECK_DEF. $(1) may name a script of laid-in faults, and
# $(2) is the netlist.
SIM_DIR     = $(CHECK_DIR)/simulation
SIM_NETLIST = $(SIM_DIR)/palmas_rtr.v

define write_final_netlist
	mkdir -p $(dir $(2))
	PALMAS_DEF=$(CHECK_DEF) PALMAS_NETLIST=$(2) PALMAS_EDITS=$(1) \
	    $(LAYOUT_TOOL) flow/final_netlist.tcl > $(2:.v=_netlist.log) 2>&1 || { tail -5 $(2:.v=_netlist.log); exit 1; }
	grep -E "^(Fault|Final netlist)" $(2:.v=_netlist.log)
endef

final-netlist:
	$(call write_final_netlist,,$(SIM_NETLIST))

# The kit models only the RVT cells. LVT and SLVT copies are made by
# name, with the kit's primitives kept in the RVT file only, and the
# kit's clock gate gives way to the project's own model in sim/.
KIT_MODEL_DIR  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS     = $(addprefix $(KIT_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
CELL_MODEL_DIR = $(SIM_DIR)/models
CELL_MODELS    = $(CELL_MODEL_DIR)/cells_R.v $(CELL_MODEL_DIR)/cells_L.v $(CELL_MODEL_DIR)/cells_SL.v

$(CELL_MODEL_DIR)/cells_R.v: $(KIT_MODELS)
	mkdir -p $(CELL_MODEL_DIR)
	awk '/^module ICGx1_ASAP7_75t_R /{skip=1} !skip{print} /^endmodule/{skip=0}' $^ > $@

$(CELL_MODEL_DIR)/cells_%.v: $(KIT_MODELS)
	mkdir -p $(CELL_MODEL_DIR)
	awk '/^`ifdef _udp_def/{skip=1} !skip{print} /^`endif/{skip=0}' $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@
