# ------------------------------------------------------------------
# edits.tcl
# Request register of sa3_req[1] left without reset
# ------------------------------------------------------------------

# The register takes its own output as its next state, so it toggles
# from whatever it held at power-up and reset never reaches it.
set block [ord::get_db_block]
set net   [[$block findBTerm "sa3_req\[1\]"] getNet]
set flop  NULL
for {set depth 0} {$depth < 16 && $flop eq "NULL"} {incr depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            set flop $inst
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
}
if {$flop eq "NULL"} {
    error "no register drives sa3_req\[1\]"
}
[$flop findITerm D] disconnect
[$flop findITerm D] connect [[$flop findITerm QN] getNet]
puts "Fault: [$flop getName] keeps its own state"
