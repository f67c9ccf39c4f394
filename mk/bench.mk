BENCH_DIR := $(BUILD)/tb
BENCH_THREADS ?= 2
BENCH_PERIOD_NS ?= 1
BENCH_SEED ?= 1

BENCH_RTL := rtl/common/dlbp_pkg.sv \
             $(filter-out rtl/common/dlbp_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
             $(sort $(wildcard rtl/macros/*.sv rtl/lane/*.sv rtl/top/*.sv))
BENCH_SOURCES := tb/stream_check.sv tb/dlbp_tb.sv

# the kit has no simulation model of its low-Vt clock gate, so the bench
# builds a behavioural one; sign-off brings its own cell models
BENCH_CELLS := $(BENCH_DIR)/cells/ICGx1_ASAP7_75t_L.sv

$(BENCH_CELLS):
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable_latch;' \
	  '  always_latch if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

$(BENCH_DIR)/files.f: $(BENCH_CELLS) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SOURCES) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(BENCH_DIR)/obj/Vdlbp_tb: $(BENCH_DIR)/files.f $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SOURCES)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique \
	  --top-module dlbp_tb -Mdir $(BENCH_DIR)/obj -o Vdlbp_tb -f $(BENCH_DIR)/files.f \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# a run passes when it exits 0, reports no error and its last own line is BENCH PASS
bench: $(BENCH_DIR)/obj/Vdlbp_tb
	@mkdir -p $(BENCH_DIR)/logs
	@passed=0; failed=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed 's/+verilator+[^ ]*//g; s/^ *+//; s/ *$$//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/Vdlbp_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; rc=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -1); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '%Error\|BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); printf 'PASS  %-32s %6.1f s\n' "$$name" $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL  %-32s %6.1f s  %s\n' "$$name" $$seconds $$log; \
	    grep -m 3 '^ERROR' $$log | sed 's/^/      /'; \
	  fi; \
	done < tb/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-4state: $(BENCH_DIR)/files.f
	@mkdir -p $(BENCH_DIR)/4state-logs
	@passed=0; failed=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed 's/+verilator+[^ ]*//g; s/^ *+//; s/ *$$//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/4state-logs/$$name.log; \
	  start=""; case "$$args" in *+verilator+rand+reset+2*) start="$(SIM_RANDOM_START)";; esac; \
	  $(call simulate,$(BENCH_DIR)/files.f,$$start,$$args +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "PASS  $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$name  $$log"; \
	    grep -m 3 '^ERROR' $$log | sed 's/^/      /'; \
	  fi; \
	done < tb/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: bench bench-4state FORCE
FORCE:
