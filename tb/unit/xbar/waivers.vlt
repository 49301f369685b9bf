`verilator_config
// shared packages hold constants for every unit, so most are unused in any one of them
lint_off -rule UNUSEDPARAM -file "*rtl/part/tpg_timing_pkg.sv"
