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

# the largest unit of each variant (most cells, with its sum) out of context, four seeds each side
# by side at 80 MHz, a third above the core clock; a copy of one log with its Fmax lowered must fail
SORT_OOC_VARIANTS := a b
SORT_OOC_SEEDS := 1 2 3 4
SORT_OOC_FMAX ?= 80
SORT_OOC_MAP ?= maps/variant_%.json
SORT_OOC_GEN ?= rtl/gen

ooc-sort:
	rm -rf $(SORT_BUILD)/ooc; mkdir -p $(SORT_BUILD)/ooc
	for v in $(SORT_OOC_VARIANTS); do \
	  map=$$(echo $(SORT_OOC_MAP) | sed "s/%/$$v/"); \
	  unit=$$($(PYTHON) -c "import json; b = max(json.load(open('$$map'))['bins'], key=lambda b: (b['size'], -b['index'])); print(b['index'], b['width'], b['budget'], b['depth'])") || exit 1; \
	  set -- $$unit; \
	  echo "ooc-sort: variant $$v bin $$1, W=$$2 K=$$3 P=$$4" | tee $(SORT_BUILD)/ooc/unit_$$v.txt; \
	  yosys -q -l $(SORT_BUILD)/ooc/synth_$$v.log -p "read_slang rtl/part/tpg_timing_pkg.sv $(SORT_OOC_GEN)/$$v/tpg_sortnet_pkg.sv $(SORT_RTL) --top bin_sort -G W=$$2 -G K=$$3 -G P=$$4; synth_ecp5 -nowidelut -top bin_sort -json $(SORT_BUILD)/ooc/$$v.json; stat" || exit 1; \
	done
	for v in $(SORT_OOC_VARIANTS); do for seed in $(SORT_OOC_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq $(SORT_OOC_FMAX) \
	    --json $(SORT_BUILD)/ooc/$$v.json --seed $$seed --report $(SORT_BUILD)/ooc/pnr_$${v}_s$$seed.json \
	    -l $(SORT_BUILD)/ooc/pnr_$${v}_s$$seed.log -q & \
	done; done; wait
	$(PYTHON) tb/unit/backend/ooc_fmax.py --clock clk --fmax $(SORT_OOC_FMAX) \
	  $(foreach v,$(SORT_OOC_VARIANTS),$(foreach s,$(SORT_OOC_SEEDS),$(SORT_BUILD)/ooc/pnr_$(v)_s$(s).log))
	sed -E "s/(Max frequency for clock '[^']*': )[0-9.]+/\11.00/" $(SORT_BUILD)/ooc/pnr_a_s1.log > $(SORT_BUILD)/ooc/slow.log
	! $(PYTHON) tb/unit/backend/ooc_fmax.py --clock clk --fmax $(SORT_OOC_FMAX) $(SORT_BUILD)/ooc/slow.log > /dev/null

TEST_TARGETS += test-sort
LINT_TARGETS += lint-sort

# discarded-energy sum at the bin_sort boundary, against the committed network packages
.PHONY: test-sum

test-sum:
	rm -rf $(SORT_BUILD)/sum
	sh tb/unit/sort/run_sum.sh $(CURDIR) $(abspath $(SORT_BUILD))/sum

TEST_TARGETS += test-sum

# the unit against its form before the block sort (SORT_EQUIV_REF), proven equivalent in yosys for
# networks of every width, then once more on packages with a compare-exchange left out of every
# group sort, which must fail. Width 3 is proven on 0/1 keys (the fifth field), because SAT on
# their full 14-bit group sorts did not end within 19 minutes. Outside CI.
.PHONY: equiv-sort
SORT_EQUIV_REF ?= cd06d69
SORT_EQUIV_CONFIGS ?= a,2,6,2 a,1,12,3 b,2,21,3 a,4,21,3 a,4,21,3,01 a,3,20,3,01 a,3,21,3,01
SORT_EQUIV_PLANT ?= a,2,6,2 b,2,21,3 a,3,20,3,01

equiv-sort:
	rm -rf $(SORT_BUILD)/equiv
	mkdir -p $(SORT_BUILD)/equiv/plant/a $(SORT_BUILD)/equiv/plant/b
	sh tb/unit/sort/run_equiv.sh $(CURDIR) $(abspath $(SORT_BUILD))/equiv/proof $(SORT_EQUIV_REF) $(CURDIR)/rtl/gen \
	  $(SORT_EQUIV_CONFIGS)
	for v in a b; do \
	  $(PYTHON) tb/unit/sort/plant_package.py --map maps/variant_$$v.json \
	    --package $(SORT_BUILD)/equiv/plant/$$v/tpg_sortnet_pkg.sv > /dev/null || exit 1; \
	done
	if sh tb/unit/sort/run_equiv.sh $(CURDIR) $(abspath $(SORT_BUILD))/equiv/planted $(SORT_EQUIV_REF) \
	  $(abspath $(SORT_BUILD))/equiv/plant $(SORT_EQUIV_PLANT) > $(SORT_BUILD)/equiv/planted.txt; then \
	  cat $(SORT_BUILD)/equiv/planted.txt; echo "equiv-sort: a planted difference was proven equal"; exit 1; \
	fi
	cat $(SORT_BUILD)/equiv/planted.txt
	test $$(grep -c 'not proven (exit 1), .*are unproven' $(SORT_BUILD)/equiv/planted.txt) = $(words $(SORT_EQUIV_PLANT))

# every bin sort configuration of both variants out of context, hierarchy kept, three times: whole,
# without the sum output and with only the control left, which splits each unit into networks
# (compare and multiplexer), data registers, control and sum; outside CI
.PHONY: sort-cost

sort-cost:
	rm -rf $(SORT_BUILD)/cost
	mkdir -p $(SORT_BUILD)/cost
	$(PYTHON) scripts/sort_cost.py --out $(SORT_BUILD)/cost --jobs $(JOBS) > $(SORT_BUILD)/cost/report.txt
	cat $(SORT_BUILD)/cost/report.txt
