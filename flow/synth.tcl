yosys -import

# The shell is synthesized in a process of its own and read back as a netlist, so that it is the
# same netlist in both variants and after any partition change. Synthesized in one process with
# the partition, its mapping moved with the partition, because yosys orders cells by a hash state
# that the partition's names change, and the locked shell placement no longer matched.
set ::env(SHELL_JSON) [file rootname $::env(JSON)]_shell.json
exec yosys -q -l [file rootname $::env(JSON)]_shell.log -c [file join [file dirname [info script]] synth_shell.tcl]

read_slang --top tpg_partition {*}$::env(PART_SOURCES)
read_json $::env(SHELL_JSON)
setattr -mod -unset top tpg_shell
read_slang --top tpg_top rtl/shell/tpg_top.sv
hierarchy -top tpg_top

# the shell stays a box while the rest is synthesized, then its netlist goes back in unchanged
blackbox tpg_shell
synth_ecp5 -nowidelut -top tpg_top
delete =tpg_shell
read_json $::env(SHELL_JSON)
setattr -mod -unset top tpg_shell
hierarchy -top tpg_top
write_json $::env(JSON)

tee -o $::env(STAT) stat
