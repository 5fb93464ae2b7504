# ===========================================================================
# murphi.mk : Murphi models of the slot table protocol
# ===========================================================================

MODEL_RUNS += model-slot-table model-slot-pipeline model-slot-pipeline-full \
              model-slot-pipeline-preset model-slot-planted

MURPHI_THREADS ?= 2
MURPHI         := TMPDIR=/tmp $(PYTHON) formal/run_model.py \
                  --build $(BUILD)/murphi --threads $(MURPHI_THREADS) \
                  --timeout 300
PIPELINE       := $(MURPHI) formal/slot_pipeline.m

.PHONY: model-slot-table model-slot-pipeline model-slot-pipeline-full \
        model-slot-pipeline-preset model-slot-planted

model-slot-table:
	$(MURPHI) formal/slot_messages.m

# Each pipeline run leaves out part of the model to finish within the limit
model-slot-pipeline:
	$(PIPELINE) --set OVERLAP=0 --set BAD_ENDS=0 --set PRESETS=0 --set CHECKS=0

model-slot-pipeline-full:
	$(PIPELINE) --set PROGRESS=0 --set PRESETS=0 --name slot_pipeline_full

model-slot-pipeline-preset:
	$(PIPELINE) --set PROGRESS=0 --set OVERLAP=0 --set BAD_ENDS=0 \
	            --name slot_pipeline_preset

model-slot-planted:
	$(MURPHI) formal/slot_messages.m --plant no-line-guard
	$(MURPHI) formal/slot_messages.m --plant no-last-aging
	$(MURPHI) formal/slot_messages.m --plant no-frame-done
	$(MURPHI) formal/slot_messages.m --plant stuck-writer
	$(MURPHI) formal/slot_messages.m --plant preset-keeps-pairs
	$(MURPHI) formal/slot_messages.m --plant preset-keeps-last
	$(PIPELINE) --set PROGRESS=0 --plant pipeline-no-line-guard
	$(PIPELINE) --set PROGRESS=0 --plant pipeline-trigger-no-wait
	$(PIPELINE) --set PROGRESS=0 --plant pipeline-trigger-after-step
	$(PIPELINE) --set PROGRESS=0 --plant pipeline-trigger-no-hold
	$(PIPELINE) --set PROGRESS=0 --plant pipeline-abort-no-drain
	$(PIPELINE) --set PROGRESS=0 --plant pipeline-preset-no-hold
	$(PIPELINE) --set PROGRESS=0 --plant pipeline-preset-no-fence
	$(PIPELINE) --set PROGRESS=0 --plant pipeline-preset-keeps-writing
