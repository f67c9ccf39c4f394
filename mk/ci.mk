CI_OUT := $(BUILD)/signoff

ci: ci-model ci-function ci-lane ci-checks ci-early
	@echo "ci: every step passed"

# reference model and its committed vectors
ci-model: vectors-check

# lock, design files, every bench run on the rtl, coverage and mutants, both
# levels; coverage and mutants stand open on their pending rows while a bench
# run fails, and count once every run passes
ci-function:
	signoff run signoff/dlbp_lane.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_lane
	signoff run signoff/dlbp_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_top

# the main partition through global placement, held to the floorplan, then proved against the rtl
ci-lane: place-lane check-floorplan-lane check-floorplan-faults-lane equiv-lane-placed

# reset X check, the lane's scan chains and the revision compare's own test
ci-checks: xcheck scan-sim-lane check-revisions-faults

# constraints and taps of each level before routing
ci-early: early-lane early-top

.PHONY: ci ci-model ci-function ci-lane ci-checks ci-early
