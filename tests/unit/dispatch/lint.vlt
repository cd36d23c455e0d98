`verilator_config
lint_off -rule UNUSEDPARAM -file "*hi_pkg.sv"
lint_off -rule DECLFILENAME -file "*tests/unit/dispatch/engine_*.sv"
lint_off -rule UNUSEDPARAM -file "*context_pkg.sv"
