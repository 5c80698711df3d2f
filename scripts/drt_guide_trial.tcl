# Trial, not part of the flow: guides for the detailed router from a second, full global route with heavier
# derating of M2 and M3, sourced as PRE_DETAIL_ROUTE_TCL on a database after the global-route stage.
#
# The flow's global route keeps 90% of every layer's tracks (flow/vpf_bank.grt.tcl), and B13's route put 47% of
# M2's and 52% of M3's tracks to use against 21% of M5's and M6's; the detailed router leaves most of its
# violations on M2 and M3. Here the repaired database is routed again from scratch, with half of M2 and 35% of M3
# held back (DRT_GUIDE_ADJUST overrides), and the timing that those routes give is printed. No cell changes.
# On B13 (B14 in runs/bank-floorplan.rst) the first detailed pass left 25,982 violations against B11's 36,458,
# but the route detoured a data net and eight table clock nets lost their rules, and the estimate fell from
# -4.2 to -329.8 ps of setup and from +8.2 to -195.8 ps of hold.
set adjust {M2 0.50 M3 0.35 M4 0.10 M5 0.10 M6 0.10}
if {[info exists ::env(DRT_GUIDE_ADJUST)]} { set adjust $::env(DRT_GUIDE_ADJUST) }
foreach {layer value} $adjust {
    set_global_routing_layer_adjustment $layer $value
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "vpf_bank guides: global route again at derating $adjust"
global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_drt_guides.rpt

# the timing that these routes give, before the detailed router replaces them
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
