source $::env(VSI_RULES)

# ROUTING CAPACITY
# Placement ran with the floorplan's heavy derates, which spread the cells. The router gets more of
# each layer, because every macro data bit runs through the partition's channels and no layer but
# Metal5 crosses a macro.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1
