# rsi_top global routing setup

# Keep a quarter of every layer's tracks free for detailed routing
set_global_routing_layer_adjustment M2-M7 0.25

# Route the clock trunk and trees on M4 to M7
# The tree was built against M5 resistance, which the lower layers would
# exceed several times over.
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
