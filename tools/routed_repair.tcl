# The router's own repair on extracted wires. It mends hold, routes what it
# changed and extracts again, and takes back a round that loses.
repair_routed_timing -hold_margin 8 -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
