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

# one word domain's read side (word counter, read pointer, the side's eight output buffers) out of
# context with both clocks at 120 MHz, three seeds side by side, once with the buffers and once
# with the position ending in flops; every seed must reach READ_OOC_FMAX for the word clock, a
# third above 120 MHz, because the full device takes that back. A copy of the first log with its
# Fmax lowered must fail the check.
READ_OOC_BUILD := $(RX_BUILD)/ooc_read
READ_OOC_PART ?= rtl/part
READ_OOC_SEEDS := 1 2 3
READ_OOC_FMAX ?= 160

.PHONY: ooc-read-side

ooc-read-side:
	rm -rf $(READ_OOC_BUILD)
	set -e; for buffers in 1 0; do \
	  mkdir -p $(READ_OOC_BUILD)/buffers_$$buffers; \
	  yosys -q -l $(READ_OOC_BUILD)/buffers_$$buffers/synth.log -p "read_slang rtl/part/tpg_timing_pkg.sv \
	    rtl/mem/mem_sdp_2clk.sv $(addprefix $(READ_OOC_PART)/,word_timing.sv read_pointer.sv out_buffer.sv) \
	    tb/unit/rx/ooc_read_side.sv --top ooc_read_side -G BUFFERS=$$buffers; \
	    synth_ecp5 -nowidelut -top ooc_read_side -json $(READ_OOC_BUILD)/buffers_$$buffers/design.json"; \
	done
	for buffers in 1 0; do \
	  for seed in $(READ_OOC_SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer heap --freq 120 \
	      --json $(READ_OOC_BUILD)/buffers_$$buffers/design.json --seed $$seed \
	      -l $(READ_OOC_BUILD)/buffers_$$buffers/pnr_s$$seed.log -q & \
	  done; wait; \
	done
	$(PYTHON) tb/unit/backend/ooc_fmax.py --clock clk_word --fmax $(READ_OOC_FMAX) \
	  $(foreach b,1 0,$(foreach s,$(READ_OOC_SEEDS),$(READ_OOC_BUILD)/buffers_$(b)/pnr_s$(s).log))
	sed -E "s/(Max frequency for clock '[^']*': )[0-9.]+/\11.00/" $(READ_OOC_BUILD)/buffers_0/pnr_s1.log \
	  > $(READ_OOC_BUILD)/slow.log
	! $(PYTHON) tb/unit/backend/ooc_fmax.py --clock clk_word --fmax $(READ_OOC_FMAX) $(READ_OOC_BUILD)/slow.log > /dev/null

TEST_TARGETS += test-rx
LINT_TARGETS += lint-rx

# a unit against its reference by induction in yosys, and a planted copy of the unit that must
# fail with a counterexample. $(1) names the unit, $(2) the sources read ahead of it, $(3) its
# folder under tests/cases if not the unit's name (reference, miter <folder>_miter, sat script,
# planted edit, any stand-in module). The word timing's reference is the released unit.
define prove_reference
	mkdir -p $(RX_BUILD)
	sed -f tests/cases/$(or $(3),$(1))/planted.sed rtl/part/$(1).sv > $(RX_BUILD)/$(or $(3),$(1))_planted.sv
	! cmp -s rtl/part/$(1).sv $(RX_BUILD)/$(or $(3),$(1))_planted.sv
	yosys -q -l $(RX_BUILD)/prove_$(or $(3),$(1)).log -p "read_slang $(2) rtl/part/$(1).sv \
	  $(wildcard tests/cases/$(or $(3),$(1))/*.sv) --top $(or $(3),$(1))_miter; \
	  script tests/cases/$(or $(3),$(1))/prove.ys"
	grep -q "Induction step proven: SUCCESS" $(RX_BUILD)/prove_$(or $(3),$(1)).log
	if yosys -q -l $(RX_BUILD)/prove_$(or $(3),$(1))_planted.log -p "read_slang $(2) \
	  $(RX_BUILD)/$(or $(3),$(1))_planted.sv $(wildcard tests/cases/$(or $(3),$(1))/*.sv) --top $(or $(3),$(1))_miter; \
	  script tests/cases/$(or $(3),$(1))/prove.ys" > /dev/null 2>&1; then \
	  echo "prove $(or $(3),$(1)): the planted copy was proven equal"; exit 1; fi
	grep -q "model found for base case: FAIL" $(RX_BUILD)/prove_$(or $(3),$(1))_planted.log
	@echo "prove $(or $(3),$(1)): equal to its reference, planted copy refused"
endef

# the registered reload of word_timing; the planted copy does not hold its reload in reset
.PHONY: prove-word-timing prove-read-pointer prove-read-side-released

prove-word-timing:
	$(call prove_reference,word_timing,rtl/part/tpg_timing_pkg.sv)

# the read position and one output buffer of an output word domain, the buffer's memory replaced
# by tests/cases/read_pointer/address_memory.sv; the planted copy keeps the position stepping on
# when half changes
prove-read-pointer:
	$(call prove_reference,read_pointer,rtl/part/tpg_timing_pkg.sv rtl/part/word_timing.sv rtl/part/out_buffer.sv)

# the same pair against the read side of release 2.1, outside the two cases whose rule changed
prove-read-side-released:
	$(call prove_reference,read_pointer,rtl/part/tpg_timing_pkg.sv rtl/part/word_timing.sv rtl/part/out_buffer.sv \
	  tests/cases/read_pointer/address_memory.sv,read_side_released)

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

TEST_TARGETS += prove-word-timing prove-read-pointer prove-read-side-released prove-snapshot
