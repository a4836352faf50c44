# ------------------------------------------------------------------
# break.tcl
# Chain 7 broken at one scan input
# ------------------------------------------------------------------

source [file join [file dirname [info script]] trace.tcl]

set flop [lindex [chain_flops 7] 299]
[$flop findITerm SI] disconnect
puts "Fault: chain 7 open at [$flop getName] SI"
