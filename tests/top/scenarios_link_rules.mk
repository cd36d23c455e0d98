# CI scenarios of scenarios_link_rules.inc, for variant A and variant B
LINK_RULES_SCENARIOS := link_resync_answered_once link_peer_reset_burst link_pattern_whole_periods
LINK_RULES_SCENARIOS_B := link_resync_answered_once link_peer_reset_burst link_pattern_whole_periods \
                          b_core_reset_at_frame_start
