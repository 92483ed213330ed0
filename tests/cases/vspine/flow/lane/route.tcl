set_routing_layers -signal M1-M6 -clock M5-M6
