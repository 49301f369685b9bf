`verilator_config
// shared packages hold constants for every unit, so most are unused in any one of them
lint_off -rule UNUSEDPARAM -file "*rtl/part/tpg_timing_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*tpg_sortnet_pkg.sv"
// testbench style: open outputs, counters kept in initial blocks, wide vector slices
lint_off -rule PINCONNECTEMPTY -file "*tb/unit/backend/tb_backend.sv"
lint_off -rule PROCASSINIT -file "*tb/unit/backend/tb_backend.sv"
lint_off -rule BLKSEQ -file "*tb/unit/backend/tb_backend.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/unit/backend/tb_backend.sv"
lint_off -rule WIDTHCONCAT -file "*tb/unit/backend/tb_backend.sv"
lint_off -rule PROCASSINIT -file "*tb/unit/backend/tb_partition.sv"
lint_off -rule BLKSEQ -file "*tb/unit/backend/tb_partition.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/unit/backend/tb_partition.sv"
lint_off -rule PROCASSINIT -file "*tb/unit/backend/tb_control.sv"
lint_off -rule BLKSEQ -file "*tb/unit/backend/tb_control.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/unit/backend/tb_control.sv"
lint_off -rule PROCASSINIT -file "*tb/unit/backend/tb_frame_equivalence.sv"
lint_off -rule BLKSEQ -file "*tb/unit/backend/tb_frame_equivalence.sv"
lint_off -rule WIDTHCONCAT -file "*tb/unit/backend/tb_frame_equivalence.sv"
