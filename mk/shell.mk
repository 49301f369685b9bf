SHELL_BUILD := $(BUILD)/shell
PNR_BUILD := $(BUILD)/pnr/$(VARIANT)
ECP5_MODELS := $(wildcard sim/ecp5/*.v)
SHELL_RTL := $(wildcard rtl/shell/*.sv)
SHELL_UNIT := $(ECP5_MODELS) rtl/mem/mem_sdp_2clk.sv $(SHELL_RTL) tb/unit/shell/partition_stub.sv

# full design sources; packages first
PART_TOP := rtl/part/tpg_partition.sv
PART_SOURCES = rtl/part/tpg_timing_pkg.sv $(sort $(wildcard rtl/gen/$(VARIANT)/*.sv)) \
  $(wildcard rtl/mem/*.sv) $(filter-out rtl/part/tpg_timing_pkg.sv,$(wildcard rtl/part/*.sv)) \
  $(if $(wildcard $(PART_TOP)),,tb/unit/shell/partition_stub.sv)
SHELL_SOURCES := rtl/mem/mem_sdp_2clk.sv $(filter-out rtl/shell/tpg_top.sv,$(SHELL_RTL))
DESIGN_SOURCES = $(PART_SOURCES) $(SHELL_RTL)

.PHONY: test-shell test-delayf test-iddr-window test-host-port lint-shell check-constraints synth pack pnr check-timing check-crossings \
  check-crossing-netlist check-shell-placement

check-constraints:
	$(PYTHON) scripts/check_constraints.py

lint-shell:
	verilator --lint-only -Wall -Wno-ZERODLY --timing --timescale-override 1ps/1fs --top-module tpg_shell \
	  rtl/shell/lint_waivers.vlt $(ECP5_MODELS) rtl/mem/mem_sdp_2clk.sv $(SHELL_RTL)

# every edge of a pulse train through the delay line model at every tap, in both simulators
test-delayf:
	mkdir -p $(SHELL_BUILD)
	iverilog -g2012 -o $(SHELL_BUILD)/delayf -s tb_delayf sim/ecp5/DELAYF.v tb/unit/shell/tb_delayf.sv
	vvp -n $(SHELL_BUILD)/delayf > $(SHELL_BUILD)/delayf_icarus.log
	grep -q '^PASS tb_delayf' $(SHELL_BUILD)/delayf_icarus.log || { tail -30 $(SHELL_BUILD)/delayf_icarus.log; exit 1; }
	verilator --binary --timing --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module tb_delayf -Mdir $(SHELL_BUILD)/delayf_obj -o tb \
	  sim/ecp5/DELAYF.v tb/unit/shell/tb_delayf.sv > $(SHELL_BUILD)/delayf_build.log
	$(SHELL_BUILD)/delayf_obj/tb > $(SHELL_BUILD)/delayf_verilator.log
	grep -q '^PASS tb_delayf' $(SHELL_BUILD)/delayf_verilator.log || { tail -30 $(SHELL_BUILD)/delayf_verilator.log; exit 1; }

# data edges swept through the IDDRX2F window: outside it the right bit, inside it a drawn bit that
# must be the same in both simulators
test-iddr-window:
	mkdir -p $(SHELL_BUILD)
	iverilog -g2012 -o $(SHELL_BUILD)/iddr_window -s tb_iddr_window sim/ecp5/IDDRX2F.v tb/unit/shell/tb_iddr_window.sv
	vvp -n $(SHELL_BUILD)/iddr_window > $(SHELL_BUILD)/iddr_window_icarus.log
	grep -q '^PASS tb_iddr_window' $(SHELL_BUILD)/iddr_window_icarus.log || { tail -30 $(SHELL_BUILD)/iddr_window_icarus.log; exit 1; }
	verilator --binary --timing --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module tb_iddr_window -Mdir $(SHELL_BUILD)/iddr_window_obj -o tb \
	  sim/ecp5/IDDRX2F.v tb/unit/shell/tb_iddr_window.sv > $(SHELL_BUILD)/iddr_window_build.log
	$(SHELL_BUILD)/iddr_window_obj/tb > $(SHELL_BUILD)/iddr_window_verilator.log
	grep -q '^PASS tb_iddr_window' $(SHELL_BUILD)/iddr_window_verilator.log || { tail -30 $(SHELL_BUILD)/iddr_window_verilator.log; exit 1; }
	grep '^offset' $(SHELL_BUILD)/iddr_window_icarus.log > $(SHELL_BUILD)/iddr_window_icarus.bits
	grep '^offset' $(SHELL_BUILD)/iddr_window_verilator.log > $(SHELL_BUILD)/iddr_window_verilator.bits
	diff $(SHELL_BUILD)/iddr_window_icarus.bits $(SHELL_BUILD)/iddr_window_verilator.bits > $(SHELL_BUILD)/iddr_window.diff \
	  || { echo "test-iddr-window: Icarus and Verilator drew different bits"; head $(SHELL_BUILD)/iddr_window.diff; exit 1; }

# power-on cases: left slips, right slips, pll align edge, expect failure, right trim steps,
# left ALIGNWD ignored; ffffffff restarts off every time; 2 and 14 steps put the right word clock 521 ps behind and ahead (inside
# the 700 ps tolerance), 3 and 13 steps 781 ps (outside)
POWER_ON_CASES := 3:1:0:0:0:0 1:3:1:0:0:0 ffffffff:0:0:1:0:1 1:3:0:0:2:0 1:3:0:0:14:0 0:0:0:1:3:0 \
  0:0:0:1:13:0 ffffffff:ffffffff:0:0:14:0 ffffffff:ffffffff:0:0:2:0

test-shell: check-constraints test-delayf test-iddr-window test-host-port
	mkdir -p $(SHELL_BUILD)
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_constraints.py tests/test_crossings.py \
	  tests/test_crossing_netlist.py tests/test_shell_placement.py tests/test_shell_constants.py
	set -e; for case in $(POWER_ON_CASES); do \
	  set -- $$(echo $$case | tr : ' '); \
	  iverilog -g2012 -o $(SHELL_BUILD)/power_on -s tb_power_on \
	    -Ptb_power_on.LEFT_SLIPS=32\'h$$1 -Ptb_power_on.RIGHT_SLIPS=32\'h$$2 \
	    -Ptb_power_on.ALIGN_EDGE=$$3 -Ptb_power_on.EXPECT_FAIL=$$4 -Ptb_power_on.RIGHT_PHASE_STEPS=$$5 \
	    -Ptb_power_on.LEFT_ALIGNWD_IGNORED=$$6 \
	    $(SHELL_UNIT) tb/unit/shell/tb_power_on.sv; \
	  vvp -n $(SHELL_BUILD)/power_on > $(SHELL_BUILD)/power_on_$$1_$$2_$$3_$$5.log; \
	  grep -q '^PASS tb_power_on' $(SHELL_BUILD)/power_on_$$1_$$2_$$3_$$5.log || \
	    { cat $(SHELL_BUILD)/power_on_$$1_$$2_$$3_$$5.log; exit 1; }; \
	done
	iverilog -g2012 -o $(SHELL_BUILD)/pll_phase -s tb_pll_phase sim/ecp5/EHXPLLL.v tb/unit/shell/tb_pll_phase.sv
	vvp -n $(SHELL_BUILD)/pll_phase > $(SHELL_BUILD)/pll_phase_icarus.log
	grep -q '^PASS tb_pll_phase' $(SHELL_BUILD)/pll_phase_icarus.log || { cat $(SHELL_BUILD)/pll_phase_icarus.log; exit 1; }
	# the top-level testbench runs in Verilator, so the pll phase model is checked there as well
	verilator --binary --timing --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module tb_pll_phase -Mdir $(SHELL_BUILD)/pll_phase_obj -o tb \
	  sim/ecp5/EHXPLLL.v tb/unit/shell/tb_pll_phase.sv > $(SHELL_BUILD)/pll_phase_build.log
	$(SHELL_BUILD)/pll_phase_obj/tb > $(SHELL_BUILD)/pll_phase_verilator.log
	grep -q '^PASS tb_pll_phase' $(SHELL_BUILD)/pll_phase_verilator.log || { cat $(SHELL_BUILD)/pll_phase_verilator.log; exit 1; }
	iverilog -g2012 -o $(SHELL_BUILD)/gearing -s tb_gearing $(ECP5_MODELS) rtl/shell/delay_tap_adapter.sv \
	  rtl/shell/lane_rx_gearing.sv rtl/shell/lane_tx_gearing.sv tb/unit/shell/tb_gearing.sv
	vvp -n $(SHELL_BUILD)/gearing > $(SHELL_BUILD)/gearing.log
	grep -q '^PASS tb_gearing' $(SHELL_BUILD)/gearing.log || { cat $(SHELL_BUILD)/gearing.log; exit 1; }
	@echo "test-shell: all shell tests passed"

# register accesses through the SPI port of tpg_top, with the partition stub
test-host-port:
	mkdir -p $(SHELL_BUILD)
	iverilog -g2012 -o $(SHELL_BUILD)/host_port -s tb_host_port $(SHELL_UNIT) tb/unit/shell/tb_host_port.sv
	vvp -n $(SHELL_BUILD)/host_port > $(SHELL_BUILD)/host_port.log
	grep -q '^PASS tb_host_port' $(SHELL_BUILD)/host_port.log || { cat $(SHELL_BUILD)/host_port.log; exit 1; }

# synthesis and packing; the partition top must exist, SHELL_STUB=1 packs the shell around the test stub
synth: $(PNR_BUILD)/tpg_top.json

# the stamp holds the content hash of the synthesis inputs and the yosys version, and is rewritten
# only when that changes, so a new checkout of the same files does not synthesize again
.PHONY: FORCE
$(PNR_BUILD)/synth_inputs.sha256: FORCE
	@mkdir -p $(PNR_BUILD)
	@new=$@.$$$$; { sha256sum $(DESIGN_SOURCES) flow/synth.tcl flow/synth_shell.tcl && yosys -V; } > $$new || { rm -f $$new; exit 1; }; \
	  if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "synth: inputs changed"; fi

$(PNR_BUILD)/tpg_top.json: $(PNR_BUILD)/synth_inputs.sha256
	mkdir -p $(PNR_BUILD)
	@if [ ! -f $(PART_TOP) ] && [ "$(SHELL_STUB)" != 1 ]; then \
	  echo "synth: $(PART_TOP) is missing"; exit 1; fi
	PART_SOURCES="$(PART_SOURCES)" SHELL_SOURCES="$(SHELL_SOURCES)" \
	  JSON=$@ STAT=$(PNR_BUILD)/synth_stat.txt yosys -q -l $(PNR_BUILD)/synth.log -c flow/synth.tcl

# no shell flip-flop may take a constant, or the packer ties its constant driver to it and the
# locked shell placement cannot be kept. Every clock crossing of the netlist must be listed and
# marked before any placement is run on it.
pack: $(PNR_BUILD)/tpg_top.json
	$(PYTHON) scripts/check_shell_constants.py $<
	$(PYTHON) scripts/crossing_netlist.py $<
	flow/nextpnr.sh $< $(PNR_BUILD)/pack_report.json --pack-only -l $(PNR_BUILD)/pack.log

# a timing failure still leaves the routed design, so the bitstream and the checks run and the
# target fails afterwards
pnr: $(PNR_BUILD)/tpg_top.json
	status=0; \
	NEXTPNR_SEED= VARIANT=$(VARIANT) CLOCK_DELAYS=$(PNR_BUILD)/clock_delays.json flow/nextpnr.sh $< $(PNR_BUILD)/report.json \
	  $(PNR_BUILD)/tpg_top.config -l $(PNR_BUILD)/pnr.log --post-route flow/clock_delays.py || status=1; \
	$(PYTHON) scripts/check_timing.py $(PNR_BUILD)/pnr.log || status=1; \
	ecppack --input $(PNR_BUILD)/tpg_top.config --bit $(PNR_BUILD)/tpg_top.bit || status=1; \
	$(PYTHON) scripts/check_crossings.py $(PNR_BUILD)/report.json --clock-delays $(PNR_BUILD)/clock_delays.json \
	  --netlist $< || status=1; \
	$(PYTHON) scripts/check_shell_placement.py $(PNR_BUILD)/tpg_top_routed.json --placement flow/shell_placement.json || status=1; \
	$(PYTHON) scripts/placement_picture.py $(PNR_BUILD)/tpg_top_routed.json $(PNR_BUILD)/placement.png || status=1; \
	exit $$status

check-timing:
	$(PYTHON) scripts/check_timing.py $(PNR_BUILD)/pnr.log

check-crossings:
	$(PYTHON) scripts/check_crossings.py $(PNR_BUILD)/report.json --clock-delays $(PNR_BUILD)/clock_delays.json \
	  --netlist $(PNR_BUILD)/tpg_top.json

check-crossing-netlist: $(PNR_BUILD)/tpg_top.json
	$(PYTHON) scripts/crossing_netlist.py $<

# both variants routed: the shell must sit on the committed sites in each
check-shell-placement:
	$(PYTHON) scripts/check_shell_placement.py $(BUILD)/pnr/a/tpg_top_routed.json $(BUILD)/pnr/b/tpg_top_routed.json \
	  --placement flow/shell_placement.json

TEST_TARGETS += test-shell
LINT_TARGETS += lint-shell
