SORT_BUILD := $(BUILD)/sort
SORT_RTL := rtl/part/sort_network.sv rtl/part/bin_sort.sv
SORT_VARIANTS := a b

.PHONY: test-sort lint-sort ooc-sort sortnet-packages

sortnet-packages:
	for v in $(SORT_VARIANTS); do \
	  $(PYTHON) gen/sortnet.py --map maps/variant_$$v.json --package rtl/gen/$$v/tpg_sortnet_pkg.sv || exit 1; \
	done

test-sort:
	mkdir -p $(SORT_BUILD)
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_sortnet.py --junitxml=$(SORT_BUILD)/pytest.xml
	rm -rf $(SORT_BUILD)/tb
	sh tb/unit/sort/run.sh $(CURDIR) $(abspath $(SORT_BUILD))/tb

# the committed network packages must match the maps, and every bin
# configuration of both variants must pass all three front ends
lint-sort:
	mkdir -p $(SORT_BUILD)/lint
	for v in $(SORT_VARIANTS); do \
	  $(PYTHON) gen/sortnet.py --map maps/variant_$$v.json --package $(SORT_BUILD)/lint/$$v/tpg_sortnet_pkg.sv > $(SORT_BUILD)/lint/report_$$v.txt || exit 1; \
	  diff -q $(SORT_BUILD)/lint/$$v/tpg_sortnet_pkg.sv rtl/gen/$$v/tpg_sortnet_pkg.sv || exit 1; \
	  $(PYTHON) -c "import json; print('\n'.join(sorted({'%d %d %d' % (b['width'], b['budget'], b['depth']) for b in json.load(open('maps/variant_$$v.json'))['bins']})))" > $(SORT_BUILD)/lint/configs_$$v; \
	  while read w k p; do \
	    verilator --lint-only -Wall -GW=$$w -GK=$$k -GP=$$p --top-module bin_sort tb/unit/sort/lint.vlt \
	      rtl/part/tpg_timing_pkg.sv rtl/gen/$$v/tpg_sortnet_pkg.sv $(SORT_RTL) || exit 1; \
	    iverilog -g2012 -Wall -P bin_sort.W=$$w -P bin_sort.K=$$k -P bin_sort.P=$$p -s bin_sort \
	      -o $(SORT_BUILD)/lint/iverilog.out rtl/part/tpg_timing_pkg.sv rtl/gen/$$v/tpg_sortnet_pkg.sv $(SORT_RTL) \
	      > $(SORT_BUILD)/lint/iverilog.log 2>&1 || { cat $(SORT_BUILD)/lint/iverilog.log; exit 1; }; \
	    if [ -s $(SORT_BUILD)/lint/iverilog.log ]; then cat $(SORT_BUILD)/lint/iverilog.log; exit 1; fi; \
	    yosys -q -p "read_slang rtl/part/tpg_timing_pkg.sv rtl/gen/$$v/tpg_sortnet_pkg.sv $(SORT_RTL) --top bin_sort -G W=$$w -G K=$$k -G P=$$p" || exit 1; \
	  done < $(SORT_BUILD)/lint/configs_$$v; \
	done

# largest variant A units out of context, four seeds each side by side
SORT_OOC_UNITS := bin21:4:28:3 bin0:3:30:3
SORT_OOC_SEEDS := 1 2 3 4

ooc-sort:
	mkdir -p $(SORT_BUILD)/ooc
	rm -f $(SORT_BUILD)/ooc/pnr_*
	for unit in $(SORT_OOC_UNITS); do \
	  set -- $$(echo $$unit | tr : ' '); \
	  yosys -q -l $(SORT_BUILD)/ooc/synth_$$1.log -p "read_slang rtl/part/tpg_timing_pkg.sv rtl/gen/a/tpg_sortnet_pkg.sv $(SORT_RTL) --top bin_sort -G W=$$2 -G K=$$3 -G P=$$4; synth_ecp5 -nowidelut -top bin_sort -json $(SORT_BUILD)/ooc/$$1.json" || exit 1; \
	  for seed in $(SORT_OOC_SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 60 \
	      --json $(SORT_BUILD)/ooc/$$1.json --seed $$seed --report $(SORT_BUILD)/ooc/pnr_$$1_s$$seed.json \
	      -l $(SORT_BUILD)/ooc/pnr_$$1_s$$seed.log -q & \
	  done; \
	done; \
	wait
	for unit in $(SORT_OOC_UNITS); do \
	  for seed in $(SORT_OOC_SEEDS); do \
	    log=$(SORT_BUILD)/ooc/pnr_$${unit%%:*}_s$$seed.log; \
	    grep -q "Program finished normally" $$log || { echo "$$log: nextpnr did not finish"; exit 1; }; \
	    echo "$$log: $$(grep "Max frequency for clock 'clk'" $$log | tail -1)"; \
	  done; \
	done

TEST_TARGETS += test-sort
LINT_TARGETS += lint-sort

# discarded-energy sum at the bin_sort boundary, against the committed network packages
.PHONY: test-sum

test-sum:
	rm -rf $(SORT_BUILD)/sum
	sh tb/unit/sort/run_sum.sh $(CURDIR) $(abspath $(SORT_BUILD))/sum

TEST_TARGETS += test-sum
