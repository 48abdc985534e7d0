# txeq release 1.1 ECO settings

# Status merge of the count into the response register
ECO_MERGE_SOURCE := eco/status_merge.sv

# Cell of the count's registers, the top's scan flop
ECO_FLOP_CELL := SDFHx1_ASAP7_75t_R

# The router's iterations in each ECO route
ECO_ROUTE_ITERATIONS := 20
