# laypnr: the changed nets are asked to keep to the layers below the held ones. The request
# is soft, and the routing script checks the held shapes afterwards.
set_net_routing -layers $::env(MIN_ROUTING_LAYER)-$::env(ECO1_TOP_LAYER) $routed
