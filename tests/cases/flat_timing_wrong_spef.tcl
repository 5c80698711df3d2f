# Parasitics of the wrong design, which flat_timing.tcl must refuse: the top's SPEF given for every bank copy,
# so the bank's nets are left without parasitics.
set ::env(BANK_SPEF) $::env(TOP_SPEF)
