# CI scenarios of scenarios_port_rules.inc, for variant A and variant B
PORT_RULES_SCENARIOS :=
PORT_RULES_SCENARIOS_B :=
