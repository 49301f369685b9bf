VARIANT ?= a
BUILD ?= build
PYTHON ?= python3
JOBS ?= 8

TEST_TARGETS :=
LINT_TARGETS :=
RELEASE_TARGETS :=

.PHONY: all test lint release
all: test

include $(sort $(wildcard mk/*.mk))

lint: $(LINT_TARGETS)

# every check of a landing, side by side, one log each under build/ci
test:
	$(PYTHON) scripts/ci_steps.py --jobs $(JOBS) $(LINT_TARGETS) $(TEST_TARGETS)

# both netlists first, so that no two checks synthesize the same variant at once, then every
# check side by side, the longest (pnr-seeds) first; a failing check does not stop the others
RELEASE_PARALLEL ?= 4
release:
	$(MAKE) --no-print-directory -j2 release-netlist-a release-netlist-b
	$(MAKE) --no-print-directory -k -j$(RELEASE_PARALLEL) $(filter pnr-seeds sim-compare,$(RELEASE_TARGETS)) \
	  $(filter-out pnr-seeds sim-compare,$(RELEASE_TARGETS))

.PHONY: release-netlist-a release-netlist-b
release-netlist-a release-netlist-b: release-netlist-%:
	$(MAKE) --no-print-directory synth VARIANT=$*
