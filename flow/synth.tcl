yosys -import

set datdir [exec yosys-config --datdir]

# partition, shell and top are elaborated apart, so the shell stays one module, the same
# netlist in both variants
read_slang --top tpg_partition {*}$::env(PART_SOURCES)
# right pll trim: 5 steps of 260 ps, so that the right edge clock ends 43 ps behind its target
# after the locked reference route (0.250 ns to the left pll, 3.158 ns to the right one)
read_slang -v $datdir/ecp5/cells_bb.v --top tpg_shell -G RIGHT_PHASE_STEPS=5 {*}$::env(SHELL_SOURCES)
read_slang --top tpg_top rtl/shell/tpg_top.sv
hierarchy -top tpg_top
setattr -mod -set keep_hierarchy 1 tpg_shell

synth_ecp5 -nowidelut -top tpg_top -json $::env(JSON)

tee -o $::env(STAT) stat
