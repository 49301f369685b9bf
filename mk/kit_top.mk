KIT_TOP_BUILD := $(BUILD)/kit_top

# the board test kit on the RTL, both variants: vectors from tests/cases/kit, the top-level
# testbench driven from them alone, the comparer on its capture and on planted captures, and the
# spy decoder on a capture read over the SPI port
.PHONY: test-kit-top test-kit-top-long
test-kit-top:
	$(PYTHON) tb/top/run_kit.py --variants a b --length ci --build $(KIT_TOP_BUILD) --jobs $(JOBS)

# run by test-top-long as well
KIT_TOP_LONG = $(PYTHON) tb/top/run_kit.py --variants a b --length long --build $(KIT_TOP_BUILD) --jobs $(JOBS)

test-kit-top-long:
	$(KIT_TOP_LONG)

TEST_TARGETS += test-kit-top
