MODEL_BUILD := $(abspath $(BUILD))/model
MURPHI_MODELS := messages pipeline
RUMUR_CFLAGS := -O2 -mcx16

# the first versions must still fail, or the checks have stopped looking
MURPHI_FIRST_VERSIONS := messages:LANE_CHOOSES_VICTIM pipeline:BYPASS_COMPARES_CONTEXT

model:
	command -v rumur
	mkdir -p $(MODEL_BUILD)
	cd model && PYTHONDONTWRITEBYTECODE=1 OPENBLAS_NUM_THREADS=1 python3 -m unittest -q
	set -e; cd $(MODEL_BUILD); for name in $(MURPHI_MODELS); do \
	  rumur --threads 2 --output $$name.c $(CURDIR)/model/murphi/$$name.m; \
	  gcc $(RUMUR_CFLAGS) -o $$name $$name.c -lpthread; \
	  timeout 300 ./$$name > $$name.log 2>&1 || { tail -40 $$name.log; exit 1; }; \
	  grep -q "No error found" $$name.log; \
	  grep -A2 "State Space Explored" $$name.log | tail -1; \
	done
	set -e; cd $(MODEL_BUILD); for item in $(MURPHI_FIRST_VERSIONS); do \
	  name=$${item%%:*}; switch=$${item#*:}; \
	  sed "s/$$switch: [a-z]*;/$$switch: $$(grep -q "$$switch: true" $(CURDIR)/model/murphi/$$name.m && echo false || echo true);/" \
	    $(CURDIR)/model/murphi/$$name.m > $${name}_first.m; \
	  rumur --threads 2 --output $${name}_first.c $${name}_first.m; \
	  gcc $(RUMUR_CFLAGS) -o $${name}_first $${name}_first.c -lpthread; \
	  if timeout 300 ./$${name}_first > $${name}_first.log 2>&1; then echo "$${name}_first: no error found"; exit 1; fi; \
	  grep -q "error(s) found" $${name}_first.log; \
	  echo "$${name}_first: $$(grep -A2 'error trace for' $${name}_first.log | tail -1)"; \
	done

.PHONY: model
