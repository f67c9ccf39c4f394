# whole sign-off of every level from a clean checkout, then the project's own checks

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS ?= 4
# --record renews runs/signoff.csv from a whole run; CI never records
SIGNOFF_RECORD ?=

# The lane goes first and alone, because the top's levels check reads the
# lane's report, and only one whole run may go at a time. The order is that
# of SIGNOFF_PARTS below, each part a make of its own, so that no part
# starts another's sign-off again.
signoff-lane: $(LANE_OUT)/final.gds $(LANE_FINAL_VIEW_FILES)
	signoff run -j $(SIGNOFF_JOBS) signoff/dlbp_lane.toml --out $(SIGNOFF_OUT)/lane_whole $(SIGNOFF_RECORD)

signoff-top: $(TOP_OUT)/final.gds
	signoff run -j $(SIGNOFF_JOBS) signoff/dlbp_top.toml --out $(SIGNOFF_OUT)/top_whole $(SIGNOFF_RECORD)

# revision B, from the same frozen netlist and lane
signoff-top-b:
	$(MAKE) --no-print-directory gds-top-b
	signoff run -j $(SIGNOFF_JOBS) signoff/dlbp_top_b.toml --out $(SIGNOFF_OUT)/top_b_whole $(SIGNOFF_RECORD)

# scan chains of the final netlists, each level on its own copies
scan-sim-final: $(CHECK_CELLS) $(LANE_OUT)/final.odb $(TOP_OUT)/final.odb
	@rm -rf $(CHECKS_DIR)/scan_lane_final $(CHECKS_DIR)/scan_top_final
	@mkdir -p $(CHECKS_DIR)/scan_lane_final $(CHECKS_DIR)/scan_top_final
	@cp $(LANE_OUT)/final.v $(CHECKS_DIR)/scan_lane_final/dlbp_lane.v
	@cp $(LANE_OUT)/scan_chains.txt $(CHECKS_DIR)/scan_lane_final/dlbp_lane_chains.txt
	@$(call scan_check,$(CHECKS_DIR)/scan_lane_final,dlbp_lane,dlbp_lane)
	@cp $(LANE_OUT)/final.v $(CHECKS_DIR)/scan_top_final/dlbp_lane.v
	@cp $(LANE_OUT)/scan_chains.txt $(CHECKS_DIR)/scan_top_final/dlbp_lane_chains.txt
	@cp $(TOP_OUT)/final.v $(CHECKS_DIR)/scan_top_final/dlbp_top.v
	@cp $(TOP_OUT)/scan_chains.txt $(CHECKS_DIR)/scan_top_final/dlbp_top_chains.txt
	@$(call scan_check,$(CHECKS_DIR)/scan_top_final,dlbp_top,dlbp_lane dlbp_top)

# SLVT cells of each level's final netlist, fill and taps left out
SLVT_MAX_PCT ?= 32
slvt-final: $(LANE_OUT)/final.odb $(TOP_OUT)/final.odb
	@for netlist in $(LANE_OUT)/final.v $(TOP_OUT)/final.v; do \
	  awk -v most=$(SLVT_MAX_PCT) -v name=$$netlist \
	    '$$1 ~ /_ASAP7_75t_(R|L|SL)$$/ { cells++; if ($$1 ~ /_SL$$/) slvt++ } \
	     END { if (cells == 0) { print name ": no cells read"; exit 1 } \
	           share = 100.0 * slvt / cells; printf "%s: SLVT %d of %d cells, %.1f%%\n", name, slvt, cells, share; \
	           if (share > most) { print name ": SLVT share over " most "%"; exit 1 } }' $$netlist || exit 1; \
	done

# Every part runs even when an earlier one fails, and the target fails at the
# end if any did; the whole-hierarchy timing of each revision reads the
# sign-off command's own netlists and parasitics.
SIGNOFF_PARTS := signoff-lane signoff-top signoff-top-b check-revisions check-floorplan scan-sim-final scan-sim-final-b \
  slvt-final slvt-final-b xcheck xcheck-final xcheck-final-b xcheck-final-fault
signoff:
	@failed=""; \
	for part in $(SIGNOFF_PARTS); do \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	$(MAKE) --no-print-directory hier-timing HIER_LANE_SIGNOFF=$(SIGNOFF_OUT)/lane_whole HIER_TOP_SIGNOFF=$(SIGNOFF_OUT)/top_whole \
	  || failed="$$failed hier-timing"; \
	$(MAKE) --no-print-directory hier-timing HIER_OUT=$(FLOW_OUT)/hier_timing_b HIER_LANE_SIGNOFF=$(SIGNOFF_OUT)/lane_whole \
	  HIER_TOP_SIGNOFF=$(SIGNOFF_OUT)/top_b_whole || failed="$$failed hier-timing-b"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and check passed"

.PHONY: signoff signoff-lane signoff-top signoff-top-b scan-sim-final slvt-final xcheck-final-b

# reset X check of revision B's final netlist
xcheck-final-b:
	$(MAKE) --no-print-directory xcheck-final XCHECK_TOP_FLOW=$(TOP_B_OUT) XCHECK_FINAL_DIR=$(CHECKS_DIR)/xcheck_final_b

# feed points of the top's supplies under the package bumps, from the top's
# final DEF; the file is committed, and this rewrites it after a floorplan change
bumps: $(TOP_OUT)/final.odb
	python3 flow/bumps.py $(TOP_OUT)/final.def signoff/dlbp_top_bumps.toml \
	  --die $$(awk '/^die_um/ {print $$2, $$3}' $(TOP_OUT)/final_summary.txt)

.PHONY: bumps
