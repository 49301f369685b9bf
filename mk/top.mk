TOP_BUILD := $(BUILD)/top
# output bit times from the first input bit of reference lane 0 to the last output bit of the
# same event, with that bit 7.25 bit times after a reference rising edge; measured by test-top on
# both variants, to be stated in the specification
TOP_LATENCY ?= 1118

.PHONY: test-top test-top-long

test-top:
	$(PYTHON) tb/top/run_top.py --selftest --variants a b --length ci --build $(TOP_BUILD) \
	  $(if $(TOP_LATENCY),--latency $(TOP_LATENCY))

# the board test kit's long form runs even where a scenario fails
test-top-long:
	status=0; \
	$(PYTHON) tb/top/run_top.py --variants a b --length long --build $(TOP_BUILD)/long --jobs $(JOBS) \
	  $(if $(TOP_LATENCY),--latency $(TOP_LATENCY)) || status=1; \
	$(KIT_TOP_LONG) || status=1; \
	exit $$status

TEST_TARGETS += test-top
