`verilator_config
// unused primitive outputs are left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/shell/*"
// configuration-time initial values on fpga flops
lint_off -rule PROCASSINIT -file "*rtl/shell/*"
// spi_cs_n clears the spi slave's bit counter asynchronously and also qualifies its header flops
// (the warning is placed at the port of tpg_shell)
lint_off -rule SYNCASYNCNET -file "*rtl/shell/tpg_shell.sv" -match "*'spi_cs_n'"
// word_release is a clk_core flop output with no logic after it: clk_core samples it into
// word_left_run and word_right_run, and it is the asynchronous reset of the word-clock
// synchronizers shell_word_left_reset and shell_word_right_reset, which assert at once and release
// through two word flops
lint_off -rule SYNCASYNCNET -file "*rtl/shell/tpg_shell.sv" -match "*'tpg_shell.word_release'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/shell_clocking.sv" -match "*pll_feedback_right*"
// behavioural primitive models are simulation code with delays and blocking clock edges
lint_off -file "*sim/ecp5/*"
lint_off -rule VARHIDDEN -file "*rtl/mem/mem_sdp_2clk.sv"
