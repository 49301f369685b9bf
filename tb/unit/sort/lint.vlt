`verilator_config
lint_off -rule UNUSEDPARAM -file "*tpg_timing_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*tpg_sortnet_pkg.sv"
