# txeq release 1.2 ECO settings

# Constraints of the ECO's layout: release 1.0's, with the paths into the packet port's handshake block bounded
ECO_SDC := constraints/txeq_eco.sdc
ECO_FUNC_SDC := constraints/txeq_eco.func.sdc
ECO_SHIFT_SDC := constraints/txeq_eco.shift.sdc

# Status merge of the count into the response register
ECO_MERGE_SOURCE := eco/status_merge.sv

# Handshake block of the packet port's valid and response ready under the quarter-rate reset
ECO_HANDSHAKE_SOURCE := eco/handshake_gate.sv

# Cell of the count's registers, the top's scan flop
ECO_FLOP_CELL := SDFHx1_ASAP7_75t_R

# The router's iterations in each ECO route
ECO_ROUTE_ITERATIONS := 20

# Hold the clock trunk as special wires with its own wire detached for the route (2), route it again with the
# touched nets (0), or hold it beside its own wire (1)
# Held beside its wire, the trunk keeps its pins' stored access points, on which the router aborts as it
# leaves (make eco-hold-trial), so (2) takes them off too.
ECO_HOLD_TRUNK := 2
