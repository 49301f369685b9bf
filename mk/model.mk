MODEL_BUILD := $(BUILD)/model

.PHONY: test-model
test-model:
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model*.py --junitxml=$(MODEL_BUILD)/pytest.xml

TEST_TARGETS += test-model
