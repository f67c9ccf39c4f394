VECTOR_CASES := $(BUILD)/model/vectors

vectors:
	cd model && PYTHONDONTWRITEBYTECODE=1 OPENBLAS_NUM_THREADS=1 python3 -m unittest -q
	cd model && PYTHONDONTWRITEBYTECODE=1 OPENBLAS_NUM_THREADS=1 python3 make_vectors.py ../tests/cases

vectors-check:
	rm -rf $(VECTOR_CASES)
	mkdir -p $(VECTOR_CASES)
	cd model && PYTHONDONTWRITEBYTECODE=1 OPENBLAS_NUM_THREADS=1 python3 -m unittest -q
	cd model && PYTHONDONTWRITEBYTECODE=1 OPENBLAS_NUM_THREADS=1 python3 make_vectors.py $(abspath $(VECTOR_CASES))
	diff -r -x README.rst -x revisions $(VECTOR_CASES) tests/cases

.PHONY: vectors vectors-check
