`verilator_config
// the package serves every unit, so a sub-block leaves most of it unused
lint_off -rule UNUSEDPARAM -file "*/d2d_pkg.sv"
// credits are counted modulo 32, since at most D + 1 are outstanding
lint_off -rule UNUSEDSIGNAL -file "*/tx_scheduler.sv" -match "*'credit_count'[7:5]*"
