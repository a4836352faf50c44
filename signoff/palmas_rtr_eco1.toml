# ------------------------------------------------------------------
# palmas_rtr_eco1.toml
# Sign-off configuration of the release 1.1 ECO level
# ------------------------------------------------------------------

include = ["signoff/palmas_rtr_eco1.limits.toml", "signoff/palmas_rtr.sources.toml",
           "signoff/palmas_rtr_eco1.frozen.toml"]
design  = "eco/palmas_rtr_eco1.json"

patience = 3

[vars]
eco        = "build/eco1"
sram_views = "build/sram_views"
rules      = "build/flow/platform/asap7_7m/rcx_patterns.rules"

[files]
synth = "$eco/synth/palmas_rtr.v"
def   = "$eco/final/palmas_rtr.def"
gds   = "$eco/final/palmas_rtr.gds"

# ------------------------------------------------------------------
# ECO bounds
# ------------------------------------------------------------------

# The frozen table, with the cells the ECO removes or whose flops join
# the clock tree, is generated into palmas_rtr_eco1.frozen.toml.
#
# The copied cones hold 2,446 cells of the patched netlist, with 42
# added flops and 20 port buffers; the first placed ECO needed about
# 700 repair buffers, so up to 3,600 cells may be added. Release 1.0
# has 1,158 cells in the old cones of the changed registers, and
# their hold buffers come on top: up to 1,300 removed. No cell of 1.0
# may be resized or moved. Every net on a new or removed cell is routed
# again, and the detailed router takes up some neighbours: up to 5,600.
[[goal]]
figure = "cells_added"
max    = 3600

[[goal]]
figure = "cells_removed"
max    = 1300

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 5600

# ------------------------------------------------------------------
# Seven-layer technology built from the kit's platform
# ------------------------------------------------------------------

[platform]
lef = [
    "build/flow/platform/asap7_7m/lef/asap7_tech_1x_201209.lef",
    "build/flow/platform/asap7_7m/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "build/flow/platform/asap7_7m/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/flow/platform/asap7_7m/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# Parasitics are extracted with the seven-layer platform's copy of the
# kit's rules, at sign-off, in the hand-off and in the project checks.
# Release 1.1 was first signed off, and its timing models written,
# with the kit's ten-level file, which, read against the seven-layer
# technology, takes 20 of the 35 over-under tables of an M1 to M7
# layout from other patterns and gives about 4.3% less wire
# capacitance (run record "Extraction rules of the stack"). Only the
# extraction changed: the layout is the one released.
[[corner]]
name = "SS"
role = "slow"
rcx  = "$rules"

[[corner]]
name = "TT"
role = "typical"
rcx  = "$rules"

[[corner]]
name = "FF"
role = "fast"
rcx  = "$rules"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/palmas_rtr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/palmas_rtr_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
lib   = "$sram_views/fakeregfile_128x64.lib"

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]
lib   = "$sram_views/fakeram7_256x32.lib"

# ------------------------------------------------------------------
# Scan inserted after synthesis
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# ------------------------------------------------------------------
# Inputs that no logic reads
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["csr_addr[0]", "csr_addr[1]"]
reason = "registers are word addressed"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each synchronized by two flops into both domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_port.request"]
reason = "request level of the four-phase register handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.acknowledge", "u_csr.irq"]
reason = "acknowledge level of the register handshake, and the interrupt level"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_port.request_we", "u_csr_port.request_addr", "u_csr_port.request_wdata"]
reason = "held by the register side from before the request rises until the handshake closes"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.response_rdata", "u_csr.response_err"]
reason = "held by the core side from before the acknowledge rises until the request falls"

# ------------------------------------------------------------------
# Port budgets the specification leaves open
# ------------------------------------------------------------------

# Nothing samples the scan pins in the functional mode, so they take a
# tenth of the period outside. The tester holds the functional pins in
# shift and gives them half the shift period, as the scan pins, and
# moves scan_en between shift and capture with the same budget.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name       = ["lnk*", "sa*", "xb*", "csr_*", "scan_en"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# ------------------------------------------------------------------
# Hand-off views committed in views/eco1/
# ------------------------------------------------------------------

# make eco-views builds them in build/eco1/handoff and copies them into
# views/eco1/, apart from release 1.0's views.
[[rebuilt]]
committed = "views/eco1/palmas_rtr.lef"
built     = "build/eco1/handoff/palmas_rtr.lef"

[[rebuilt]]
committed = "views/eco1/palmas_rtr_*.lib"
built     = "build/eco1/handoff/palmas_rtr_*.lib"
