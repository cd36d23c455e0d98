`verilator_config
public_flat_rd -module "sdram_model" -var "data_words"
