# LAYERS
# Signals on M2 to M7 (M1 holds the cell pins), the upper clock nets on M5 to M7; M8 and M9 are the grid's.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
