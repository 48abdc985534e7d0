# txeq release 1.1 ECO settings

# Status merge of the count into the response register
ECO_MERGE_SOURCE := eco/status_merge.sv

# Cell of the count's registers, the top's scan flop
ECO_FLOP_CELL := SDFHx1_ASAP7_75t_R

# The router's iterations in each ECO route
ECO_ROUTE_ITERATIONS := 20

# Route the clock trunk again with the touched nets (0), as release 1.0's ECO does, or hold it (1)
# Held as special wires, the trunk kept its wires through the route, but the router corrupted its heap on
# leaving and lost the database, in two runs (runs/release_1_1_eco.rst).
ECO_HOLD_TRUNK := 0
