source $::env(PLATFORM_DIR)/setRC.tcl

# The kit's table gives M8 and M9 no resistance, which stops drop analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimates foretell extraction from the kit's extraction rules. On run 21's
# global routes, the estimates from the table alone put clk_core's registers
# 440 to 909 ps behind the pin at SS, against 363 to 748 ps once extracted,
# and hold repair at global route added 17,700 buffers against that
# overstated latency. With the rules the same routes read 356 to 740 ps.
source $::env(EXTRACTION_RULES_TCL)

# The top leaves out the layout tool's cures of nets among hardened blocks
# against switching neighbours (tools/noise_cures.tcl).
source $::env(NOISE_CURES_TCL)
