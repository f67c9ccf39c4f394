# revision B of the top: the frozen netlist placed and routed again on the
# outline whose north strip is cut, in a folder of its own

TOP_B_OUT := $(FLOW_OUT)/dlbp_top_b
REVISION_A_OUT ?= $(FLOW_OUT)/dlbp_top
TOP_B_THREADS ?= $(TOP_THREADS)
# the router still lowers revision B's markers after its third call, so it gets six
TOP_B_ROUTE_CALLS ?= 6

# The revision's own ECO round: outputs padded to this hold slack (ps) in flat
# timing of the hierarchy at these corners, a latest clock branch pulled when
# it stands this far (ps) after the next, and ground straps on M8 from the west
# edge to the first column of VSS bumps (40 um, with its 16 um pad), in um.
# The round times the flow's own extraction, on which B23's mapper outputs
# read 9 to 11 ps more hold slack at FF than on sign-off's (H19), and flat
# timing's choice of reference register moved the outputs left unpadded by
# 7 ps in a first trial at 20 ps (B24), hence 30 ps.
TOP_ECO_B_FLAT_HOLD_TARGET ?= 30
TOP_ECO_B_FLAT_CORNERS ?= ff tt
TOP_ECO_B_PULL_GAP ?= 5
TOP_ECO_B_GROUND_STRAP_END ?= 46

ifeq ($(TOP_REVISION),B)
ifeq ($(abspath $(TOP_OUT)),$(abspath $(REVISION_A_OUT)))
$(error revision B is built in $(TOP_B_OUT), never in revision A's $(TOP_OUT))
endif
endif

top_b = $(MAKE) --no-print-directory TOP_REVISION=B TOP_OUT=$(TOP_B_OUT) TOP_ROUTE_OUT=$(TOP_B_OUT) \
  TOP_THREADS=$(TOP_B_THREADS) GROUTE_THREADS=$(TOP_B_THREADS) TOP_ROUTE_THREADS=$(TOP_B_THREADS) \
  TOP_ROUTE_CALLS=$(TOP_B_ROUTE_CALLS) TOP_CHAIN_ORDER=$(REVISION_A_OUT)/scan_chains.txt $(1)

# revision B stitches revision A's scan chains, so revision A is placed first
place-top-b groute-top-b route-top-b gds-top-b: $(REVISION_A_OUT)/place.odb

place-top-b:
	$(call top_b,place-top)
groute-top-b:
	$(call top_b,groute-top)
route-top-b:
	$(call top_b,route-top)
gds-top-b:
	$(call top_b,gds-top)

# scan chains and SLVT share of revision B's final netlist, with checks folders of its own
scan-sim-final-b:
	$(call top_b,scan-sim-final CHECKS_DIR=$(CHECKS_DIR)/revision_b)
slvt-final-b:
	$(call top_b,slvt-final)

# feed points of the bumps on revision B's outline
bumps-b:
	python3 flow/bumps.py $(TOP_B_OUT)/final.def signoff/dlbp_top_b_bumps.toml \
	  --die $$(awk '/^die_um/ {print $$2, $$3}' $(TOP_B_OUT)/final_summary.txt)

# both revisions' final layouts against each other
REVISION_CELL ?= dlbp_lane
check-revisions:
	python3 flow/check_revisions.py --def $(REVISION_A_OUT)/final.def $(TOP_B_OUT)/final.def \
	  --gds $(REVISION_A_OUT)/final.gds $(TOP_B_OUT)/final.gds --cell $(REVISION_CELL) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)'

# the check itself, on hand-written layouts with one fault each; every fault
# must fail it and the good pair must pass
REVISION_CASES := tests/cases/revisions
REVISION_GDS_CASES := $(BUILD)/checks/revisions
check_revisions_case = python3 flow/check_revisions.py --def $(REVISION_CASES)/a.def $(1) \
  --gds $(REVISION_GDS_CASES)/a.gds $(2) --allow-empty '$(GDS_ALLOW_EMPTY)'

check-revisions-faults:
	@rm -rf $(REVISION_GDS_CASES)
	@python3 $(REVISION_CASES)/gds_cases.py $(REVISION_GDS_CASES)
	@$(call check_revisions_case,$(REVISION_CASES)/b.def,$(REVISION_GDS_CASES)/b.gds) > $(REVISION_GDS_CASES)/good.log \
	  || { cat $(REVISION_GDS_CASES)/good.log; echo "check-revisions-faults: the good pair failed"; exit 1; }
	@for fault in $(REVISION_CASES)/b_*.def $(REVISION_GDS_CASES)/b_*.gds; do \
	  case $$fault in *.def) layouts="$$fault $(REVISION_GDS_CASES)/b.gds" ;; *) layouts="$(REVISION_CASES)/b.def $$fault" ;; esac; \
	  if $(call check_revisions_case,$${layouts% *},$${layouts#* }) > $(REVISION_GDS_CASES)/fault.log; then \
	    cat $(REVISION_GDS_CASES)/fault.log; echo "check-revisions-faults: $$fault passed"; exit 1; fi; \
	  echo "$$fault: $$(grep -m1 -E '^(fault|revision compare: cannot)' $(REVISION_GDS_CASES)/fault.log)"; \
	done
	@echo "check-revisions-faults: the good pair passed and every fault failed"

.PHONY: place-top-b groute-top-b route-top-b gds-top-b scan-sim-final-b slvt-final-b bumps-b check-revisions check-revisions-faults
