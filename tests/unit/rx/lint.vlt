`verilator_config
// the package serves the whole partition, this unit reads a few of its constants
lint_off -rule UNUSEDPARAM -file "*/d2d_pkg.sv"
