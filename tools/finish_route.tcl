# The router's mending pass on a routed design: it clears what it can of the
# markers that detailed routing left, and sets 'left' to the count that
# remains, for route.tcl's rounds.
set left [finish_route]
