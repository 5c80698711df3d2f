# The platform derates every routing layer by 25%, and with that the table logic west of the macros and the
# datapath channel overflowed, almost all of it on the vertical layers. Those keep every track here, and the
# horizontal layers, which were at most 46% used, keep 90%.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.0
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.0
set_global_routing_layer_adjustment M6 0.10

# The tree's root nets come with a double-spacing rule. With overflow left, global routing drops that rule
# from one net per round of its iterations and starts again, so the rules are taken off here at once.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# Repair at this stage is skipped (SKIP_INCREMENTAL_REPAIR) and power recovery is off, so the flow's incremental
# global routes have nothing to reroute. They take no -allow_congestion and would stop on the few edges that the
# first route leaves over for the detailed router, so they are left out.
rename global_route vpf_global_route
proc global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} return
    vpf_global_route {*}$args
}
