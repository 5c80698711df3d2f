# The platform derates every routing layer by 25%. On the rows floorplan the tree's database routed with no
# overflow at that figure, and its placement with none at 10%, so every layer keeps 90% of its tracks, which
# leaves room for the repair buffers that the incremental routes place without -allow_congestion.
foreach layer {M2 M3 M4 M5 M6} {
    set_global_routing_layer_adjustment $layer 0.10
}

# the in-flight table keeps its padding through the detailed placement after repair
source $::env(TABLE_PADDING_TCL)
