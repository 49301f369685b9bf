.PHONY: test-faults-runner faults pack-a pack-b

test-faults-runner:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_faults.py

# planted faults, each in its own copy of the tree
faults:
	$(PYTHON) scripts/faults.py run

pack-a:
	$(MAKE) --no-print-directory pack VARIANT=a

pack-b:
	$(MAKE) --no-print-directory pack VARIANT=b

TEST_TARGETS += test-faults-runner pack-a pack-b faults
