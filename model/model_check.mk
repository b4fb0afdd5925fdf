# REFERENCE MODEL CHECK
MODEL_PYTHON ?= python3 -B
MODEL_CASES = $(wildcard tests/cases/*.json)

.PHONY: model-check
model-check:
	$(MODEL_PYTHON) model/hmb_model.py --self-test
	$(MODEL_PYTHON) model/hmb_model.py --crc-vectors | diff -u tests/cases/crc_vectors.txt -
	$(MODEL_PYTHON) model/run_case.py $(MODEL_CASES)
