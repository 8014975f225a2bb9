`verilator_config
// Waive warnings inside the kit's cell models
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
