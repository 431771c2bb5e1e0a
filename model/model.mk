# protocol model checks, outside CI
MODEL_DIR := build/model
MODEL_RUN := model/run.sh

.PHONY: model model-link model-link-faults model-counter model-selftest

model: model-link model-link-faults model-counter

# traffic at the full model size, no faults
model-link:
	@$(MODEL_RUN) link model/link.m $(MODEL_DIR)

# one fault of every kind, with one request in flight to stay within five minutes
model-link-faults:
	@mkdir -p $(MODEL_DIR)
	@sed -e 's/^  REQUESTS: 2;/  REQUESTS: 1;/' -e 's/^  FAULTS: 0;/  FAULTS: 1;/' model/link.m > $(MODEL_DIR)/link_faults.m
	@test $$(diff model/link.m $(MODEL_DIR)/link_faults.m | grep -c '^>') -eq 2 || { echo "model link_faults: FAIL, sizes not found in model/link.m"; exit 1; }
	@$(MODEL_RUN) link_faults $(MODEL_DIR)/link_faults.m $(MODEL_DIR)

model-counter:
	@$(MODEL_RUN) counter model/counter.m $(MODEL_DIR)

# each model with one rule broken must report the violation it causes: the
# header flit's credit rule off by one, and the counter pipeline without the
# bypass of a read on the write edge
model-selftest:
	@mkdir -p $(MODEL_DIR)/selftest
	@sed 's/return transmit\[s\].outstanding + 1 <= DEPTH;/return transmit[s].outstanding <= DEPTH;/' \
	  model/link.m > $(MODEL_DIR)/selftest/link_credit.m
	@! cmp -s model/link.m $(MODEL_DIR)/selftest/link_credit.m || { echo "model selftest: FAIL, credit rule not found"; exit 1; }
	@$(MODEL_RUN) link_credit $(MODEL_DIR)/selftest/link_credit.m $(MODEL_DIR)/selftest "extra entry taken by a flit other than a credit flit"
	@sed 's/^  READ_EDGE_FORWARD: true;/  READ_EDGE_FORWARD: false;/' model/counter.m > $(MODEL_DIR)/selftest/counter_forward.m
	@! cmp -s model/counter.m $(MODEL_DIR)/selftest/counter_forward.m || { echo "model selftest: FAIL, bypass switch not found"; exit 1; }
	@$(MODEL_RUN) counter_forward $(MODEL_DIR)/selftest/counter_forward.m $(MODEL_DIR)/selftest \
	  "counters equal the reference once the pipeline is empty"
