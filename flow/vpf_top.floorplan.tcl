# banks and stride history macros first, since the channel pins line up with the banks' own
source $::env(PROJECT_ROOT)/flow/vpf_top.macros.tcl
source $::env(PROJECT_ROOT)/flow/vpf_top.pins.tcl
