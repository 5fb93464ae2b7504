# ===========================================================================
# hostsw.mk : lab host package checks
# ===========================================================================

HOSTSW_DIR := $(BUILD)/hostsw

CI_TESTS  += check-registers
LINT_RUNS += lint-hostsw

.PHONY: check-registers lint-hostsw

# The committed register module must equal what the generator writes from
# the register map of the interface document
check-registers:
	@mkdir -p $(HOSTSW_DIR)
	rm -f $(HOSTSW_DIR)/registers.py
	$(PYTHON) host/gen_registers.py --map doc/iface/registers.rst --out $(HOSTSW_DIR)/registers.py
	diff -u host/hussar/registers.py $(HOSTSW_DIR)/registers.py || \
	  { echo "host/hussar/registers.py differs from the register map, run host/gen_registers.py"; exit 1; }

# Byte-compile the package and parse the user guide
lint-hostsw:
	@mkdir -p $(HOSTSW_DIR)
	PYTHONPYCACHEPREFIX=$(HOSTSW_DIR)/pycache $(PYTHON) -m compileall -q -f host/hussar host/gen_registers.py
	$(PYTHON) -c "import docutils.core; f = 'doc/user_guide.rst'; \
	  docutils.core.publish_doctree(open(f).read(), source_path=f, settings_overrides={'halt_level': 2, 'report_level': 2})"
