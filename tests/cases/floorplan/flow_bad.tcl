# routing layers of the cut-down bank, with signals let up to M8
set_routing_layers -signal M2-M8 -clock M2-M6
