# The estimates of the steps follow the kit's extraction rules. The option
# keeps the rules in force after the platform's script sets its wire values
# by table, and after cts.tcl prices clock wires by M5's table values.
set_extraction_rules_file -flow $::env(RCX_RULES)
