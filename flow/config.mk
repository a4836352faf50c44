# ------------------------------------------------------------------
# config.mk
# OpenROAD flow settings for palmas_rtr on seven-layer ASAP7
# ------------------------------------------------------------------

export PALMAS_ROOT  := $(abspath $(dir $(DESIGN_CONFIG))..)
export PALMAS_BUILD ?= $(PALMAS_ROOT)/build/flow

# ------------------------------------------------------------------
# Design and platform
# ------------------------------------------------------------------

export DESIGN_NAME     = palmas_rtr
export DESIGN_NICKNAME = palmas_rtr
export PLATFORM        = asap7
export PLATFORM_DIR    = $(PALMAS_BUILD)/platform/asap7_7m

export SYNTH_NETLIST_FILES ?= $(PALMAS_BUILD)/synth/palmas_rtr.v
export VERILOG_FILES        = $(SYNTH_NETLIST_FILES)
export SDC_FILE             = $(PALMAS_ROOT)/constraints/palmas_rtr_func.sdc

# The flow times the shift paths too, so scan_en stays free in its SDC.
export SCAN_EN_FREE = 1

# ------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
            $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

export ADDITIONAL_LEFS += $(SRAM_LEFS)
export ADDITIONAL_LIBS += $(SRAM_LIBS)

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# The platform sets its own list after this file is read, so the list
# is held with override. Flops without a scan twin stay out of repair.
# The platform bars every cell below x1; of these, the delay cells
# (HB*xp67) are freed for hold repair, which pads about 2,000 link
# inputs and the SRAM inputs.
# Cell patterns take only * and ?, so the cells below x1 are barred by
# initial letter.
BARRED_INITIALS = A I M N O X
override export DONT_USE_CELLS = *x1p*_ASAP7* $(foreach initial,$(BARRED_INITIALS),$(initial)*xp*_ASAP7*) \
                                 HA*xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

export PALMAS_UTILIZATION  = 0.62
export PALMAS_ASPECT       = 1.8
export PALMAS_CORE_MARGIN  = 1.08
export PALMAS_PIN_STRIP    = 12.0
export PALMAS_SOUTH_STRIP  = 20.0
export PALMAS_SLOT_GAP     = 1.5
export PALMAS_SPINE        = 4.0
export PALMAS_MACRO_GAP    = 2.0
export PALMAS_MIN_CHANNEL  = 12.0
export PALMAS_SCAN_CHAINS  = 32
export PALMAS_TAP_PITCH    = 25.0

export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0

export PRE_FLOORPLAN_TCL   = $(PALMAS_ROOT)/flow/outline.tcl
export FOOTPRINT_TCL       = $(PALMAS_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(PALMAS_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PALMAS_ROOT)/flow/macros.tcl
export TAPCELL_TCL         = $(PALMAS_ROOT)/flow/taps.tcl
export PDN_TCL             = $(PALMAS_ROOT)/flow/pdn.tcl

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export PLACE_DENSITY         = 0.70
export POST_GLOBAL_PLACE_TCL = $(PALMAS_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL       = $(PALMAS_ROOT)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PALMAS_ROOT)/flow/placed_def.tcl

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The flow's own repair after the tree would time the ports before
# their budgets follow the tree, so the hook repairs instead.
export SKIP_CTS_REPAIR_TIMING = 1
export PALMAS_SDC             = $(SDC_FILE)
export PRE_CTS_TCL            = $(PALMAS_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(PALMAS_ROOT)/flow/cts_post.tcl

# The tree is built of SLVT buffers: with RVT ones it reached 418 ps
# at the slow corner, over the 380 ps that the specification allows.
# The hook gives the trunk its own rule.
CLOCK_BUFFERS   = BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
export CTS_ARGS = -apply_ndr none -buf_list {$(foreach cell,$(CLOCK_BUFFERS),$(cell)_ASAP7_75t_SL)}

# The SRAMs ask 50 ps of hold at every corner; the margin covers what
# routing and extraction change after this repair.
export HOLD_SLACK_MARGIN = 10

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(PALMAS_ROOT)/flow/grt_pre.tcl

# Hold repair on extracted wires after detailed routing, in ps. Its
# hold read up to 4.2 ps better than sign-off's on the grant paths into
# the SRAMs, so those inputs keep a larger margin than the rest. Its
# setup read up to 5 ps high there, since a new buffer's wires are not
# yet routed.
export POST_DETAIL_ROUTE_TCL       = $(PALMAS_ROOT)/flow/route_eco.tcl
export PALMAS_ECO_HOLD_MARGIN      = 3
export PALMAS_ECO_SRAM_HOLD_MARGIN = 6
export PALMAS_ECO_SETUP_MARGIN     = 6

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

export NUM_CORES          = 8
export SKIP_REPORT_METRICS = 1
