# rsi_line_group global routing setup

# Keep a quarter of every layer's tracks free for detailed routing
set_global_routing_layer_adjustment M2-M6 0.25

# Route the clock trees on M4 to M6
# The tree was built against M5 resistance, which the lower layers would
# exceed several times over.
set_routing_layers -clock M4-M6
set_routing_layers -signal M2-M6
