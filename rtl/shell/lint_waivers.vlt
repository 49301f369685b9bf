`verilator_config
// unused primitive outputs are left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/shell/*"
// configuration-time initial values on fpga flops
lint_off -rule PROCASSINIT -file "*rtl/shell/*"
// cs_n clears the spi bit counter asynchronously and also qualifies the header flops
lint_off -rule SYNCASYNCNET
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/shell_clocking.sv" -match "*pll_feedback_right*"
// behavioural primitive models are simulation code with delays and blocking clock edges
lint_off -file "*sim/ecp5/*"
lint_off -rule VARHIDDEN -file "*rtl/mem/mem_sdp_2clk.sv"
