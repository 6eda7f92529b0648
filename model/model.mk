# Bit-true model self-test and test case generation

MODEL_PYTHON ?= python3
MODEL_CASES := tests/cases
MODEL_SCRATCH := build/model/cases

.PHONY: model model-check

model:
	$(MODEL_PYTHON) model/dsr_model.py
	$(MODEL_PYTHON) model/gen_cases.py --out $(MODEL_CASES)

# Regenerates into the build tree and compares, so stale committed cases are caught
model-check:
	$(MODEL_PYTHON) model/dsr_model.py
	$(MODEL_PYTHON) model/gen_cases.py --out $(MODEL_SCRATCH)
	@for file in $(MODEL_SCRATCH)/*.hex; do \
		cmp -s $$file $(MODEL_CASES)/$${file##*/} || { echo "stale: $(MODEL_CASES)/$${file##*/}"; exit 1; }; \
	done
	@echo "test cases match the model"
