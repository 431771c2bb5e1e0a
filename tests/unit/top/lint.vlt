`verilator_config
// the package serves the whole design, these units read a few of its constants
lint_off -rule UNUSEDPARAM -file "*/d2d_pkg.sv"
