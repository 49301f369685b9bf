RELEASE_JOBS ?= 2
COVERAGE_BUILD := $(BUILD)/coverage
COVERAGE_MINIMUM ?= 90
NETLIST_BUILD := $(BUILD)/netlist/$(VARIANT)
FOURSTATE_BUILD := $(BUILD)/fourstate/$(VARIANT)
FOURSTATE_EVENTS ?= 100

.PHONY: coverage netlist netlist-smoke netlist-smoke-a netlist-smoke-b fourstate fourstate-a fourstate-b

# every top-level scenario on both variants with line coverage, merged; the report fails below
# the minimum, and a copy of the merged file with every count zeroed must fail it as well
coverage:
	mkdir -p $(COVERAGE_BUILD)
	find $(COVERAGE_BUILD) -name coverage.dat -delete
	status=0; \
	$(PYTHON) tb/top/run_top.py --coverage --variants a b --length ci --build $(COVERAGE_BUILD) \
	  --jobs $(RELEASE_JOBS) $(if $(TOP_LATENCY),--latency $(TOP_LATENCY)) || status=1; \
	verilator_coverage --write-info $(COVERAGE_BUILD)/merged.info \
	  $$(find $(COVERAGE_BUILD) -name coverage.dat | sort) || status=1; \
	$(PYTHON) scripts/coverage_report.py $(COVERAGE_BUILD)/merged.info --minimum $(COVERAGE_MINIMUM) \
	  --commit $$(git rev-parse --short HEAD) --markdown $(COVERAGE_BUILD)/report.md || status=1; \
	sed -E 's/^(DA:[0-9]+),[0-9]+/\1,0/' $(COVERAGE_BUILD)/merged.info > $(COVERAGE_BUILD)/zeroed.info; \
	if $(PYTHON) scripts/coverage_report.py $(COVERAGE_BUILD)/zeroed.info > $(COVERAGE_BUILD)/zeroed.log; then \
	  echo "coverage: the report passed a zeroed coverage file"; status=1; fi; \
	exit $$status

# gate netlist of the synthesized design, simulated with the basic scenario against the model
netlist: $(NETLIST_BUILD)/tpg_top.v

# shell.mk is read after this file, so the synthesis output is named here in full
$(NETLIST_BUILD)/tpg_top.v: $(BUILD)/pnr/$(VARIANT)/tpg_top.json tb/netlist/write_netlist.tcl
	mkdir -p $(NETLIST_BUILD)
	JSON=$< NETLIST=$@ yosys -q -l $(NETLIST_BUILD)/write.log -c tb/netlist/write_netlist.tcl

netlist-smoke: $(NETLIST_BUILD)/tpg_top.v
	$(PYTHON) tb/top/run_top.py --netlist $(BUILD)/netlist/{variant}/tpg_top.v --variants $(VARIANT) \
	  --tests basic --length ci --build $(NETLIST_BUILD)/top --jobs $(RELEASE_JOBS) --build-timeout 7200 \
	  $(if $(TOP_LATENCY),--latency $(TOP_LATENCY))

netlist-smoke-a:
	$(MAKE) --no-print-directory netlist-smoke VARIANT=a

netlist-smoke-b:
	$(MAKE) --no-print-directory netlist-smoke VARIANT=b

# whole design in Icarus with the basic scenario; from the end of the power-on sequence no
# output lane and no spi_miso may be unknown, and a run with an unknown planted on spi_miso
# must fail
fourstate:
	rm -rf $(FOURSTATE_BUILD)
	mkdir -p $(FOURSTATE_BUILD)
	$(PYTHON) tb/top/top_scenario.py tests/cases/top/basic.yaml --variant $(VARIANT) --length ci \
	  -o $(FOURSTATE_BUILD)/basic > $(FOURSTATE_BUILD)/scenario.log
	iverilog -g2012 -Itb/top -o $(FOURSTATE_BUILD)/tb.vvp -s tb_top -s fourstate_monitor $(ECP5_MODELS) \
	  $(DESIGN_SOURCES) tb/top/tb_top.sv tb/fourstate/fourstate_monitor.sv
	vvp -n $(FOURSTATE_BUILD)/tb.vvp +dir=$(FOURSTATE_BUILD)/basic +test=fourstate \
	  $$(cat $(FOURSTATE_BUILD)/basic/plusargs.txt) +fourstate_events=$(FOURSTATE_EVENTS) > $(FOURSTATE_BUILD)/sim.log
	grep -m 30 -E 'fourstate|ERROR' $(FOURSTATE_BUILD)/sim.log || true
	grep -q '^PASS fourstate' $(FOURSTATE_BUILD)/sim.log
	vvp -n $(FOURSTATE_BUILD)/tb.vvp +dir=$(FOURSTATE_BUILD)/basic +test=fourstate \
	  $$(cat $(FOURSTATE_BUILD)/basic/plusargs.txt) +fourstate_events=1 +fourstate_fault > $(FOURSTATE_BUILD)/fault.log
	grep -q '^FAIL fourstate' $(FOURSTATE_BUILD)/fault.log
	grep -q 'ERROR unknown output' $(FOURSTATE_BUILD)/fault.log
	@echo "fourstate: variant $(VARIANT) passed, and failed with an unknown planted on spi_miso"

fourstate-a:
	$(MAKE) --no-print-directory fourstate VARIANT=a

fourstate-b:
	$(MAKE) --no-print-directory fourstate VARIANT=b

# basic and word_boundary up to the end of start-up in Verilator and in Icarus, both variants. A
# difference in the reference lane arrival or in half fails, and so does a planted Verilator run
# of basic whose pll model starts the vco one reference edge early unless it differs
SIM_COMPARE_BUILD := $(BUILD)/sim_compare

.PHONY: sim-compare
sim-compare:
	$(PYTHON) tb/top/sim_compare.py --variants a b --tests basic word_boundary --build $(SIM_COMPARE_BUILD) \
	  --jobs 4 --plant

RELEASE_TARGETS += coverage netlist-smoke-a netlist-smoke-b fourstate-a fourstate-b test-top-long sim-compare
