`verilator_config
// The unit lint reads the whole package but uses only some of it.
lint_off -rule UNUSEDPARAM -file "*/prach_pkg.sv"
