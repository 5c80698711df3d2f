# Derated by 10% on every layer, global routing left nothing over, but the detailed router still stood at 12,000
# violations after two passes, most of them end-of-line and spacing conflicts on M2 and M3 (B9, B10, B11). A
# heavier derating of the two lowest layers moves their demand to M4 to M6, which keeps room for the repair
# buffers that the incremental routes place without -allow_congestion.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
foreach layer {M4 M5 M6} {
    set_global_routing_layer_adjustment $layer 0.15
}

# the in-flight table keeps its padding through the detailed placement after repair
source $::env(TABLE_PADDING_TCL)
