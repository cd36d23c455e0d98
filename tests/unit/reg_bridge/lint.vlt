`verilator_config
lint_off -rule BLKSEQ -file "*/tests/models/*"
lint_off -rule ZERODLY -file "*/tests/models/*"
lint_off -rule ZERODLY -file "*/tests/unit/reg_bridge/*"
lint_off -rule BLKSEQ -file "*/tests/unit/reg_bridge/*"
lint_off -rule UNUSEDPARAM -file "*/rtl/pkg/hi_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/tests/unit/reg_bridge/tb_reg_bridge.sv"
lint_off -rule INITIALDLY -file "*/tests/unit/reg_bridge/tb_reg_bridge.sv"
lint_off -rule SYNCASYNCNET -file "*/reg_bridge_port.sv"
