# ------------------------------------------------------------------
# palmas_rtr_shift.sdc
# Scan shift mode constraints, in ps and fF
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk     -period 10000.0 [get_ports clk]
create_clock -name reg_clk -period 10000.0 [get_ports reg_clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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

# Scan mode takes the resets from their pins. The tester moves scan_en
# between shift and capture, so it is timed like the scan pins below.
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive while it shifts. Scan mode
# routes the reset pins to every register, so a free reset would be
# timed to the whole design at the functional bound.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# ------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Chains 0 to 30 shift on clk and chain 31 on reg_clk. The tester
# drives and samples them at half the shift period.
source /opt/signoff/sdc.tcl
set core_outside     [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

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

set_input_delay  {*}$core_outside -max 5000 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_output_delay {*}$core_outside -max 5000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs

set_input_delay  {*}$register_outside -max 5000 $register_scan_input
set_input_delay  {*}$register_outside -min 0    $register_scan_input

# scan_en reaches the scan flops and clock gates of both clocks. The
# tester moves it on the core's scan clock, and both scan clocks run
# from one tester period.
set_input_delay {*}$core_outside -max 5000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0    [get_ports scan_en]
set_output_delay {*}$register_outside -max 5000 $register_scan_output
set_output_delay {*}$register_outside -min 0    $register_scan_output

# ------------------------------------------------------------------
# Functional pins
# ------------------------------------------------------------------

# The tester holds the functional inputs and ignores the functional
# outputs while it shifts, and gives them half the shift period on each
# pin's own clock, as the scan pins.
set core_inputs  [get_ports {lnk*_valid lnk*_head lnk*_tail lnk*_vc* lnk*_data* lnk*_idle sa*_gnt*}]
set core_outputs [get_ports {lnk*_credit* sa*_req* xb*}]
set_input_delay  {*}$core_outside -max 5000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

set register_inputs  [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set register_outputs [get_ports {csr_ack csr_rdata* csr_err csr_irq}]
set_input_delay  {*}$register_outside -max 5000 $register_inputs
set_input_delay  {*}$register_outside -min 0    $register_inputs
set_output_delay {*}$register_outside -max 5000 $register_outputs
set_output_delay {*}$register_outside -min 0    $register_outputs

# ------------------------------------------------------------------
# Crossings between clk and reg_clk
# ------------------------------------------------------------------

# No chain crosses between the two scan clocks. Functional crossing
# paths between registers keep the core-period bound of the functional
# mode, without hold, as the register port's handshake qualifies them
# there. The bound starts at the registers, so that scan_en, which the
# tester moves on clk, keeps its shift budget into the reg_clk flops.
set core_registers     [all_registers -clock clk]
set register_registers [all_registers -clock reg_clk]

# acknowledge, interrupt and held read data into the register domain
set_max_delay 740 -ignore_clock_latency -from $core_registers -to [get_clocks reg_clk]
# no hold check on an asynchronous crossing
set_false_path -hold -from $core_registers -to [get_clocks reg_clk]

# request and held address and data into the core domain
set_max_delay 740 -ignore_clock_latency -from $register_registers -to [get_clocks clk]
# no hold check on an asynchronous crossing
set_false_path -hold -from $register_registers -to [get_clocks clk]
