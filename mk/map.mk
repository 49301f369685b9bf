MAP_BUILD := $(BUILD)/map
MAP_GEOMETRY := geometry/variant_a.yaml geometry/variant_b.yaml
MAP_INPUTS := $(MAP_GEOMETRY) gen/mapgen.py gen/sortnet.py rtl/part/tpg_timing_pkg.sv
MAP_PRODUCTS := rtl/gen/a/tpg_map_pkg.sv rtl/gen/b/tpg_map_pkg.sv \
	rtl/gen/a/tpg_sortnet_pkg.sv rtl/gen/b/tpg_sortnet_pkg.sv \
	maps/variant_a.json maps/variant_b.json maps/variant_a_cells.json maps/variant_b_cells.json \
	doc/generator_report.rst
MAP_VARIANTS := a b
XBAR_SOURCES = rtl/part/tpg_timing_pkg.sv rtl/gen/$(1)/tpg_map_pkg.sv rtl/part/xbar.sv

# the stamp holds the content hash of inputs and products, so a changed file date alone
# never regenerates and a changed or missing product always does
.PHONY: maps
maps:
	@mkdir -p $(MAP_BUILD)
	@if sha256sum --status -c $(MAP_BUILD)/maps.sha256 2>/dev/null; then \
		echo "maps: inputs and products unchanged"; \
	else \
		$(PYTHON) gen/mapgen.py $(MAP_GEOMETRY) --report doc/generator_report.rst && \
		$(PYTHON) gen/mapgen.py --layout cells $(MAP_GEOMETRY) && \
		$(PYTHON) gen/sortnet.py --map maps/variant_a.json --package rtl/gen/a/tpg_sortnet_pkg.sv && \
		$(PYTHON) gen/sortnet.py --map maps/variant_b.json --package rtl/gen/b/tpg_sortnet_pkg.sv && \
		sha256sum $(MAP_INPUTS) $(MAP_PRODUCTS) > $(MAP_BUILD)/maps.sha256 && \
		echo "maps: regenerated"; \
	fi

.PHONY: test-map test-map-pytest $(MAP_VARIANTS:%=test-xbar-%)
test-map: test-map-pytest $(MAP_VARIANTS:%=test-xbar-%)

test-map-pytest:
	mkdir -p $(MAP_BUILD)
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_mapgen.py --junitxml=$(MAP_BUILD)/pytest.xml

# each variant runs in Icarus and Verilator, then once more on a corrupted expected key,
# which must fail
$(MAP_VARIANTS:%=test-xbar-%): test-xbar-%:
	rm -rf $(MAP_BUILD)/xbar_$* $(MAP_BUILD)/xbar_bad_$*
	$(PYTHON) tb/unit/xbar/make_vectors.py --map maps/variant_$*.json --out $(MAP_BUILD)/xbar_$*
	$(PYTHON) tb/unit/xbar/make_vectors.py --map maps/variant_$*.json --out $(MAP_BUILD)/xbar_bad_$* --corrupt
	iverilog -g2012 -o $(MAP_BUILD)/xbar_$*/tb_xbar.vvp $(call XBAR_SOURCES,$*) tb/unit/xbar/tb_xbar.sv
	cd $(MAP_BUILD)/xbar_$* && vvp -n tb_xbar.vvp | tee icarus.log && grep -q '^PASS' icarus.log
	cd $(MAP_BUILD)/xbar_bad_$* && ! vvp -n ../xbar_$*/tb_xbar.vvp > icarus.log 2>&1
	grep -q '^FAIL\|FAIL tb_xbar' $(MAP_BUILD)/xbar_bad_$*/icarus.log
	verilator --binary --timing -Wall -j 4 tb/unit/xbar/waivers.vlt $(call XBAR_SOURCES,$*) \
		tb/unit/xbar/tb_xbar.sv --top-module tb_xbar -Mdir $(MAP_BUILD)/xbar_$*/obj_dir -o tb_xbar
	cd $(MAP_BUILD)/xbar_$* && ./obj_dir/tb_xbar | tee verilator.log && grep -q '^PASS' verilator.log

.PHONY: lint-map $(MAP_VARIANTS:%=lint-map-%)
lint-map: $(MAP_VARIANTS:%=lint-map-%)

$(MAP_VARIANTS:%=lint-map-%): lint-map-%:
	mkdir -p $(MAP_BUILD)
	verilator --lint-only -Wall tb/unit/xbar/waivers.vlt $(call XBAR_SOURCES,$*) --top-module xbar
	iverilog -g2012 -o /dev/null $(call XBAR_SOURCES,$*) 2>&1 | tee $(MAP_BUILD)/iverilog_$*.log
	test ! -s $(MAP_BUILD)/iverilog_$*.log
	yosys -q -l $(MAP_BUILD)/yosys_lint_$*.log \
		-p 'read_slang $(call XBAR_SOURCES,$*) --top xbar; hierarchy -check -top xbar'

TEST_TARGETS += test-map
LINT_TARGETS += lint-map
