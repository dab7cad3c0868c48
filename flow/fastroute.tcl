# Placement reads these adjustments too, so they stay mild here; global routing sets its own.
set_global_routing_layer_adjustment met1-met4 0.2
set_routing_layers -clock met3-met4
set_routing_layers -signal met1-met4
