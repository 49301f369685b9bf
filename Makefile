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

release: $(RELEASE_TARGETS)
