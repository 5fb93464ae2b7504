# ===========================================================================
# hosttests.mk : host package against the testbench link
# ===========================================================================

HOSTTESTS_DIR := $(BUILD)/hosttests

# Settings of the short-frame build that the cases take as arguments. The
# latency limit follows from the trigger period as in the scenarios.
hosttests_small  = --coarse $(call link_value,COARSE_DISP) --period $(call link_value,TRIGGER_PERIOD) \
                   --width $(call link_value,WIDTH) --height $(call link_value,HEIGHT) \
                   --ring-words $(TBTOP_RING_SMALL) \
                   $(if $(call link_value,REQUEST_GAP_CYCLES),--request-gap $(call link_value,REQUEST_GAP_CYCLES))
hosttests_case   = $(PYTHON) tests/host/link_tests.py
hosttests_scenes = $(reader_list)

# $(1) case, $(2) wall-clock limit in seconds, $(3) plusargs, $(4) further
# options of the case
hosttests_run = $(PYTHON) $(TBTOP_SRC)/link_run.py --binary $(TBTOP_DIR)/small/Vtb_top \
	--work $(HOSTTESTS_DIR)/$(1) --timeout $(2) --plusargs "$(3)" -- \
	$(hosttests_case) $(1) --work $(HOSTTESTS_DIR)/$(1)/case $(hosttests_small) $(4)

HOSTTESTS_CI := test-host-bringup test-host-bringup-range test-host-trace-top test-host-writes test-host-gap-below \
                test-host-gap-above test-host-receive test-host-receive-drops test-host-errors tb_top_host_gap \
                test-ftdi-transport

CI_TESTS  += $(HOSTTESTS_CI)
FULL_RUNS += full-host-bringup full-host-trace full-register-map

.PHONY: $(HOSTTESTS_CI) full-host-bringup full-host-trace full-register-map

# ---------------------------------------------------------------------------
# Bring-up
# ---------------------------------------------------------------------------

# The whole sequence with the sensor models' settings, then the same
# command given a range one above the build's, which must stop at the
# identification step with exit code 1
test-host-bringup:
	$(call tbtop_lock,small)
	@$(call hosttests_run,bringup,300,+limit_us=60000,)

test-host-bringup-range:
	$(call tbtop_lock,small)
	@$(call hosttests_run,bringup-range,300,,)

# ---------------------------------------------------------------------------
# Trace capture across the top of the ring
# ---------------------------------------------------------------------------

# The sensors show the scenes rendered for the reader checks, so that the
# pixel words read back can be compared with the images of their frame
test-host-trace-top:
	$(reader_scenes)
	$(call tbtop_lock,small)
	@$(call hosttests_run,trace-top,400,+limit_us=60000 +scenes=$(hosttests_scenes),--scenes $(hosttests_scenes))

# ---------------------------------------------------------------------------
# Writes that the testbench follows
# ---------------------------------------------------------------------------

# THRESHOLDS, the network addresses and a clk_sys reset, with frames after
# each. With the planted fault the testbench leaves out its call for the
# THRESHOLDS write, and the frames after it must differ from the model.
test-host-writes:
	$(call tbtop_lock,small)
	@$(call hosttests_run,writes,400,+limit_us=60000,)
	@mkdir -p $(HOSTTESTS_DIR)/writes-planted; out=$(HOSTTESTS_DIR)/writes-planted/run.out; \
	if $(PYTHON) $(TBTOP_SRC)/link_run.py --binary $(TBTOP_DIR)/small/Vtb_top --work $(HOSTTESTS_DIR)/writes-planted \
	    --timeout 400 --plusargs "+limit_us=60000 +perturb=link_write" -- $(hosttests_case) writes \
	    --work $(HOSTTESTS_DIR)/writes-planted/case $(hosttests_small) > $$out 2>&1; then \
	  echo "planted link_write: not caught, see $$out"; exit 1; fi; \
	pattern="^ERROR.*link: frame [0-9]+ row [0-9]+ column [0-9]+ word 0x[0-9a-f]+, model"; \
	if grep -qE "$$pattern" $(HOSTTESTS_DIR)/writes-planted/sim.log && grep -q "^FAIL" $$out; then \
	  echo "planted link_write: caught, $$(grep -m1 -E "$$pattern" $(HOSTTESTS_DIR)/writes-planted/sim.log)"; \
	else echo "planted link_write: not caught as expected, see $$out"; exit 1; fi

# ---------------------------------------------------------------------------
# Inter-byte gap of the host port
# ---------------------------------------------------------------------------

# A write cut after its sixth byte, resumed after half the limit, and cut
# for good before the client's resynchronization
test-host-gap-below:
	$(call tbtop_lock,small)
	@$(call hosttests_run,gap-below,300,,)

test-host-gap-above:
	$(call tbtop_lock,small)
	@$(call hosttests_run,gap-above,300,,)

# The same at the host port's pins, timed to the clk_usb cycle
tb_top_host_gap:
	$(call tbtop_lock,small)
	@$(call tbtop_run,small,host_gap,host_gap,)

# ---------------------------------------------------------------------------
# Live receiver on the forwarded datagrams
# ---------------------------------------------------------------------------

# Twelve trigger periods, once without a drop and the frames compared with
# the model, and once with data and status datagrams dropped
HOSTTESTS_DROPS := 150,333,392,520,700

test-host-receive:
	$(reader_scenes)
	$(reader_model)
	$(call tbtop_lock,small)
	@$(call hosttests_run,receive,300,+limit_us=60000 +scenes=$(hosttests_scenes),\
	  --scenes $(hosttests_scenes) --model $(MODEL_TOOL) --periods 12)

test-host-receive-drops:
	$(reader_scenes)
	$(call tbtop_lock,small)
	@$(call hosttests_run,receive-drops,300,+limit_us=60000 +scenes=$(hosttests_scenes) \
	  +link_udp_drop=$(HOSTTESTS_DROPS),--scenes $(hosttests_scenes) --periods 12 --drops $(HOSTTESTS_DROPS) \
	  --sim-log $(HOSTTESTS_DIR)/receive-drops/sim.log)

# ---------------------------------------------------------------------------
# Errors reported by name
# ---------------------------------------------------------------------------

# An I2C address without a device, a domain held in reset, and the right
# pixel domain without clock from 1.5 ms on
test-host-errors:
	$(call tbtop_lock,small)
	@$(call hosttests_run,errors,300,+link_pclk_r_stop_us=1500,--stop-us 1500)

# ---------------------------------------------------------------------------
# Bridge transport
# ---------------------------------------------------------------------------

test-ftdi-transport:
	$(PYTHON) tests/host/test_ftdi_transport.py

# ---------------------------------------------------------------------------
# Full size
# ---------------------------------------------------------------------------

# The bring-up and one trace capture at 1280 x 800 and the product's
# trigger period, on the full build with both sensors near 80 MHz as in
# full-top. A poll pause of 100 us lets a polled wait span 200 ms, twelve
# trigger periods. The time scale of 100,000 gives the end message 800 s,
# because the final checks wait 3.2 frame times (53 ms simulated, up to
# about 460 s), where the default scale allows 240 s.
hosttests_full = --coarse $(COARSE_RANGE) --period 2083333 --width 1280 --height 800 --ring-words $(TBTOP_RING_FULL) \
                 --product --time-scale 100000 --hussar-option=--poll-pause --hussar-option=0.0001
hosttests_full_run = $(PYTHON) $(TBTOP_SRC)/link_run.py --binary $(TBTOP_DIR)/full/Vtb_top \
	--work $(HOSTTESTS_DIR)/full-$(1) --timeout $(2) --plusargs "$(3)" -- \
	$(hosttests_case) $(1) --work $(HOSTTESTS_DIR)/full-$(1)/case $(hosttests_full) $(4)

full-host-bringup:
	@echo "coarse range $(COARSE_RANGE)"
	$(call tbtop_lock,full)
	@$(call hosttests_full_run,bringup,4800,+limit_us=400000 $(TBTOP_FULL_PCLK),--periods 6 --command-limit 4700)

full-host-trace:
	@echo "coarse range $(COARSE_RANGE)"
	@$(MAKE) --no-print-directory $(TBTOP_SCENES:%=$(TBTOP_DIR)/scenes_full/%/layers.pgm)
	$(call tbtop_lock,full)
	@$(call hosttests_full_run,trace,4800,+limit_us=400000 $(TBTOP_FULL_PCLK) +scenes=$(call tbtop_list,$(TBTOP_SCENES:%=$(TBTOP_DIR)/scenes_full/%)),\
	  --scenes $(call tbtop_list,$(TBTOP_SCENES:%=$(TBTOP_DIR)/scenes_full/%)) --command-limit 4700)

# The register map scenario on the full build, for the product's ring and
# gap limit. Its eight trigger periods and the final checks take about
# 190 ms of simulated time.
full-register-map: TBTOP_LIMIT = 4800
full-register-map:
	$(call tbtop_lock,full)
	@$(call tbtop_run,full,register_map,register_map,$(TBTOP_FULL_PCLK))
