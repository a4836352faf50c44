# ------------------------------------------------------------------
# palmas_rtr_func.sdc
# Functional mode constraints, in ps and fF
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk     -period 740.7  [get_ports clk]
create_clock -name reg_clk -period 5000.0 [get_ports reg_clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Until the tree is built, registers see the planned core insertion
# delay, so port paths are timed as they will be after it.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency 380 [get_clocks clk]
}

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take twice the
# derate on their delays, and their setup and hold checks are made
# 10% longer at both ends.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late  -cell_check 1.10 $sram_cells

# ------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------

# Scan mode selects the reset pins over the synchronized resets and is
# never set in functional operation.
set_case_analysis 0 [get_ports scan_mode]

# Layout leaves scan_en free (SCAN_EN_FREE in the flow's environment),
# so that the shift paths get hold repair; sign-off holds it at 0.
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
if {!$scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------
# Port budgets on clk
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# link flits and state
set link_inputs [get_ports {lnk*_valid lnk*_head lnk*_tail lnk*_vc* lnk*_data* lnk*_idle}]
set_input_delay {*}$core_outside -max 300 $link_inputs
set_input_delay {*}$core_outside -min 0   $link_inputs

# link credits
set link_outputs [get_ports {lnk*_credit*}]
set_output_delay {*}$core_outside -max 330 $link_outputs
set_output_delay {*}$core_outside -min 0   $link_outputs

# allocator grants
set grant_inputs [get_ports {sa*_gnt sa*_gnt_vc*}]
set_input_delay {*}$core_outside -max 370 $grant_inputs
set_input_delay {*}$core_outside -min 0   $grant_inputs

# route requests
set request_outputs [get_ports {sa*_req*}]
set_output_delay {*}$core_outside -max 370 $request_outputs
set_output_delay {*}$core_outside -min 0   $request_outputs

# crossbar flits
set crossbar_outputs [get_ports {xb*}]
set_output_delay {*}$core_outside -max 370 $crossbar_outputs
set_output_delay {*}$core_outside -min 0   $crossbar_outputs

# ------------------------------------------------------------------
# Port budgets on reg_clk
# ------------------------------------------------------------------

set register_outside [at_mean_arrival reg_clk]

set csr_inputs [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set_input_delay {*}$register_outside -max 2000 $csr_inputs
set_input_delay {*}$register_outside -min 0    $csr_inputs

set csr_outputs [get_ports {csr_ack csr_rdata* csr_err csr_irq}]
set_output_delay {*}$register_outside -max 2000 $csr_outputs
set_output_delay {*}$register_outside -min 0    $csr_outputs

# ------------------------------------------------------------------
# Scan pins
# ------------------------------------------------------------------

# Chains 0 to 30 shift on clk and chain 31 on reg_clk. Nothing samples
# the scan pins outside shift mode, so they take a tenth of their
# clock's period outside the block.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs     [get_ports $core_scan_inputs]
set core_scan_outputs    [get_ports $core_scan_outputs]
set register_scan_input  [get_ports {scan_in[31]}]
set register_scan_output [get_ports {scan_out[31]}]

set_input_delay  {*}$core_outside -max 75 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0  $core_scan_inputs
set_output_delay {*}$core_outside -max 75 $core_scan_outputs
set_output_delay {*}$core_outside -min 0  $core_scan_outputs

set_input_delay  {*}$register_outside -max 500 $register_scan_input
set_input_delay  {*}$register_outside -min 0   $register_scan_input
set_output_delay {*}$register_outside -max 500 $register_scan_output
set_output_delay {*}$register_outside -min 0   $register_scan_output

# During layout scan_en is timed as a scan pin of the core, so that its
# tree to every scan flop and clock gate is buffered as a timed net.
# The budget is tighter than shift needs.
if {$scan_en_free} {
    set_input_delay {*}$core_outside -max 75 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0  [get_ports scan_en]
}

# ------------------------------------------------------------------
# Crossings between clk and reg_clk
# ------------------------------------------------------------------

# The register port hands requests and acknowledges over as levels
# through two-stage synchronizers, and the address, data and read data
# it holds stay stable until the handshake closes. Each crossing path
# is bounded by one core period so that the held bits settle before
# the synchronized flag that qualifies them; hold has no meaning there.
# acknowledge, interrupt and held read data into the register domain
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# no hold check on an asynchronous crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# request and held address and data into the core domain
set_max_delay 740 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# no hold check on an asynchronous crossing
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

# rst_n and reg_rst_n are asynchronous at the pins and enter each
# domain through a two-stage synchronizer. Their wires to the first
# stages are bounded by one core period, and hold has no meaning there.
# core reset pin into its synchronizers
set_max_delay 740 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on an asynchronous reset pin
set_false_path -hold -from [get_ports rst_n]

# register reset pin into its synchronizers
set_max_delay 740 -ignore_clock_latency -from [get_ports reg_rst_n]
# no hold check on an asynchronous reset pin
set_false_path -hold -from [get_ports reg_rst_n]
