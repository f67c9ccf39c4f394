# flat timing, clock insertion delay and skew of the top with its four lanes

HIER_OUT ?= $(FLOW_OUT)/hier_timing
HIER_MODES ?= func shift
HIER_CORNERS ?= ss tt ff
HIER_JOBS ?= 3
HIER_THREADS ?= 1
HIER_MAX_SKEW ?= clk:ss=60

# Each level's netlist and parasitics, from its last stage. The kit has one set
# of extraction rules, so one SPEF a level serves every corner.
HIER_LANE_NETLIST ?= $(LANE_OUT)/final.v
HIER_LANE_SPEF ?= $(LANE_OUT)/final.spef
HIER_TOP_NETLIST ?= $(TOP_ROUTE_OUT)/final.v
HIER_TOP_SPEF ?= $(TOP_ROUTE_OUT)/final.spef

# Output folders of the sign-off command, one a level. When given, they take
# the place of the files above, with the parasitics of each corner.
HIER_LANE_SIGNOFF ?=
HIER_TOP_SIGNOFF ?=

hier_mode = $(word 1,$(subst _, ,$(1)))
hier_at = $(word 2,$(subst _, ,$(1)))
hier_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
hier_netlist = $(abspath $(if $(HIER_$(1)_SIGNOFF),$(HIER_$(1)_SIGNOFF)/layout/final.v,$(HIER_$(1)_NETLIST)))
hier_spef = $(abspath $(if $(HIER_$(1)_SIGNOFF),$(HIER_$(1)_SIGNOFF)/parasitics/$(call hier_corner,$(2)).spef,$(HIER_$(1)_SPEF)))
HIER_SUMMARIES := $(foreach mode,$(HIER_MODES),$(foreach corner,$(HIER_CORNERS),$(HIER_OUT)/$(mode)_$(corner)/summary.txt))

# one session a mode and corner, in folder MODE_CORNER
$(HIER_SUMMARIES): $(HIER_OUT)/%/summary.txt:
	$(if $(PNR),,$(error PNR, the place-and-route command, is not set; tools/ names it))
	@mkdir -p $(@D)
	@rm -f $@
	@cd $(@D) && $(call flow_env,$(@D)) THREADS=$(HIER_THREADS) SDC=$(abspath $(TOP_SDC)) \
	  SIGNOFF_MODE=$(call hier_mode,$*) CORNER=$(call hier_corner,$(call hier_at,$*)) \
	  LANE_NETLIST=$(call hier_netlist,LANE) LANE_SPEF=$(call hier_spef,LANE,$(call hier_at,$*)) \
	  TOP_NETLIST=$(call hier_netlist,TOP) TOP_SPEF=$(call hier_spef,TOP,$(call hier_at,$*)) \
	  $(PNR) $(CURDIR)/flow/hier_timing.tcl > hier_timing.log 2>&1 \
	  || { tail -20 hier_timing.log; echo "hier timing $*: the session failed"; exit 1; }
	@echo "hier timing $*: done"

hier-sessions: $(HIER_SUMMARIES)

# Every session runs again, at most HIER_JOBS at once, and the check reads
# what they left even when one of them failed.
hier-timing:
	rm -f $(HIER_SUMMARIES)
	@$(MAKE) --no-print-directory -k -j $(HIER_JOBS) hier-sessions; sessions=$$?; \
	python3 flow/check_hier.py $(HIER_OUT) --modes $(HIER_MODES) --corners $(HIER_CORNERS) \
	  --max-skew $(HIER_MAX_SKEW); checked=$$?; \
	[ $$sessions -eq 0 ] && [ $$checked -eq 0 ]

# Wires of a top that has only been placed or globally routed, estimated from
# its DEF, for HIER_TOP_SPEF.
HIER_TOP_DEF ?= $(TOP_ROUTE_OUT)/top_groute.def
HIER_TOP_ESTIMATE ?= $(HIER_OUT)/top_estimate.spef

hier-top-estimate:
	$(if $(PNR),,$(error PNR, the place-and-route command, is not set; tools/ names it))
	mkdir -p $(HIER_OUT)
	cd $(HIER_OUT) && $(call flow_env,$(HIER_OUT)) THREADS=$(HIER_THREADS) BLOCK_LEFS=$(abspath $(LANE_OUT)/dlbp_lane.lef) \
	  ESTIMATE_DEF=$(abspath $(HIER_TOP_DEF)) ESTIMATE_SPEF=$(abspath $(HIER_TOP_ESTIMATE)) \
	  $(PNR) $(CURDIR)/flow/hier_timing.tcl > top_estimate.log 2>&1 || { tail -20 top_estimate.log; exit 1; }

# The check itself, on copies of the func SS summary. The base copy has every
# slack made positive and must pass. One copy with a lane's boundary slack made
# negative, one without the skew of clk and one with two loaded drivers
# lacking parasitics must each fail, for that alone.
HIER_FAULT_OUT := $(HIER_OUT)/check_fault
hier_fault_check = python3 flow/check_hier.py $(HIER_FAULT_OUT)/$(1) --modes func --corners ss --max-skew clk:ss=100000 \
  > $(HIER_FAULT_OUT)/$(1).log

hier-check-fault:
	@test -f $(HIER_OUT)/func_ss/summary.txt || { echo "hier-check-fault: no summary in $(HIER_OUT); run hier-timing first"; exit 1; }
	@rm -rf $(HIER_FAULT_OUT)
	@mkdir -p $(HIER_FAULT_OUT)/base/func_ss $(HIER_FAULT_OUT)/negative/func_ss $(HIER_FAULT_OUT)/missing/func_ss \
	  $(HIER_FAULT_OUT)/unannotated/func_ss
	@sed -E 's/ -([0-9.]+)$$/ \1/' $(HIER_OUT)/func_ss/summary.txt > $(HIER_FAULT_OUT)/base/func_ss/summary.txt
	@sed -E 's/^(u_lane2_out_setup_ps) .*/\1 -12.5/' $(HIER_FAULT_OUT)/base/func_ss/summary.txt > $(HIER_FAULT_OUT)/negative/func_ss/summary.txt
	@sed -E '/^clk_skew_ps /d' $(HIER_FAULT_OUT)/base/func_ss/summary.txt > $(HIER_FAULT_OUT)/missing/func_ss/summary.txt
	@sed -E 's/^(unannotated_loaded_drivers) .*/\1 2/' $(HIER_FAULT_OUT)/base/func_ss/summary.txt > $(HIER_FAULT_OUT)/unannotated/func_ss/summary.txt
	@$(call hier_fault_check,base) || { cat $(HIER_FAULT_OUT)/base.log; echo "hier-check-fault: the base summary failed"; exit 1; }
	@! $(call hier_fault_check,negative) || { echo "hier-check-fault: the negative slack passed"; exit 1; }
	@! $(call hier_fault_check,missing) || { echo "hier-check-fault: the missing skew passed"; exit 1; }
	@! $(call hier_fault_check,unannotated) || { echo "hier-check-fault: the unannotated loads passed"; exit 1; }
	@grep '^FAIL' $(HIER_FAULT_OUT)/negative.log $(HIER_FAULT_OUT)/missing.log $(HIER_FAULT_OUT)/unannotated.log
	@[ "$$(grep '^FAIL' $(HIER_FAULT_OUT)/negative.log)" = "FAIL func ss: u_lane2_out_setup_ps -12.5 ps" ] \
	  || { echo "hier-check-fault: the negative summary did not fail on its slack alone"; exit 1; }
	@[ "$$(grep '^FAIL' $(HIER_FAULT_OUT)/missing.log)" = "FAIL $(HIER_FAULT_OUT)/missing/func_ss/summary.txt: clk_skew_ps missing" ] \
	  || { echo "hier-check-fault: the missing summary did not fail on its skew alone"; exit 1; }
	@[ "$$(grep '^FAIL' $(HIER_FAULT_OUT)/unannotated.log)" = "FAIL func ss: 2 drivers with loads have no parasitics" ] \
	  || { echo "hier-check-fault: the unannotated summary did not fail on its loads alone"; exit 1; }
	@echo "hier-check-fault: every bad summary fails as it should"

.PHONY: hier-sessions hier-timing hier-top-estimate hier-check-fault

