# ----------------------------------------------------------------------
# model.mk  reference model tests and directed vectors
# ----------------------------------------------------------------------

MODEL_DIR ?= model

# No bytecode is written, so that a run leaves nothing behind in model/.
MODEL_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3

.PHONY: vectors model-test

# Four-lane files into tests/cases, two-lane files into tests/cases/2lane
vectors:
	$(MODEL_PYTHON) $(MODEL_DIR)/make_vectors.py --lanes 4
	$(MODEL_PYTHON) $(MODEL_DIR)/make_vectors.py --lanes 2

model-test:
	$(MODEL_PYTHON) -m pytest $(MODEL_DIR) -p no:cacheprovider -q
