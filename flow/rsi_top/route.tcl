# rsi_top global routing setup

# Keep 15% of every layer's tracks free for detailed routing
# With a quarter kept free, global routing of the repaired RTL overflowed
# by 9,198 after its 30 rounds (route 09), at both ends of the channel
# between the partition rows, where every west to east wire passes, while
# only 15.2% of the resources were used over the whole top.
set_global_routing_layer_adjustment M2-M7 0.15
# M6 takes most long horizontal wires through that channel beside the clock
# trunks, and it held 1,947 of the 3,232 overflow left with 15% kept free on
# every layer, so M6 and M7 keep only 5%.
set_global_routing_layer_adjustment M6-M7 0.05

# Keep every net between clock buffers on M6 and M7
# A leaf net, which reaches register clock pins, is routed as a signal.
set_routing_layers -clock M6-M7
set_routing_layers -signal M2-M7
