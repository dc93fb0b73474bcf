# The layout tool's routing layers for named nets, which its global and
# detailed routers and its repairs keep to as far as they can
# (flow/route.tcl, CLOCK TRUNKS).
proc clock_trunk_layers {names layers} {
  set_net_routing -layers $layers [get_nets $names]
}
