# ------------------------------------------------------------------
# palmas_rtr_vc2_eco1.limits.toml
# Specification limits for the palmas_rtr_vc2_eco1 level (same as palmas_rtr_vc2)
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 146000

[limits]
ir_drop_pct = 3

# ------------------------------------------------------------------
# Metal stack ends at M7
# ------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# ------------------------------------------------------------------
# SRAM power for the drop analysis (estimates)
# ------------------------------------------------------------------

[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeram7_256x32 = 0.6 }

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[timing]
max_delay_ns = 0.74

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.022]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# link flits in, link credits out
[[timing.port]]
name      = "lnk*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.330]

# allocator grants in, route requests out
[[timing.port]]
name      = "sa*"
modes     = ["func"]
input_ns  = [0.0, 0.370]
output_ns = [0.0, 0.370]

# crossbar flits out
[[timing.port]]
name      = "xb*"
modes     = ["func"]
output_ns = [0.0, 0.370]

# register port on reg_clk
[[timing.port]]
name      = "csr_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan data in shift mode
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# drive and load of every port
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ------------------------------------------------------------------
# Throughput and route latency from the testbench
# ------------------------------------------------------------------

[[goal]]
figure = "bench_port_gbps"
min    = 345.6

[[goal]]
figure = "bench_route_latency_cycles"
max    = 5

# ------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------

# 62% starting utilization at the frozen RTL gives 262.06 x 146.61 um
[[goal]]
figure = "die_area_um2"
max    = 38450
