TOP_BUILD := $(BUILD)/top
# output bit times from the first input bit of reference lane 0 to the last output bit of the
# same event, with that bit 1.25 bit times after a reference rising edge; measured by test-top on
# both variants, to be stated in the specification
TOP_LATENCY ?= 1118

.PHONY: test-top test-top-long

test-top:
	$(PYTHON) tb/top/run_top.py --selftest --variants a b --length ci --build $(TOP_BUILD) \
	  $(if $(TOP_LATENCY),--latency $(TOP_LATENCY))

test-top-long:
	$(PYTHON) tb/top/run_top.py --variants a b --length long --build $(TOP_BUILD)/long --jobs $(JOBS) \
	  $(if $(TOP_LATENCY),--latency $(TOP_LATENCY))

TEST_TARGETS += test-top
