# Clock gate copies in the router's tree builder

# Release 1.0 keeps every clock gate a single cell (-no_gate_clones). With cts(gate_copies)
# set, the builder may copy an integrated clock gate for a group of nearby registers
# (-clone_clock_gates), which it does only where the equivalence check can prove the copy.
proc clock_gate_options {} {
    global cts
    if {[info exists cts(gate_copies)] && $cts(gate_copies)} {
        return {-clone_clock_gates}
    }
    return {-no_gate_clones}
}
