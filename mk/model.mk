PYTHON ?= python3

.PHONY: cases model-test

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py -v

# release 1.1: the patched model's tests, and its cases generated again must equal the patched ones
model-test-eco: $(ECO_SRC)/applied
	cd $(ECO_SRC) && $(PYTHON) model/test_model.py -v
	rm -rf $(ECO_DIR)/cases_committed && cp -r $(ECO_SRC)/tests/cases $(ECO_DIR)/cases_committed
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py
	diff -r $(ECO_DIR)/cases_committed $(ECO_SRC)/tests/cases

.PHONY: model-test-eco
