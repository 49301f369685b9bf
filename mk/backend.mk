BACKEND_BUILD := $(BUILD)/backend
BACKEND_WAIVERS := tb/unit/backend/waivers.vlt
BACKEND_UNITS := expansion packer tx_frame control_regs out_buffer
BACKEND_RTL := rtl/mem/mem_tdp_1clk.sv rtl/mem/mem_sdp_2clk.sv \
	$(addprefix rtl/part/,$(addsuffix .sv,$(BACKEND_UNITS)))
BACKEND_VARIANTS := a b
BACKEND_CASES := a b a_cells b_cells

.PHONY: test-backend test-partition test-partition-late-lanes lint-backend lint-partition synth-partition

# every case runs in Verilator, then the first one once more against a corrupted expected frame,
# which must fail; then the control registers alone (settings, status, counters with clear and
# saturation, decoding), and once more with a wrong expected identification; then the frame
# builder cycle by cycle against its previous form with the cut marking added, once more with one
# output bit flipped and once more expecting no marking
test-backend:
	rm -rf $(BACKEND_BUILD)/tb
	mkdir -p $(BACKEND_BUILD)/tb
	set -e; for c in $(BACKEND_CASES); do \
	  rm -rf $(BACKEND_BUILD)/$$c; \
	  $(PYTHON) tb/unit/backend/make_vectors.py --map maps/variant_$$c.json --out $(BACKEND_BUILD)/$$c/vectors \
	    $$(case $$c in *_cells) echo --cells-package $(BACKEND_BUILD)/$$c/tpg_map_pkg.sv \
	      --geometry geometry/variant_$${c%_cells}.yaml;; esac); \
	  case $$c in *_cells) package=$(BACKEND_BUILD)/$$c/tpg_map_pkg.sv;; *) package=rtl/gen/$$c/tpg_map_pkg.sv;; esac; \
	  verilator --binary --timing -Wall -j 4 $(BACKEND_WAIVERS) rtl/part/tpg_timing_pkg.sv $$package \
	    $(BACKEND_RTL) tb/unit/backend/tb_backend.sv --top-module tb_backend \
	    -Mdir $(BACKEND_BUILD)/$$c/obj_dir -o tb_backend > $(BACKEND_BUILD)/$$c/build.log 2>&1 \
	    || { cat $(BACKEND_BUILD)/$$c/build.log; exit 1; }; \
	  $(BACKEND_BUILD)/$$c/obj_dir/tb_backend +vectors=$(BACKEND_BUILD)/$$c/vectors | tee $(BACKEND_BUILD)/$$c/sim.log; \
	  grep -q '^PASS' $(BACKEND_BUILD)/$$c/sim.log; \
	done
	$(PYTHON) tb/unit/backend/make_vectors.py --map maps/variant_a.json --out $(BACKEND_BUILD)/bad/vectors --corrupt
	! $(PYTHON) tb/unit/backend/make_vectors.py --map maps/variant_a.json --out $(BACKEND_BUILD)/bad/late --late-order
	$(BACKEND_BUILD)/a/obj_dir/tb_backend +vectors=$(BACKEND_BUILD)/bad/vectors > $(BACKEND_BUILD)/bad/sim.log 2>&1 || true
	grep -q '^FAIL' $(BACKEND_BUILD)/bad/sim.log
	! grep -q '^PASS' $(BACKEND_BUILD)/bad/sim.log
	set -e; for v in $(BACKEND_VARIANTS); do \
	  dir=$(BACKEND_BUILD)/control_$$v; rm -rf $$dir; mkdir -p $$dir; \
	  verilator --binary --timing -Wall -j 4 $(BACKEND_WAIVERS) rtl/part/tpg_timing_pkg.sv rtl/gen/$$v/tpg_map_pkg.sv \
	    rtl/mem/mem_tdp_1clk.sv rtl/part/control_regs.sv tb/unit/backend/tb_control.sv --top-module tb_control \
	    -Mdir $$dir/obj_dir -o tb_control > $$dir/build.log 2>&1 || { cat $$dir/build.log; exit 1; }; \
	  $$dir/obj_dir/tb_control | tee $$dir/sim.log; \
	  grep -q '^PASS' $$dir/sim.log; \
	  $$dir/obj_dir/tb_control +bad > $$dir/bad.log 2>&1 || true; \
	  grep -q '^FAIL' $$dir/bad.log; ! grep -q '^PASS' $$dir/bad.log; \
	done
	set -e; for v in $(BACKEND_VARIANTS); do \
	  dir=$(BACKEND_BUILD)/frame_$$v; rm -rf $$dir; mkdir -p $$dir; \
	  verilator --binary --timing -Wall -j 4 $(BACKEND_WAIVERS) rtl/part/tpg_timing_pkg.sv rtl/gen/$$v/tpg_map_pkg.sv \
	    rtl/part/packer.sv rtl/part/tx_frame.sv tb/unit/backend/tx_frame_reference.sv tb/unit/backend/tb_frame_equivalence.sv \
	    --top-module tb_frame_equivalence -Mdir $$dir/obj_dir -o tb_frame_equivalence > $$dir/build.log 2>&1 \
	    || { cat $$dir/build.log; exit 1; }; \
	  $$dir/obj_dir/tb_frame_equivalence | tee $$dir/sim.log; \
	  grep -q '^PASS' $$dir/sim.log; \
	  $$dir/obj_dir/tb_frame_equivalence +fault > $$dir/fault.log 2>&1 || true; \
	  grep -q '^FAIL' $$dir/fault.log; ! grep -q '^PASS' $$dir/fault.log; \
	  $$dir/obj_dir/tb_frame_equivalence +unmarked > $$dir/unmarked.log 2>&1 || true; \
	  grep -q '^FAIL' $$dir/unmarked.log; ! grep -q '^PASS' $$dir/unmarked.log; \
	done

# the whole partition, first without input signal (blank frames with a good CRC on every lane
# from the expected word count, register accesses), then with the same cells on every lane each
# event, locked and resynchronized, against the expected container, once with half = 0 and once,
# with the lanes 3 words later, with half = 1. A run that expects the frames
# one word late and one against a corrupted container must fail. Lint warnings do not stop this
# build, lint-partition reports them.
test-partition:
	set -e; for v in $(BACKEND_VARIANTS); do \
	  dir=$(BACKEND_BUILD)/partition_$$v; rm -rf $$dir; mkdir -p $$dir; \
	  sources="rtl/part/tpg_timing_pkg.sv $$(ls rtl/gen/$$v/*.sv | sort) $$(ls rtl/mem/*.sv | sort) \
	    $$(ls rtl/part/*.sv | grep -v tpg_timing_pkg | sort)"; \
	  verilator --binary --timing -Wall -Wno-fatal -j 4 $(BACKEND_WAIVERS) $$sources tb/unit/backend/tb_partition.sv \
	    --top-module tb_partition -Mdir $$dir/obj_dir -o tb_partition > $$dir/build.log 2>&1 \
	    || { cat $$dir/build.log; exit 1; }; \
	  $(PYTHON) tb/unit/backend/partition_vectors.py --map maps/variant_$$v.json --out $$dir/vectors; \
	  $(PYTHON) tb/unit/backend/partition_vectors.py --map maps/variant_$$v.json --out $$dir/bad --corrupt; \
	  $$dir/obj_dir/tb_partition | tee $$dir/blank.log; \
	  grep -q '^PASS' $$dir/blank.log; \
	  $$dir/obj_dir/tb_partition +vectors=$$dir/vectors | tee $$dir/traffic.log; \
	  grep -q '^PASS' $$dir/traffic.log; \
	  $$dir/obj_dir/tb_partition +vectors=$$dir/vectors +lane_delay=3 | tee $$dir/traffic_half.log; \
	  grep -q '^PASS.*half (1)' $$dir/traffic_half.log; \
	  $$dir/obj_dir/tb_partition +skew=1 > $$dir/skew_bad.log 2>&1 || true; \
	  grep -q '^FAIL' $$dir/skew_bad.log; ! grep -q '^PASS' $$dir/skew_bad.log; \
	  $$dir/obj_dir/tb_partition +vectors=$$dir/bad > $$dir/traffic_bad.log 2>&1 || true; \
	  grep -q '^FAIL' $$dir/traffic_bad.log; ! grep -q '^PASS' $$dir/traffic_bad.log; \
	done

# lanes 20 words later than in test-partition, so every frame starts near the late window edge
test-partition-late-lanes: test-partition
	$(BACKEND_BUILD)/partition_a/obj_dir/tb_partition +vectors=$(BACKEND_BUILD)/partition_a/vectors +lane_delay=20 \
	  | tee $(BACKEND_BUILD)/partition_a/late_lanes.log
	grep -q '^PASS' $(BACKEND_BUILD)/partition_a/late_lanes.log

# each back-end unit alone, in all three front ends, against both packages and the cells-only layout
lint-backend:
	mkdir -p $(BACKEND_BUILD)/lint
	$(PYTHON) tb/unit/backend/make_vectors.py --map maps/variant_a_cells.json --out $(BACKEND_BUILD)/lint/cells \
	  --cells-package $(BACKEND_BUILD)/lint/cells/tpg_map_pkg.sv --geometry geometry/variant_a.yaml > /dev/null
	set -e; for package in rtl/gen/a/tpg_map_pkg.sv rtl/gen/b/tpg_map_pkg.sv $(BACKEND_BUILD)/lint/cells/tpg_map_pkg.sv; do \
	  for unit in $(BACKEND_UNITS); do \
	    echo "lint-backend: $$unit with $$package"; \
	    verilator --lint-only -Wall $(BACKEND_WAIVERS) rtl/part/tpg_timing_pkg.sv $$package $(BACKEND_RTL) \
	      --top-module $$unit; \
	    iverilog -g2012 -Wall -s $$unit -o $(BACKEND_BUILD)/lint/$$unit.vvp rtl/part/tpg_timing_pkg.sv $$package \
	      $(BACKEND_RTL) > $(BACKEND_BUILD)/lint/iverilog.log 2>&1 || { cat $(BACKEND_BUILD)/lint/iverilog.log; exit 1; }; \
	    if [ -s $(BACKEND_BUILD)/lint/iverilog.log ]; then cat $(BACKEND_BUILD)/lint/iverilog.log; exit 1; fi; \
	    yosys -q -l $(BACKEND_BUILD)/lint/yosys.log \
	      -p "read_slang rtl/part/tpg_timing_pkg.sv $$package $(BACKEND_RTL) --top $$unit; hierarchy -check -top $$unit"; \
	  done; \
	done

lint-partition:
	mkdir -p $(BACKEND_BUILD)/lint
	set -e; for v in $(BACKEND_VARIANTS); do \
	  echo "lint-partition: variant $$v"; \
	  sources="rtl/part/tpg_timing_pkg.sv $$(ls rtl/gen/$$v/*.sv | sort) $$(ls rtl/mem/*.sv | sort) \
	    $$(ls rtl/part/*.sv | grep -v tpg_timing_pkg | sort)"; \
	  sources=$$(echo $$sources); \
	  verilator --lint-only -Wall $(BACKEND_WAIVERS) $$sources --top-module tpg_partition; \
	  iverilog -g2012 -Wall -s tpg_partition -o $(BACKEND_BUILD)/lint/partition_$$v.vvp $$sources \
	    > $(BACKEND_BUILD)/lint/partition_iverilog_$$v.log 2>&1 || { cat $(BACKEND_BUILD)/lint/partition_iverilog_$$v.log; exit 1; }; \
	  if [ -s $(BACKEND_BUILD)/lint/partition_iverilog_$$v.log ]; then cat $(BACKEND_BUILD)/lint/partition_iverilog_$$v.log; exit 1; fi; \
	  yosys -q -l $(BACKEND_BUILD)/lint/partition_yosys_$$v.log \
	    -p "read_slang $$sources --top tpg_partition; hierarchy -check -top tpg_partition"; \
	done

# the partition alone, hierarchy kept at unit level, with a per-unit summary
synth-partition:
	mkdir -p $(BACKEND_BUILD)/synth
	set -e; for v in $(BACKEND_VARIANTS); do \
	  sources="rtl/part/tpg_timing_pkg.sv $$(ls rtl/gen/$$v/*.sv | sort) $$(ls rtl/mem/*.sv | sort) \
	    $$(ls rtl/part/*.sv | grep -v tpg_timing_pkg | sort)"; \
	  sources=$$(echo $$sources); \
	  yosys -q -l $(BACKEND_BUILD)/synth/partition_$$v.log \
	    -p "read_slang --keep-hierarchy $$sources --top tpg_partition; script flow/synth_partition.ys; \
	        tee -q -o $(BACKEND_BUILD)/synth/partition_$$v.json stat -json"; \
	  $(PYTHON) flow/partition_summary.py $(BACKEND_BUILD)/synth/partition_$$v.json --variant $$v \
	    > $(BACKEND_BUILD)/synth/summary_$$v.txt; \
	  cat $(BACKEND_BUILD)/synth/summary_$$v.txt; \
	done

# test-partition-late-lanes runs test-partition first
TEST_TARGETS += test-backend test-partition-late-lanes
LINT_TARGETS += lint-backend lint-partition

# core timing out of context at 60 MHz, four seeds side by side: the frame builder with the packer and
# every expansion unit of one variant, and the event timing alone; each seed must reach
# CORE_OOC_FMAX, a third above the core clock, because the full device takes that back. A copy
# of the first log with its Fmax lowered must fail the check.
CORE_OOC_BUILD ?= $(BUILD)/coretiming/ooc
CORE_OOC_PART ?= rtl/part
CORE_OOC_SEEDS := 1 2 3 4
CORE_OOC_FMAX ?= 80
# the static placer does not converge on the block RAM of the back end out of context (RAM overlap
# stays at 44%), so the back end is placed with HeAP
CORE_OOC_PLACER ?= static
CORE_OOC_BACKEND_PLACER ?= heap
CORE_OOC_NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 60

.PHONY: ooc-backend ooc-timing

ooc-backend:
	set -e; for v in $(BACKEND_VARIANTS); do \
	  dir=$(CORE_OOC_BUILD)/backend_$$v; rm -rf $$dir; mkdir -p $$dir; \
	  yosys -q -l $$dir/synth.log -p "read_slang rtl/part/tpg_timing_pkg.sv rtl/gen/$$v/tpg_map_pkg.sv \
	    rtl/mem/mem_tdp_1clk.sv $(addprefix $(CORE_OOC_PART)/,expansion.sv packer.sv tx_frame.sv) \
	    tb/unit/backend/ooc_backend.sv --top ooc_backend; synth_ecp5 -nowidelut -top ooc_backend -json $$dir/design.json"; \
	done
	for v in $(BACKEND_VARIANTS); do for seed in $(CORE_OOC_SEEDS); do \
	  $(CORE_OOC_NEXTPNR) --placer $(CORE_OOC_BACKEND_PLACER) --json $(CORE_OOC_BUILD)/backend_$$v/design.json --seed $$seed \
	    -l $(CORE_OOC_BUILD)/backend_$$v/pnr_s$$seed.log -q & \
	done; done; wait
	$(PYTHON) tb/unit/backend/ooc_fmax.py --clock clk --fmax $(CORE_OOC_FMAX) \
	  $(foreach v,$(BACKEND_VARIANTS),$(foreach s,$(CORE_OOC_SEEDS),$(CORE_OOC_BUILD)/backend_$(v)/pnr_s$(s).log))
	sed -E "s/(Max frequency for clock '[^']*': )[0-9.]+/\11.00/" $(CORE_OOC_BUILD)/backend_a/pnr_s1.log \
	  > $(CORE_OOC_BUILD)/backend_a/slow.log
	! $(PYTHON) tb/unit/backend/ooc_fmax.py --clock clk --fmax $(CORE_OOC_FMAX) $(CORE_OOC_BUILD)/backend_a/slow.log > /dev/null

ooc-timing:
	rm -rf $(CORE_OOC_BUILD)/timing; mkdir -p $(CORE_OOC_BUILD)/timing
	yosys -q -l $(CORE_OOC_BUILD)/timing/synth.log -p "read_slang rtl/part/tpg_timing_pkg.sv rtl/part/sync_bit.sv \
	  $(CORE_OOC_PART)/event_timing.sv tb/unit/timing/ooc_event_timing.sv --top ooc_event_timing; \
	  synth_ecp5 -nowidelut -top ooc_event_timing -json $(CORE_OOC_BUILD)/timing/design.json"
	for seed in $(CORE_OOC_SEEDS); do \
	  $(CORE_OOC_NEXTPNR) --placer $(CORE_OOC_PLACER) --json $(CORE_OOC_BUILD)/timing/design.json --seed $$seed \
	    -l $(CORE_OOC_BUILD)/timing/pnr_s$$seed.log -q & \
	done; wait
	$(PYTHON) tb/unit/backend/ooc_fmax.py --clock clk_core --fmax $(CORE_OOC_FMAX) \
	  $(foreach s,$(CORE_OOC_SEEDS),$(CORE_OOC_BUILD)/timing/pnr_s$(s).log)
	sed -E "s/(Max frequency for clock '[^']*': )[0-9.]+/\11.00/" $(CORE_OOC_BUILD)/timing/pnr_s1.log \
	  > $(CORE_OOC_BUILD)/timing/slow.log
	! $(PYTHON) tb/unit/backend/ooc_fmax.py --clock clk_core --fmax $(CORE_OOC_FMAX) $(CORE_OOC_BUILD)/timing/slow.log > /dev/null
