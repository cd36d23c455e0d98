# CI scenarios of scenarios_link_rules.inc, for variant A and variant B
LINK_RULES_SCENARIOS :=
LINK_RULES_SCENARIOS_B :=
