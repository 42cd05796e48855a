`verilator_config
// The shared package carries constants that not every build uses
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/uad_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/tech/generic/tech_in_reg.sv" -match "*DELAY*"
