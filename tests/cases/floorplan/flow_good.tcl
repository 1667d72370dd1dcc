# routing layers of the cut-down bank
set_routing_layers -signal M2-M6 -clock M2-M6
