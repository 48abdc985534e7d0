# txeq release 1.1 ECO settings

# Status merge of the count into the response register
ECO_MERGE_SOURCE := eco/status_merge.sv

# Cell of the count's registers, the top's scan flop
ECO_FLOP_CELL := SDFHx1_ASAP7_75t_R

# The router's iterations in each ECO route
ECO_ROUTE_ITERATIONS := 20

# Route the clock trunk again with the touched nets (0), as release 1.0's ECO does, or hold it as special
# wires beside its own wire (1) or with its own wire detached for the route (2)
# Held beside its wire, the trunk kept its pins' stored access points, on which the router aborted as it
# left, in two runs; (2) takes them off too (runs/release_1_1_eco.rst).
ECO_HOLD_TRUNK := 0
