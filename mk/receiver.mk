# ===========================================================================
# receiver.mk : live receiver of the UDP stream on loopback
# ===========================================================================

RECEIVER_DIR := $(BUILD)/receiver

CI_TESTS  += test-receiver
FULL_RUNS += full-receiver

.PHONY: test-receiver full-receiver

# ---------------------------------------------------------------------------
# Crafted datagrams and the short-frame capture
# ---------------------------------------------------------------------------

# Scenario main of the short-frame build, replayed at a modest rate to a
# receiver that writes its frames, and once more with datagrams dropped
test-receiver:
	$(READER_PYTHON) tests/host/test_receiver.py $(RECEIVER_DIR)/unit
	$(reader_scenes)
	$(reader_model)
	$(call tbtop_lock,small)
	$(READER_PYTHON) tests/host/receiver_end_to_end.py --binary $(TBTOP_DIR)/small/Vtb_top --model $(MODEL_TOOL) \
	  --scenes $(reader_list) --work $(RECEIVER_DIR)/top --frames 100 --rate 20 --drop-frames 30 --limit 60

# ---------------------------------------------------------------------------
# Full-size capture at the full rate
# ---------------------------------------------------------------------------

# The capture of test-reader-full is copied under its lock, and made by the
# same run when it is missing or older than the build or the scenes.
RECEIVER_CAPTURE := $(RECEIVER_DIR)/full_capture
receiver_inputs   = $(TBTOP_DIR)/full/Vtb_top $(TBTOP_SCENES:%=$(TBTOP_DIR)/scenes_full/%/layers.pgm)

full-receiver:
	@echo "coarse range $(COARSE_RANGE)"
	@$(MAKE) --no-print-directory $(TBTOP_SCENES:%=$(TBTOP_DIR)/scenes_full/%/layers.pgm)
	$(reader_model)
	$(call tbtop_lock,full)
	@mkdir -p $(READER_DIR) $(RECEIVER_DIR)
	flock $(READER_DIR)/full.lock bash -c '\
	  if [ ! -f $(READER_DIR)/full/main.pcap ] || \
	     [ -n "$$(find $(receiver_inputs) -newer $(READER_DIR)/full/main.pcap)" ]; then \
	    $(reader_full_run) || exit 1; \
	  else echo "capture: $(READER_DIR)/full/main.pcap of an earlier test-reader-full"; fi; \
	  rm -rf $(RECEIVER_CAPTURE) && mkdir -p $(RECEIVER_CAPTURE) && \
	  cp $(READER_DIR)/full/main.pcap $(READER_DIR)/full/main.log $(RECEIVER_CAPTURE)/ && \
	  for folder in $(READER_DIR)/full/model_*; do \
	    mkdir -p $(RECEIVER_CAPTURE)/$${folder##*/} && cp $$folder/out.pgm $(RECEIVER_CAPTURE)/$${folder##*/}/; \
	  done'
	$(READER_PYTHON) tests/host/receiver_end_to_end.py --capture-work $(RECEIVER_CAPTURE) --model $(MODEL_TOOL) \
	  --scenes $(reader_full_scenes) --work $(RECEIVER_DIR)/full --frames 300 --rate 491.52 --drop-frames 60 \
	  --limit 300
