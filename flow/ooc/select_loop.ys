read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
read_slang -v flow/ecp5_slice_bb.v rtl/engine/decode_select.sv rtl/engine/window_shift.sv flow/ooc/select_loop_probe.sv --top select_loop_probe
synth_ecp5 -top select_loop_probe -json build/ooc_decode/select_loop.json
tee -o build/ooc_decode/select_loop_stat.txt stat
