# ----------------------------------------------------------------------
# model.mk  reference model tests and directed vectors
# ----------------------------------------------------------------------

MODEL_DIR ?= model

# No bytecode is written, so that a run leaves nothing behind in model/.
MODEL_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3

.PHONY: vectors model-test

vectors:
	$(MODEL_PYTHON) $(MODEL_DIR)/make_vectors.py

model-test:
	$(MODEL_PYTHON) -m pytest $(MODEL_DIR) -p no:cacheprovider -q
