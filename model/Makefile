# Brenta-SMI models

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
OUT := $(ROOT)/build/model
PYTHON ?= python3
RUMUR ?= rumur
THREADS := 2
LIMIT := 300

.PHONY: model predictions grant protocol protocol-resets protocol-dma-reset

model: predictions grant protocol protocol-resets protocol-dma-reset
	@echo "model: all checks passed"

$(OUT):
	mkdir -p $@

predictions: | $(OUT)
	@echo "== reference model predictions"
	@$(PYTHON) $(ROOT)/model/smi_model.py > $(OUT)/predictions.log 2>&1; status=$$?; \
	  cat $(OUT)/predictions.log; exit $$status

# Generate, compile and run one verifier. A time-out or a missing result line fails.
define verify
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (apt-get install -y rumur)"; exit 1; }
	@echo "== $(1)"
	$(RUMUR) --threads $(THREADS) --pack-state off --deadlock-detection stuck -o $(OUT)/$(1).c $(2)
	cc -O2 -mcx16 -o $(OUT)/$(1) $(OUT)/$(1).c -lpthread
	@timeout $(LIMIT) $(OUT)/$(1) > $(OUT)/$(1).log 2>&1; status=$$?; \
	  grep -v "states explored\|liveness constraints" $(OUT)/$(1).log | tail -n 6; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(OUT)/$(1).log; then \
	    echo "$(1): failed (exit $$status), see $(OUT)/$(1).log"; exit 1; fi
endef

grant: | $(OUT)
	$(call verify,smi_grant,$(ROOT)/model/smi_grant.m)

protocol: | $(OUT)
	$(call verify,smi_protocol,$(ROOT)/model/smi_protocol.m)

# Resets of either domain, with one-word streams and no DMA requests to keep the state count down
protocol-resets: | $(OUT)
	sed -e 's/^  RESETS: 0;/  RESETS: 3;/' -e 's/^  LENGTH: 2;/  LENGTH: 1;/' -e 's/^  DMA_REQUESTS: true;/  DMA_REQUESTS: false;/' \
	  $(ROOT)/model/smi_protocol.m > $(OUT)/smi_protocol_resets.m
	@grep -q '^  RESETS: 3;' $(OUT)/smi_protocol_resets.m && grep -q '^  LENGTH: 1;' $(OUT)/smi_protocol_resets.m \
	  && grep -q '^  DMA_REQUESTS: false;' $(OUT)/smi_protocol_resets.m \
	  || { echo "protocol-resets: constants not found in smi_protocol.m"; exit 1; }
	$(call verify,smi_protocol_resets,$(OUT)/smi_protocol_resets.m)

# One reset of either domain with DMA traffic
protocol-dma-reset: | $(OUT)
	sed -e 's/^  RESETS: 0;/  RESETS: 1;/' -e 's/^  LENGTH: 2;/  LENGTH: 1;/' \
	  $(ROOT)/model/smi_protocol.m > $(OUT)/smi_protocol_dma_reset.m
	@grep -q '^  RESETS: 1;' $(OUT)/smi_protocol_dma_reset.m && grep -q '^  LENGTH: 1;' $(OUT)/smi_protocol_dma_reset.m \
	  || { echo "protocol-dma-reset: constants not found in smi_protocol.m"; exit 1; }
	$(call verify,smi_protocol_dma_reset,$(OUT)/smi_protocol_dma_reset.m)
