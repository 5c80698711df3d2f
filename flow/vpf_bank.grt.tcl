# The platform derates every routing layer by 25%. On the rows floorplan the tree's database routed with no
# overflow at that figure, and its placement with none at 10%, so every layer keeps 90% of its tracks, which
# leaves room for the repair buffers that the incremental routes place without -allow_congestion. With 50% on M2
# and 35% on M3 (B12) the first route also left nothing over, but the incremental routes after repair took the
# table entries' clock nets off their rules and around the band, and setup fell from -30.8 to -411.6 ps.
foreach layer {M2 M3 M4 M5 M6} {
    set_global_routing_layer_adjustment $layer 0.10
}

# the in-flight table keeps its padding through the detailed placement after repair
source $::env(TABLE_PADDING_TCL)
