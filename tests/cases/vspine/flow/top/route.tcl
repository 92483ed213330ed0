set_routing_layers -signal M1-M7 -clock M6-M7
