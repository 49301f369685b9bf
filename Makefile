VARIANT ?= a
BUILD ?= build
PYTHON ?= python3

TEST_TARGETS :=
LINT_TARGETS :=

.PHONY: all test lint
all: test

include $(sort $(wildcard mk/*.mk))

lint: $(LINT_TARGETS)

test: lint $(TEST_TARGETS)
