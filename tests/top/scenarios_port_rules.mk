# CI scenarios of scenarios_port_rules.inc, for variant A and variant B
PORT_RULES_SCENARIOS := crc_before_isize failed_stream_status sdram_registers_in_power_up
PORT_RULES_SCENARIOS_B := b_crc_before_isize b_failed_stream_status b_sdram_registers_in_power_up \
                          b_trailer_only_restore_zlib b_trailer_only_restore_gzip b_core_register_reads
