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
set_extraction_rules_file -flow $::env(RCX_RULES)

# The layout tool cures nets among hardened blocks against switching
# neighbours, with a slew aim of its own (71 ps, RSZ-9976) that no limit of
# the specification sets and that sign-off does not check. Run 21's
# global-route repair put 14,276 buffers on such nets (RSZ-9972). In run
# 22a, 7,567 of the 9,916 nets that it buffered were under 50 um long, in
# the spine between the slice rows: these are not long nets, and their
# drivers' placement does not shorten them. The top leaves those cures out;
# sign-off's slew and capacitance limits stay the repair's.
set_signoff_parts -noise_cures 0
