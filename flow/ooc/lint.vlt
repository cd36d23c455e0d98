`verilator_config
lint_off -rule UNUSEDPARAM -file "*hi_pkg.sv"
// Entry bits 35:34 are zero in every entry format.
lint_off -rule UNUSEDSIGNAL -file "*decode_core.sv" -match "*'entry'[35:34]*"
