# The router's own repair on extracted wires. It mends hold, routes what it
# changed and extracts again, and takes back a round that loses.
# A level may aim the repair's setup slack above zero (ROUTED_SETUP_MARGIN,
# in ps), where sign-off has read its paths worse than the repair does.
set setup_args {}
if {[info exists ::env(ROUTED_SETUP_MARGIN)] && $::env(ROUTED_SETUP_MARGIN) ne ""} {
  set setup_args [list -setup_margin $::env(ROUTED_SETUP_MARGIN)]
}
repair_routed_timing -hold_margin 8 {*}$setup_args -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
