.PHONY: test-kit
test-kit:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_kit*.py

TEST_TARGETS += test-kit
