RX_BUILD := $(BUILD)/rx
RX_RTL := rtl/part/tpg_timing_pkg.sv rtl/mem/mem_sdp_2clk.sv rtl/part/crc16.sv \
  rtl/part/sync_bit.sv rtl/part/sync_toggle.sv rtl/part/sync_snapshot.sv \
  rtl/part/word_timing.sv rtl/part/read_pointer.sv rtl/part/link_rx.sv rtl/part/lane_buffer.sv \
  rtl/part/unpacker.sv rtl/part/event_timing.sv
RX_UNITS := crc16 sync_bit sync_toggle sync_snapshot word_timing read_pointer link_rx lane_buffer unpacker \
  event_timing
RX_BENCHES := tb/unit/rx/tb_crc16.sv tb/unit/rx/tb_link_rx.sv tb/unit/rx/tb_link_rx_settle.sv \
  tb/unit/rx/tb_rx_chain.sv tb/unit/timing/tb_event_timing.sv
# the settle bench moves the delay through the shell's own tap adapter
RX_BENCH_RTL := rtl/shell/delay_tap_adapter.sv

.PHONY: lint-rx test-rx

# package constants serve other units, so only the package is excused from UNUSEDPARAM
lint-rx:
	mkdir -p $(RX_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/tpg_timing_pkg.sv"\n' > $(RX_BUILD)/lint.vlt
	for unit in $(RX_UNITS); do \
	  verilator --lint-only -Wall $(RX_BUILD)/lint.vlt $(RX_RTL) --top-module $$unit || exit 1; \
	done
	iverilog -g2012 -Wall -o $(RX_BUILD)/lint.vvp $(RX_RTL)
	yosys -q -p "read_slang $(RX_RTL); hierarchy -check; proc; check -assert"

# every bench must print its PASS line, and must fail when run with +fault
test-rx:
	mkdir -p $(RX_BUILD)
	for bench in $(RX_BENCHES); do \
	  name=$$(basename $$bench .sv); \
	  iverilog -g2012 -o $(RX_BUILD)/$$name.vvp -s $$name $(RX_RTL) $(RX_BENCH_RTL) $$bench || exit 1; \
	  vvp -n $(RX_BUILD)/$$name.vvp > $(RX_BUILD)/$$name.log || exit 1; \
	  grep -q "^PASS $$name" $(RX_BUILD)/$$name.log || { cat $(RX_BUILD)/$$name.log; exit 1; }; \
	  vvp -n $(RX_BUILD)/$$name.vvp +fault > $(RX_BUILD)/$$name.fault.log || exit 1; \
	  grep -q "^FAIL $$name" $(RX_BUILD)/$$name.fault.log || { echo "$$name missed its planted fault"; exit 1; }; \
	  echo "$$name passed, and failed with +fault"; \
	done

# receiver alone out of context with the word clock at 120 MHz, four seeds side by side; every
# seed must leave a third of headroom (160 MHz), because the full device takes that back
RX_OOC_SOURCE ?= rtl/part/link_rx.sv
RX_OOC_SEEDS := 1 2 3 4
RX_OOC_FMAX ?= 160

.PHONY: ooc-rx

ooc-rx:
	mkdir -p $(RX_BUILD)/ooc
	rm -f $(RX_BUILD)/ooc/pnr_*
	yosys -q -l $(RX_BUILD)/ooc/synth.log -p "read_slang rtl/part/tpg_timing_pkg.sv rtl/part/crc16.sv $(RX_OOC_SOURCE) --top link_rx; synth_ecp5 -nowidelut -top link_rx -json $(RX_BUILD)/ooc/link_rx.json"
	for seed in $(RX_OOC_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120 \
	    --json $(RX_BUILD)/ooc/link_rx.json --seed $$seed --report $(RX_BUILD)/ooc/pnr_s$$seed.json \
	    -l $(RX_BUILD)/ooc/pnr_s$$seed.log -q & \
	done; \
	wait
	grep -E "TRELLIS_(COMB|FF):" $(RX_BUILD)/ooc/pnr_s1.log | sed 's/Info: *//'
	failed=0; for seed in $(RX_OOC_SEEDS); do \
	  log=$(RX_BUILD)/ooc/pnr_s$$seed.log; \
	  grep -q "Program finished normally" $$log || { echo "$$log: nextpnr did not finish"; exit 1; }; \
	  fmax=$$(grep "Max frequency for clock 'clk_word'" $$log | tail -1 | sed -n 's/.*: \([0-9.]*\) MHz.*/\1/p'); \
	  [ -n "$$fmax" ] || { echo "$$log: no Fmax for clk_word"; exit 1; }; \
	  if awk "BEGIN { exit !($$fmax >= $(RX_OOC_FMAX)) }"; then echo "seed $$seed: $$fmax MHz"; \
	  else echo "seed $$seed: $$fmax MHz, below $(RX_OOC_FMAX) MHz"; failed=1; fi; \
	done; \
	exit $$failed

TEST_TARGETS += test-rx
LINT_TARGETS += lint-rx

# a unit against its released copy by induction in yosys, and a planted copy of the unit that
# must fail with a counterexample. $(1) names the unit and its folder under tests/cases (released
# copy, miter <unit>_miter, sat script, planted edit), $(2) the sources read ahead of it
define prove_released
	mkdir -p $(RX_BUILD)
	sed -f tests/cases/$(1)/planted.sed rtl/part/$(1).sv > $(RX_BUILD)/$(1)_planted.sv
	! cmp -s rtl/part/$(1).sv $(RX_BUILD)/$(1)_planted.sv
	yosys -q -l $(RX_BUILD)/prove_$(1).log -p "read_slang $(2) rtl/part/$(1).sv \
	  tests/cases/$(1)/released.sv tests/cases/$(1)/miter.sv --top $(1)_miter; \
	  script tests/cases/$(1)/prove.ys"
	grep -q "Induction step proven: SUCCESS" $(RX_BUILD)/prove_$(1).log
	if yosys -q -l $(RX_BUILD)/prove_$(1)_planted.log -p "read_slang $(2) $(RX_BUILD)/$(1)_planted.sv \
	  tests/cases/$(1)/released.sv tests/cases/$(1)/miter.sv --top $(1)_miter; \
	  script tests/cases/$(1)/prove.ys" > /dev/null 2>&1; then \
	  echo "prove $(1): the planted copy was proven equal"; exit 1; fi
	grep -q "model found for base case: FAIL" $(RX_BUILD)/prove_$(1)_planted.log
	@echo "prove $(1): equal to the released module, planted copy refused"
endef

# the registered reload of word_timing; the planted copy does not hold its reload in reset
.PHONY: prove-word-timing prove-read-pointer

prove-word-timing:
	$(call prove_released,word_timing,rtl/part/tpg_timing_pkg.sv)

# the read position of the output word domains; the planted copy keeps the position stepping on
# when half changes
prove-read-pointer:
	$(call prove_released,read_pointer,rtl/part/tpg_timing_pkg.sv rtl/part/word_timing.sv)

# the arrival handshake against a model of the core as requester, over any sequence of power-on
# resets, domain resets, time-outs and commands. The planted copies clear the acknowledge in a
# domain reset and toggle the request while one is pending, and each must let the requester take
# a stale answer
SNAPSHOT_CASE := tests/cases/sync_snapshot
SNAPSHOT_BUILD := $(RX_BUILD)/prove_snapshot

.PHONY: prove-snapshot

prove-snapshot:
	mkdir -p $(SNAPSHOT_BUILD)
	sed -f $(SNAPSHOT_CASE)/planted_snapshot.sed rtl/part/sync_snapshot.sv > $(SNAPSHOT_BUILD)/sync_snapshot.sv
	sed -f $(SNAPSHOT_CASE)/planted_requester.sed $(SNAPSHOT_CASE)/handshake.sv > $(SNAPSHOT_BUILD)/handshake.sv
	! cmp -s rtl/part/sync_snapshot.sv $(SNAPSHOT_BUILD)/sync_snapshot.sv
	! cmp -s $(SNAPSHOT_CASE)/handshake.sv $(SNAPSHOT_BUILD)/handshake.sv
	yosys -q -l $(SNAPSHOT_BUILD)/prove.log -p "read_slang rtl/part/sync_bit.sv rtl/part/sync_snapshot.sv \
	  $(SNAPSHOT_CASE)/handshake.sv --top sync_snapshot_handshake; script $(SNAPSHOT_CASE)/prove.ys"
	grep -q "Induction step proven: SUCCESS" $(SNAPSHOT_BUILD)/prove.log
	for copy in snapshot requester; do \
	  if [ $$copy = snapshot ]; then sources="rtl/part/sync_bit.sv $(SNAPSHOT_BUILD)/sync_snapshot.sv $(SNAPSHOT_CASE)/handshake.sv"; \
	  else sources="rtl/part/sync_bit.sv rtl/part/sync_snapshot.sv $(SNAPSHOT_BUILD)/handshake.sv"; fi; \
	  if yosys -q -l $(SNAPSHOT_BUILD)/planted_$$copy.log -p "read_slang $$sources --top sync_snapshot_handshake; \
	    script $(SNAPSHOT_CASE)/prove_answer.ys" > /dev/null 2>&1; then \
	    echo "prove-snapshot: the planted $$copy copy passed"; exit 1; fi; \
	  grep -q "model found for base case: FAIL" $(SNAPSHOT_BUILD)/planted_$$copy.log || \
	    { echo "prove-snapshot: the planted $$copy copy gave no stale answer"; exit 1; }; \
	done
	@echo "prove-snapshot: proven, both planted copies give a stale answer"

TEST_TARGETS += prove-word-timing prove-read-pointer prove-snapshot
