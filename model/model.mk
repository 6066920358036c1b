MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: model-test
MODEL_PYTHON ?= python3

# numpy's blas is pinned to four threads on the shared machine
model-test:
	cd $(MODEL_DIR) && PYTHONDONTWRITEBYTECODE=1 OPENBLAS_NUM_THREADS=4 OMP_NUM_THREADS=4 \
		$(MODEL_PYTHON) -m unittest discover -s tests -t . -v
