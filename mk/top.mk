TOP_BUILD := $(BUILD)/top
TOP_LATENCY ?=

.PHONY: test-top test-top-long

test-top:
	$(PYTHON) tb/top/run_top.py --selftest --variants a b --length ci --build $(TOP_BUILD) \
	  $(if $(TOP_LATENCY),--latency $(TOP_LATENCY))

test-top-long:
	$(PYTHON) tb/top/run_top.py --variants a b --length long --build $(TOP_BUILD)/long \
	  $(if $(TOP_LATENCY),--latency $(TOP_LATENCY))

TEST_TARGETS += test-top
