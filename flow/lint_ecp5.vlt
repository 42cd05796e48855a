`verilator_config
// Primitive declarations of the installed Yosys ECP5 library
lint_off -file "*/yosys/ecp5/*"
lint_off -file "*flow/ecp5_io_cells.sv"
// The ECP5 clock gate passes the clock through, and its enable goes to the flops instead
lint_off -rule UNUSEDSIGNAL -file "*rtl/tech/ecp5/tech_clock_gate.sv"
