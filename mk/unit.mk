# unit testbenches of the lane's and the top's parts, each run from several seeds;
# a run passes when it exits cleanly, prints PASS and reports no error

UNIT_DIR := $(BUILD)/unit
UNIT_BENCHES := $(filter-out top_common,$(basename $(notdir $(wildcard tests/unit/*.f))))
UNIT_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
UNIT_SECONDS ?= 300

unit:
	@mkdir -p $(UNIT_DIR)
	@failed=""; \
	for bench in $(UNIT_BENCHES); do \
	  top=$$(grep -o 'tests/unit/[a-z_]*_tb\.sv' tests/unit/$$bench.f | tail -1 | sed 's|.*/||; s|\.sv$$||'); \
	  rm -rf $(UNIT_DIR)/$$bench; \
	  if ! verilator --binary --timing -Wno-fatal -f tests/unit/$$bench.f --top-module $$top \
	      -Mdir $(UNIT_DIR)/$$bench -o sim -j 4 > $(UNIT_DIR)/$$bench.build.log 2>&1; then \
	    echo "$$bench: FAIL, the build stopped ($(UNIT_DIR)/$$bench.build.log)"; failed="$$failed $$bench"; continue; \
	  fi; \
	  for seed in $(UNIT_SEEDS); do \
	    log=$(UNIT_DIR)/$$bench.seed$$seed.log; \
	    timeout $(UNIT_SECONDS) $(UNIT_DIR)/$$bench/sim +seed=$$seed +verilator+error+limit+100 > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^PASS' $$log && ! grep -q '%Error' $$log; then \
	      echo "$$bench seed $$seed: pass"; \
	    else \
	      echo "$$bench seed $$seed: FAIL, exit $$status, $$(grep -m1 '%Error' $$log | cut -c1-120) ($$log)"; \
	      failed="$$failed $$bench/$$seed"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "unit: failed:$$failed"; exit 1; fi; \
	echo "unit: every bench passed from every seed"

.PHONY: unit
