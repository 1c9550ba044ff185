`verilator_config
// The kit's SRAM models are not ours to fix
lint_off -file "*/sg13g2_sram/verilog/*"
