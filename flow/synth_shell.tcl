yosys -import

set datdir [exec yosys-config --datdir]

# right pll trim: 4 steps of 260 ps, so that the right edge clock ends 61 ps ahead of its target
# after the locked reference route (0.250 ns to the left pll, 3.314 ns to the right one)
read_slang -v $datdir/ecp5/cells_bb.v -v [file join [file dirname [info script]] primitives_blackbox.v] --top tpg_shell -G RIGHT_PHASE_STEPS=4 {*}$::env(SHELL_SOURCES)
hierarchy -top tpg_shell

synth_ecp5 -nowidelut -top tpg_shell

# the primitive definitions come back with the design's own synthesis
delete =A:blackbox
write_json $::env(SHELL_JSON)
