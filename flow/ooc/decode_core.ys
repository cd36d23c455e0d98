read_slang rtl/pkg/hi_pkg.sv rtl/pkg/context_pkg.sv rtl/engine/decode_shift.sv rtl/engine/table_builder.sv rtl/engine/decode_core.sv --top decode_core
synth_ecp5 -top decode_core -json build/ooc_decode/decode_core.json
tee -o build/ooc_decode/decode_core_stat.txt stat
