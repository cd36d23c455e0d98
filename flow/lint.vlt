`verilator_config

// The package is shared, and no one top uses every constant
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/hi_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/context_pkg.sv"

// core_rst leaves reset_ctrl released in step with core_clk. The bridge port
// resets on it asynchronously and the core samples it as a synchronous reset.
lint_off -rule SYNCASYNCNET -file "*rtl/shell/reg_bridge_port.sv"

// Entry bits 35:34 are zero in every entry format
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/decode_core.sv" -match "*'entry'[35:34]*"

// The builder keeps its own copy of the distance code functions, which the
// decode core also declares around the builder's instance
lint_off -rule VARHIDDEN -file "*rtl/engine/table_builder.sv" -match "*'distance_*'*"

// The core's resets take their power-up value from configuration
lint_off -rule PROCASSINIT -file "*rtl/core/hi_core.sv" -match "*'rst'*"
lint_off -rule PROCASSINIT -file "*rtl/core/hi_core.sv" -match "*'job_rst'*"

// Builder functions name their arguments as the decode core names its own signals
lint_off -rule VARHIDDEN -file "*rtl/engine/table_builder.sv" -match "*'kind'*"
lint_off -rule VARHIDDEN -file "*rtl/engine/table_builder.sv" -match "*'total'*"
