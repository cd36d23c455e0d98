read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
read_slang -v flow/ecp5_slice_bb.v rtl/pkg/hi_pkg.sv rtl/pkg/context_pkg.sv rtl/engine/decode_shift.sv rtl/engine/decode_select.sv rtl/engine/table_builder.sv rtl/engine/decode_core.sv --top decode_core
synth_ecp5 -top decode_core -json build/ooc_decode/decode_core.json
tee -o build/ooc_decode/decode_core_stat.txt stat
