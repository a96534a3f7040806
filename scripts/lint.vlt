`verilator_config
// kit cell and SRAM models are not ours to lint
lint_off -file "*/platforms/asap7/verilog/*"
lint_off -file "*/tb/macros/*"
