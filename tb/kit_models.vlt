// ==========================================================================
// kit_models.vlt  Verilator waivers for the kit simulation models
// ==========================================================================

`verilator_config

// Kit SRAM models
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule MULTIDRIVEN -file "*/sg13g2_sram/verilog/*"

// Both cell models share one file
lint_off -rule DECLFILENAME -file "*kit_cell_models.sv"
