# ------------------------------------------------------------------
# palmas_rtr.toml
# Sign-off configuration of the palmas_rtr level
# ------------------------------------------------------------------

include = ["signoff/palmas_rtr.limits.toml", "signoff/palmas_rtr.sources.toml"]
design  = "design.json"

# The clock check alone took 55 minutes at 87,000 instances.
patience = 3

# A trial layout in another build folder is judged with -D flow=FOLDER.
# sram_views holds the SRAMs' timing views that make sram-views derives
# from the kit's, without their energy tables.
[vars]
flow       = "build/flow"
sram_views = "build/sram_views"
rules      = "build/flow/platform/asap7_7m/rcx_patterns.rules"

[files]
synth = "$flow/synth/palmas_rtr.v"
def   = "$flow/final/palmas_rtr.def"
gds   = "$flow/final/palmas_rtr.gds"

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
# Release 1.0 was first signed off, and its timing models written,
# with the kit's ten-level file, which, read against the seven-layer
# technology, takes 20 of the 35 over-under tables of an M1 to M7
# layout from other patterns and gives about 4.3% less wire
# capacitance (run record "Extraction rules of the stack"). Only the
# extraction changed: the layout is the one released. The release 1.1
# ECO starts from this level's parasitics as they were when it was
# made, so its start run passes the kit's file as -D rules=.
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
names  = ["csr_addr[0]", "csr_addr[1]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]",
          "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]",
          "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]",
          "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "registers are word addressed and no writable field lies above bit 11, so these bits are never stored"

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
# Hand-off views committed in views/
# ------------------------------------------------------------------

# make handoff builds them in build/handoff and make views copies them
# into views/, so each committed view must equal the one last built.
[[rebuilt]]
committed = "views/palmas_rtr.lef"
built     = "build/handoff/palmas_rtr.lef"

[[rebuilt]]
committed = "views/palmas_rtr_*.lib"
built     = "build/handoff/palmas_rtr_*.lib"
