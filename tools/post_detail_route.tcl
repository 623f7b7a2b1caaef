# ROUTER CLEAN-UP
finish_route

# ROUTED TIMING REPAIR
# Repair on extracted parasitics, with rerouting of what it changed. The
# delay cells are free here too.
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
