# Reference model targets

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_PYTHON ?= python3
MODEL_RUN := PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON)

.PHONY: cases model-check

cases:
	$(MODEL_RUN) $(MODEL_DIR)/gen_cases.py --output $(MODEL_DIR)/../tests/cases

# The echo study takes about 15 s, the acquisition study about 35 s on four processes and the
# phase walk about 45 s on three
model-check:
	$(MODEL_RUN) -m pytest -v -p no:cacheprovider $(MODEL_DIR)
	$(MODEL_RUN) $(MODEL_DIR)/echo_study.py
	$(MODEL_RUN) $(MODEL_DIR)/acquisition_study.py
	$(MODEL_RUN) $(MODEL_DIR)/phase_walk_study.py
