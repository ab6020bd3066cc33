# Global placement reads the routing adjustments in the database, so only a small uniform reserve
# is set here; the route stage sets its own in PRE_GLOBAL_ROUTE_TCL
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
