# ------------------------------------------------------------------
# length.tcl
# One flop of chain 12 bypassed
# ------------------------------------------------------------------

source [file join [file dirname [info script]] trace.tcl]

set order [chain_flops 12]
set skipped [lindex $order 200]
set next    [lindex $order 199]
[$next findITerm SI] disconnect
[$next findITerm SI] connect [[$skipped findITerm SI] getNet]
puts "Fault: chain 12 bypasses [$skipped getName]"
