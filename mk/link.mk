# ===========================================================================
# link.mk : link mode of the top-level testbench
# ===========================================================================

LINK_DIR     = $(TBTOP_DIR)/link
link_value   = $(patsubst $(1)=%,%,$(filter $(1)=%,$(TBTOP_SMALL)))
LINK_RUN     = $(PYTHON) $(TBTOP_SRC)/link_run.py --binary $(TBTOP_DIR)/small/Vtb_top
LINK_SMOKE   = $(PYTHON) $(TBTOP_SRC)/link_smoke.py --coarse $(call link_value,COARSE_DISP) \
               --period $(call link_value,TRIGGER_PERIOD)

CI_TESTS += test-link-smoke test-link-checks

.PHONY: test-link-smoke test-link-checks link-client

# ---------------------------------------------------------------------------
# Smoke test
# ---------------------------------------------------------------------------

# ID, VERSION, RANGE, a SCRATCH write read back, one trigger period waited
# in simulated time and a datagram of the output stream on the client's UDP
# port, on the short-frame build
test-link-smoke:
	$(call tbtop_lock,small)
	@$(LINK_RUN) --work $(LINK_DIR)/smoke --timeout 300 -- $(LINK_SMOKE)

# ---------------------------------------------------------------------------
# Checks of the client's writes
# ---------------------------------------------------------------------------

# Every kind of write that the harness passes to the checker, each followed
# by frames compared with the model, must pass. With the planted fault the
# harness leaves out its first call, here the one for a THRESHOLDS write,
# and the frames after it must differ from the model.
test-link-checks:
	$(call tbtop_lock,small)
	@$(LINK_RUN) --work $(LINK_DIR)/writes --timeout 900 -- $(LINK_SMOKE) --writes
	@mkdir -p $(LINK_DIR)/planted; out=$(LINK_DIR)/planted/run.out; \
	if $(LINK_RUN) --work $(LINK_DIR)/planted --plusargs +perturb=link_write --timeout 300 -- \
	    $(LINK_SMOKE) --thresholds 0x0305 > $$out 2>&1; then \
	  echo "planted link_write: not caught, see $$out"; exit 1; fi; \
	pattern="^ERROR.*link: frame [0-9]+ row [0-9]+ column [0-9]+ word 0x[0-9a-f]+, model"; \
	if grep -qE "$$pattern" $(LINK_DIR)/planted/sim.log && grep -q "^FAIL" $$out; then \
	  echo "planted link_write: caught, $$(grep -m1 -E "$$pattern" $(LINK_DIR)/planted/sim.log)"; \
	else echo "planted link_write: not caught as expected, see $$out"; exit 1; fi

# ---------------------------------------------------------------------------
# Any client
# ---------------------------------------------------------------------------

# make link-client LINK_COMMAND="..." runs a client command against the
# short-frame build, with further plusargs in LINK_PLUSARGS
LINK_COMMAND  ?=
LINK_PLUSARGS ?=

link-client:
	@test -n "$(LINK_COMMAND)" || { echo "link-client: no LINK_COMMAND"; exit 1; }
	$(call tbtop_lock,small)
	@$(LINK_RUN) --work $(LINK_DIR)/client --plusargs "$(LINK_PLUSARGS)" -- $(LINK_COMMAND)
