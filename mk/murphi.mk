# ===========================================================================
# murphi.mk : Murphi models of the slot table protocol
# ===========================================================================

MODEL_RUNS += model-slot-table model-slot-pipeline model-slot-pipeline-full \
              model-slot-planted

MURPHI_THREADS ?= 2
MURPHI         := $(PYTHON) formal/run_model.py --build $(BUILD)/murphi \
                  --threads $(MURPHI_THREADS) --timeout 300

.PHONY: model-slot-table model-slot-pipeline model-slot-pipeline-full \
        model-slot-planted

model-slot-table:
	$(MURPHI) formal/slot_messages.m

# Cut down to finish within the time limit with the progress check
model-slot-pipeline:
	$(MURPHI) formal/slot_pipeline.m --set OVERLAP=0 --set BAD_ENDS=0

model-slot-pipeline-full:
	$(MURPHI) formal/slot_pipeline.m --set PROGRESS=0 --name slot_pipeline_full

model-slot-planted:
	$(MURPHI) formal/slot_messages.m --plant no-line-guard
	$(MURPHI) formal/slot_messages.m --plant no-last-aging
	$(MURPHI) formal/slot_messages.m --plant no-frame-done
	$(MURPHI) formal/slot_messages.m --plant stuck-writer
	$(MURPHI) formal/slot_pipeline.m --set PROGRESS=0 --plant pipeline-no-line-guard
	$(MURPHI) formal/slot_pipeline.m --set PROGRESS=0 --plant pipeline-trigger-no-wait
	$(MURPHI) formal/slot_pipeline.m --set PROGRESS=0 --plant pipeline-abort-no-drain
