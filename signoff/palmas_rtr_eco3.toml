# ------------------------------------------------------------------
# palmas_rtr_eco3.toml
# Sign-off configuration of the repaired three-VC level
# ------------------------------------------------------------------

include = ["signoff/palmas_rtr_eco3.limits.toml", "signoff/palmas_rtr_eco3.sources.toml"]
design  = "eco3/palmas_rtr_eco3.json"

patience = 3

# A trial layout in another build folder is judged with -D flow=FOLDER.
# sram_views holds the SRAMs' timing views that make sram-views derives
# from the kit's, without their energy tables.
[vars]
flow       = "build/eco3/flow"
sram_views = "build/sram_views"
rules      = "build/eco3/flow/platform/asap7_7m/rcx_patterns.rules"

[files]
synth = "$flow/synth/palmas_rtr.v"
def   = "$flow/final/palmas_rtr.def"
gds   = "$flow/final/palmas_rtr.gds"

# ------------------------------------------------------------------
# Seven-layer technology built from the kit's platform
# ------------------------------------------------------------------

[platform]
lef = [
    "build/eco3/flow/platform/asap7_7m/lef/asap7_tech_1x_201209.lef",
    "build/eco3/flow/platform/asap7_7m/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "build/eco3/flow/platform/asap7_7m/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/eco3/flow/platform/asap7_7m/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# Parasitics are extracted with the seven-layer platform's copy of the
# kit's rules, at sign-off, in the hand-off and in the project checks.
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
# Hand-off views committed in views/eco3/
# ------------------------------------------------------------------

# make eco3-views builds them in build/eco3/handoff and copies them into
# views/eco3/, so each committed view must equal the one last built.
[[rebuilt]]
committed = "views/eco3/palmas_rtr.lef"
built     = "build/eco3/handoff/palmas_rtr.lef"

[[rebuilt]]
committed = "views/eco3/palmas_rtr_*.lib"
built     = "build/eco3/handoff/palmas_rtr_*.lib"
