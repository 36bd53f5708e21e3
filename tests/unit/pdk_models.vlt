`verilator_config
// ---------------------------------------------------------------------------
// pdk_models.vlt : lint waivers for the PDK's SRAM models
// ---------------------------------------------------------------------------

lint_off -file "*/sg13g2_sram/verilog/*"
