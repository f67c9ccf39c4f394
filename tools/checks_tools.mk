CHECKS_THREADS ?= 2

# shift simulation of a netlist: file list $(1), work folder $(2), more options and plusargs $(3)
define simulate_scan
poppy sim -f $(1) --top scan_shift_tb -nospecify --threads $(CHECKS_THREADS) --cache $(2)/cache $(3) > $(2)/sim.log 2>&1
endef

# four-state simulation of the rtl from unknown registers: file list $(1), work folder $(2)
define simulate_xcheck
poppy sim -f $(1) --top xcheck_tb -nospecify --threads $(CHECKS_THREADS) --cache $(2)/cache > $(2)/sim.log 2>&1
endef
