hierarchy -check -top tpg_partition
synth_ecp5 -nowidelut -noflatten -top tpg_partition
hierarchy -check -top tpg_partition
