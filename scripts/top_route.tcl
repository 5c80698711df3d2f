# The trunk and the upper levels of the spine's trees reach no register, so the router keeps them on M6 and M7,
# where the trunk runs on M7 at its double width; nets that reach registers keep the signal layers.
set_routing_layers -clock M6-M7
