# The technology LEF is read once, so the router takes the deck's extra cut
# rules from a rule LEF of its own.
read_rule_lef $::env(CUT_RULES_LEF)
