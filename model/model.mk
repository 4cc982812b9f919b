# Reference model targets

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_PYTHON ?= python3
CASES_DIR := $(MODEL_DIR)/../tests/cases/small

.PHONY: rate cases

# regenerate the sustained-rate table, then sweep with the design's row count
rate:
	$(MODEL_PYTHON) $(MODEL_DIR)/cycle_model.py --output $(MODEL_DIR)/sustained_rate.rst
	$(MODEL_PYTHON) $(MODEL_DIR)/cycle_model.py --row-edge earlier

# regenerate the small bit-exact case
cases:
	$(MODEL_PYTHON) $(MODEL_DIR)/make_cases.py --output $(CASES_DIR)
