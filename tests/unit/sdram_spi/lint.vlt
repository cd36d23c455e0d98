`verilator_config
lint_off -rule BLKSEQ -file "*/tests/models/*"
lint_off -rule BLKSEQ -file "*/tests/unit/sdram_spi/tb_*"
lint_off -rule ZERODLY -file "*/tests/models/*"
lint_off -rule SYNCASYNCNET -file "*/rtl/shell/sdram_ctrl.sv" -match "*start_refresh_q*"
lint_off -rule UNUSEDPARAM -file "*/rtl/pkg/hi_pkg.sv"
