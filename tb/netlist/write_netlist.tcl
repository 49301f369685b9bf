yosys -import

read_json $::env(JSON)
hierarchy -top tpg_top

# the simulation has no reference route to the right pll, so its trim goes back to zero steps,
# as in the top-level testbench
select -assert-count 1 tpg_shell/clocks.pll_right
setparam -set CLKOP_FPHASE 0 tpg_shell/clocks.pll_right
select -clear

write_verilog -noattr $::env(NETLIST)

# the testbench sets the trim parameter of the RTL top, which the netlist has lost; it is
# declared again and left unused
set file [open $::env(NETLIST)]
set text [read $file]
close $file
if {![regsub {(\nmodule tpg_top\([^;]*\);)} $text "\\1\n  parameter RIGHT_PHASE_STEPS = 0;" text]} {
  error "no module tpg_top in $::env(NETLIST)"
}
set file [open $::env(NETLIST) w]
puts -nonewline $file $text
close $file
