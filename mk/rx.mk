RX_BUILD := $(BUILD)/rx
RX_RTL := rtl/part/tpg_timing_pkg.sv rtl/mem/mem_sdp_2clk.sv rtl/part/crc16.sv \
  rtl/part/sync_bit.sv rtl/part/sync_toggle.sv rtl/part/sync_snapshot.sv \
  rtl/part/word_timing.sv rtl/part/link_rx.sv rtl/part/lane_buffer.sv \
  rtl/part/unpacker.sv rtl/part/event_timing.sv
RX_UNITS := crc16 sync_bit sync_toggle sync_snapshot word_timing link_rx lane_buffer unpacker event_timing
RX_BENCHES := tb/unit/rx/tb_crc16.sv tb/unit/rx/tb_link_rx.sv tb/unit/rx/tb_rx_chain.sv \
  tb/unit/timing/tb_event_timing.sv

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
	  iverilog -g2012 -o $(RX_BUILD)/$$name.vvp -s $$name $(RX_RTL) $$bench || exit 1; \
	  vvp -n $(RX_BUILD)/$$name.vvp > $(RX_BUILD)/$$name.log || exit 1; \
	  grep -q "^PASS $$name" $(RX_BUILD)/$$name.log || { cat $(RX_BUILD)/$$name.log; exit 1; }; \
	  vvp -n $(RX_BUILD)/$$name.vvp +fault > $(RX_BUILD)/$$name.fault.log || exit 1; \
	  grep -q "^FAIL $$name" $(RX_BUILD)/$$name.fault.log || { echo "$$name missed its planted fault"; exit 1; }; \
	  echo "$$name passed, and failed with +fault"; \
	done

TEST_TARGETS += test-rx
LINT_TARGETS += lint-rx
