# ===========================================================================
# faults.mk : planted faults, each must be caught by its checks
# ===========================================================================

CI_TESTS += test-faults

.PHONY: test-faults

test-faults:
	$(PYTHON) scripts/faults/run.py --jobs 4 --work $(BUILD)/faults
