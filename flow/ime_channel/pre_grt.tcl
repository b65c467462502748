# tree nets above the leaves on M5 and M6, as the estimate assumes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
