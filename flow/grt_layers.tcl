# routing layers and capacity for both global routes (6_1_grt and 6_grt)

# signal layers
# M1 carries only cell pins, and M8 and M9 only the supply
set_routing_layers -signal M2-M7 -clock M4-M7

# layer adjustments
# M2 and M3 hold the cells' pin access, so global route leaves them the most room and moves wires up: with a flat 0.25
# it loaded M2 and M3 to 45% and M7 to 1%, and detailed routing left 57,000 violations after its first pass
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15
