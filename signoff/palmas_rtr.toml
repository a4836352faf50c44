# ------------------------------------------------------------------
# palmas_rtr.toml
# Sign-off configuration of the palmas_rtr level
# ------------------------------------------------------------------

include = "signoff/palmas_rtr.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/palmas_rtr.v"
def   = "build/flow/final/palmas_rtr.def"
gds   = "build/flow/final/palmas_rtr.gds"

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

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# ------------------------------------------------------------------
# Scan inserted after synthesis
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

# Scan mode takes both reset pins straight to every register, so in
# shift the pins are test inputs, not resets.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "reg_rst_n"]
reason = "scan mode selects the reset pins over the synchronized resets"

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
# shift and gives them half the shift period, as the scan pins.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name       = ["lnk*", "sa*", "xb*", "csr_*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
