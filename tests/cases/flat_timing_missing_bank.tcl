# A bank netlist that does not hold the bank, which flat_timing.tcl must refuse: the top's own netlist given in
# its place, so that no bank copy is linked.
set ::env(BANK_NETLIST) $::env(TOP_NETLIST)
