`verilator_config
// Waivers for the kit's SRAM simulation models
lint_off -file "*/sg13g2_sram/verilog/*"
