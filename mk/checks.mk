include tools/checks_tools.mk

CHECKS_DIR := $(BUILD)/checks
KIT_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELLS := $(CHECKS_DIR)/cells/cells.v
CHECK_MACROS := $(sort $(wildcard rtl/macros/*.sv))
SCAN_LANE_FLOW ?= $(BUILD)/flow/dlbp_lane
SCAN_TOP_FLOW ?= $(BUILD)/flow/dlbp_top

# the kit models one flavour only, so the others are built from it
$(CHECK_CELLS): tests/scan/cell_models.py
	@mkdir -p $(@D)
	python3 tests/scan/cell_models.py $(KIT_CELL_MODELS) $@

# shift check in folder $(1) of top $(2), with the netlist and chain file of each
# level in $(3) copied there as LEVEL.v and LEVEL_chains.txt
define scan_check
python3 tests/scan/trace_chains.py --cells $(CHECK_CELLS) --top $(2) --expect $(1)/expect.txt \
  --harness $(1)/harness.sv $(foreach level,$(3),--netlist $(1)/$(level).v --chains $(level)=$(1)/$(level)_chains.txt) \
  > $(1)/trace.log; traced=$$?; \
grep -v ' ok$$' $(1)/trace.log; \
printf '%s\n' $(abspath $(CHECK_CELLS) $(CHECK_MACROS) $(foreach level,$(3),$(1)/$(level).v) \
  $(1)/harness.sv tests/scan/scan_shift_tb.sv) > $(1)/files.f; \
start=$$(date +%s.%N); \
$(call simulate_scan,$(1)/files.f,$(1),-GCHAINS=$$(wc -l < $(1)/expect.txt) +expect=$(abspath $(1)/expect.txt)); simulated=$$?; \
grep -E '^(ERROR|chain )' $(1)/sim.log | head -60; \
grep -E '^[0-9]+ passed|^shift cycles' $(1)/sim.log; \
printf 'simulation %.1f s, log %s\n' $$(echo "$$(date +%s.%N) - $$start" | bc) $(1)/sim.log; \
if [ $$traced -eq 0 ] && [ $$simulated -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(1)/sim.log; then \
  echo "scan shift $(2): pass"; else echo "scan shift $(2): FAIL"; exit 1; fi
endef

# the flow's files are rebuilt under other runs, so each check works on its own copies
scan-sim-lane: $(CHECK_CELLS)
	@rm -rf $(CHECKS_DIR)/scan_lane && mkdir -p $(CHECKS_DIR)/scan_lane
	@cp $(SCAN_LANE_FLOW)/place.v $(CHECKS_DIR)/scan_lane/dlbp_lane.v
	@cp $(SCAN_LANE_FLOW)/scan_chains.txt $(CHECKS_DIR)/scan_lane/dlbp_lane_chains.txt
	@$(call scan_check,$(CHECKS_DIR)/scan_lane,dlbp_lane,dlbp_lane)

scan-sim-top: $(CHECK_CELLS)
	@rm -rf $(CHECKS_DIR)/scan_top && mkdir -p $(CHECKS_DIR)/scan_top
	@cp $(SCAN_LANE_FLOW)/place.v $(CHECKS_DIR)/scan_top/dlbp_lane.v
	@cp $(SCAN_LANE_FLOW)/scan_chains.txt $(CHECKS_DIR)/scan_top/dlbp_lane_chains.txt
	@cp $(SCAN_TOP_FLOW)/place.v $(CHECKS_DIR)/scan_top/dlbp_top.v
	@cp $(SCAN_TOP_FLOW)/scan_chains.txt $(CHECKS_DIR)/scan_top/dlbp_top_chains.txt
	@$(call scan_check,$(CHECKS_DIR)/scan_top,dlbp_top,dlbp_lane dlbp_top)

# the check itself, on a lane whose fourth chain is cut; passes only when chain 3 fails
scan-sim-fault: $(CHECK_CELLS)
	@rm -rf $(CHECKS_DIR)/scan_fault && mkdir -p $(CHECKS_DIR)/scan_fault
	@cp $(SCAN_LANE_FLOW)/scan_chains.txt $(CHECKS_DIR)/scan_fault/dlbp_lane_chains.txt
	@python3 tests/scan/break_chain.py $(SCAN_LANE_FLOW)/place.v $(CHECKS_DIR)/scan_fault/dlbp_lane_chains.txt \
	  $(CHECKS_DIR)/scan_fault/dlbp_lane.v --chain 'scan_in[3]' --position 700
	@if ($(call scan_check,$(CHECKS_DIR)/scan_fault,dlbp_lane,dlbp_lane)); then \
	  echo "scan-sim-fault: the cut chain was not found"; exit 1; fi
	@grep -q '^chain  3 .*FAIL' $(CHECKS_DIR)/scan_fault/sim.log && \
	  [ $$(grep -c '^chain .*FAIL' $(CHECKS_DIR)/scan_fault/sim.log) -eq 1 ] || \
	  { echo "scan-sim-fault: chain 3 alone should fail"; exit 1; }
	@echo "scan-sim-fault: the cut chain fails as it should"

XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_RTL := rtl/common/dlbp_pkg.sv \
              $(filter-out rtl/common/dlbp_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
              $(sort $(wildcard rtl/macros/*.sv rtl/lane/*.sv rtl/top/*.sv))

# reset check in folder $(1) on the sources listed in $(1)/sources.txt
define xcheck_run
printf '%s\n' $(abspath $(CHECK_CELLS)) $$(cat $(1)/sources.txt) $(abspath tests/xcheck/xcheck_tb.sv) > $(1)/files.f; \
start=$$(date +%s.%N); \
$(call simulate_xcheck,$(1)/files.f,$(1)); simulated=$$?; \
grep -E '^(ERROR|unknown|core clock)' $(1)/sim.log | head -40; \
printf 'simulation %.1f s, log %s\n' $$(echo "$$(date +%s.%N) - $$start" | bc) $(1)/sim.log; \
if [ $$simulated -eq 0 ] && grep -q '^XCHECK PASS' $(1)/sim.log; then \
  echo "reset X check: pass"; else echo "reset X check: FAIL"; exit 1; fi
endef

xcheck: $(CHECK_CELLS)
	@rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(abspath $(XCHECK_RTL)) > $(XCHECK_DIR)/sources.txt
	@$(call xcheck_run,$(XCHECK_DIR))

# the check itself on a copy of the rtl with one reset removed: folder $(1), file $(2),
# sed expression $(3), the output that must be reported $(4)
define xcheck_fault
rm -rf $(1) && mkdir -p $(1)/rtl
cp $(XCHECK_RTL) $(1)/rtl/
sed -i "$(3)" $(1)/rtl/$(2)
! cmp -s $(filter %/$(2),$(XCHECK_RTL)) $(1)/rtl/$(2) || { echo "xcheck-fault: no reset removed in $(2)"; exit 1; }
printf '%s\n' $(abspath $(addprefix $(1)/rtl/,$(notdir $(XCHECK_RTL)))) > $(1)/sources.txt
if ($(call xcheck_run,$(1))); then echo "xcheck-fault: the lost reset in $(2) was not found"; exit 1; fi
grep -q '^unknown  $(4) ' $(1)/sim.log || { echo "xcheck-fault: $(4) was not reported"; exit 1; }
echo "xcheck-fault: the lost reset in $(2) fails as it should"
endef

# the m_axis_tvalid flop is unknown only while in reset; the input queue's count
# stays unknown after release, so s_axis_tready does
xcheck-fault: $(CHECK_CELLS)
	@$(call xcheck_fault,$(XCHECK_DIR)_fault_tvalid,out_slice.sv,s/^\( *\)m_axis_tvalid <= 1'b0;/\1m_axis_tvalid <= m_axis_tvalid;/,m_axis_tvalid)
	@$(call xcheck_fault,$(XCHECK_DIR)_fault_count,in_slice.sv,s/^\( *\)count        <= '0;/\1count        <= count;/,s_axis_tready)

# the same check on the final netlists of the lane and the top, where an
# unknown select or enable is not taken as false as it is in the rtl
XCHECK_FINAL_DIR := $(CHECKS_DIR)/xcheck_final
XCHECK_LANE_FLOW ?= $(BUILD)/flow/dlbp_lane
XCHECK_TOP_FLOW ?= $(BUILD)/flow/dlbp_top

define xcheck_netlists
rm -rf $(1) && mkdir -p $(1)
cp $(XCHECK_LANE_FLOW)/final.v $(1)/dlbp_lane.v
cp $(XCHECK_TOP_FLOW)/final.v $(1)/dlbp_top.v
printf '%s\n' $(abspath $(CHECK_MACROS) $(1)/dlbp_lane.v $(1)/dlbp_top.v) > $(1)/sources.txt
endef

xcheck-final: $(CHECK_CELLS)
	@$(call xcheck_netlists,$(XCHECK_FINAL_DIR))
	@$(call xcheck_run,$(XCHECK_FINAL_DIR))

# the check itself on the top's netlist with the m_axis_tvalid flop loading its own output
xcheck-final-fault: $(CHECK_CELLS)
	@$(call xcheck_netlists,$(XCHECK_FINAL_DIR)_fault)
	@python3 tests/xcheck/lose_reset.py $(XCHECK_TOP_FLOW)/final.v $(XCHECK_FINAL_DIR)_fault/dlbp_top.v \
	  --flop 'u_out_slice.m_axis_tvalid$$'
	@if ($(call xcheck_run,$(XCHECK_FINAL_DIR)_fault)); then echo "xcheck-final-fault: the lost reset was not found"; exit 1; fi
	@grep -q '^unknown  m_axis_tvalid ' $(XCHECK_FINAL_DIR)_fault/sim.log || { echo "xcheck-final-fault: m_axis_tvalid was not reported"; exit 1; }
	@echo "xcheck-final-fault: the lost reset fails as it should"

.PHONY: scan-sim-lane scan-sim-top scan-sim-fault xcheck xcheck-fault xcheck-final xcheck-final-fault
