# routing layers and capacity for both global routes (6_1_grt and 6_grt)

# signal layers
# M1 carries only cell pins, and M8 and M9 only the supply
set_routing_layers -signal M2-M7 -clock M4-M7

# layer adjustments
# M2 and M3 hold the cells' pin access, so global route leaves them the most room and moves wires up: with a flat 0.25
# it loaded M2 and M3 to 45% and M7 to 1%, and detailed routing left 57,000 violations after its first pass
# M4 keeps the upper layers' 0.15: on r10's tree, the horizontal layers ran short (M2 62%, M4 66%, M6 56% against M7
# at 11%), and 0.3 on M4 left 320 tracks of overflow and 1,824,533 um of wire, where 0.15 left 24 and 1,739,767 um
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15
