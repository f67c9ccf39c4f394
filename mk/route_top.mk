# clock trees and global route of the placed top, against the lanes' views

# The hooks of this stage are kept out of the other stages' digests, so that
# adding them does not run the lane and the top's placement again.
TOP_ROUTE_HOOKS := $(wildcard tools/pnr_top_*.tcl)
FLOW_COMMON := $(filter-out $(TOP_ROUTE_HOOKS),$(FLOW_COMMON))

TOP_ROUTE_LAYERS ?= M1-M7
TOP_ROUTE_ADJUST_LAYERS ?= M2-M7
TOP_ROUTE_ADJUSTMENT ?= 0
# M6 under each M8 strap is held back by the share that the via stacks' M6
# landings take (six cuts, 0.44 um of the strap's 1.6 um)
TOP_STRAP_ADJUSTMENT ?= 0.3
TOP_CTS_MAX_SKEW ?= 30
TOP_CTS_GATE_REACH ?= 55
TOP_ROUTE_CORNERS ?= SS FF
# the routed lane's views, which carry its tree and its extracted wires
LANE_VIEW_DIR ?= $(LANE_FINAL_VIEWS)
TOP_ROUTE_OUT ?= $(TOP_OUT)
GROUTE_THREADS ?= $(TOP_THREADS)
TOP_ROUTE_SETTINGS = $(TOP_ROUTE_LAYERS) $(TOP_ROUTE_ADJUST_LAYERS) $(TOP_ROUTE_ADJUSTMENT) $(TOP_STRAP_ADJUSTMENT) $(TOP_CTS_MAX_SKEW) $(TOP_CTS_GATE_REACH) $(TOP_ROUTE_CORNERS) $(SLVT_MAX_PCT)
TOP_VIEW_CORNERS = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(TOP_ROUTE_CORNERS))))
TOP_ROUTE_VIEWS = $(LANE_OUT)/dlbp_lane.lef $(patsubst %,$(LANE_VIEW_DIR)/dlbp_lane_%.lib,$(TOP_VIEW_CORNERS))

$(TOP_ROUTE_OUT)/top_groute.stamp: FORCE $(TOP_OUT)/place.odb $(TOP_ROUTE_VIEWS)
	$(call stamp,$(TOP_OUT)/place.odb $(TOP_SDC) $(TOP_ROUTE_VIEWS) flow/top_groute.tcl flow/top_nets.tcl flow/top_band.tcl $(FLOW_COMMON) $(TOP_ROUTE_HOOKS) $(TOP_LOGIC_HOOKS),$(TOP_ROUTE_SETTINGS))

$(TOP_ROUTE_OUT)/top_groute.odb: $(TOP_ROUTE_OUT)/top_groute.stamp
	$(call run_stage,$(TOP_ROUTE_OUT),top_groute,PLACE_DB=$(abspath $(TOP_OUT)/place.odb) SDC=$(abspath $(TOP_SDC)) ROUTE_LAYERS=$(TOP_ROUTE_LAYERS) \
	  ROUTE_ADJUST_LAYERS=$(TOP_ROUTE_ADJUST_LAYERS) ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) STRAP_ADJUSTMENT=$(TOP_STRAP_ADJUSTMENT) \
	  CORNERS='$(TOP_ROUTE_CORNERS)' CTS_MAX_SKEW=$(TOP_CTS_MAX_SKEW) GATE_REACH=$(TOP_CTS_GATE_REACH) SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	  BLOCK_LEFS=$(abspath $(LANE_OUT)/dlbp_lane.lef) LANE_VIEWS=$(abspath $(LANE_VIEW_DIR)) GROUTE_THREADS=$(GROUTE_THREADS) THREADS=$(TOP_THREADS),top_groute.odb)

groute-top: $(TOP_ROUTE_OUT)/top_groute.odb

.PHONY: groute-top

# setup and hold across the lane boundaries, read flat with the trees of both levels
LANE_TREE_OUT ?= $(LANE_OUT)
TOP_FLAT_OUT ?= $(FLOW_OUT)/top_flat_groute
TOP_FLAT_INPUTS = TOP_NETLIST=$(abspath $(TOP_ROUTE_OUT)/top_groute.v) TOP_DEF=$(abspath $(TOP_ROUTE_OUT)/top_groute.def) \
  LANE_NETLIST=$(abspath $(LANE_TREE_OUT)/groute.v) LANE_DEF=$(abspath $(LANE_TREE_OUT)/groute.def) SDC=$(abspath $(TOP_SDC))

flat-timing-groute: $(TOP_ROUTE_OUT)/top_groute.odb
	mkdir -p $(TOP_FLAT_OUT)
	rm -f $(TOP_FLAT_OUT)/flat_*.spef $(TOP_FLAT_OUT)/flat_timing.rpt $(TOP_FLAT_OUT)/flat_timing_summary.txt
	$(call run_stage,$(TOP_FLAT_OUT),top_flat_timing,$(TOP_FLAT_INPUTS) FLAT_LEVEL=lane,,flat_timing_lane)
	$(call run_stage,$(TOP_FLAT_OUT),top_flat_timing,$(TOP_FLAT_INPUTS) FLAT_LEVEL=top BLOCK_LEFS=$(abspath $(LANE_OUT)/dlbp_lane.lef),,flat_timing_top)
	$(call run_stage,$(TOP_FLAT_OUT),top_flat_timing,$(TOP_FLAT_INPUTS),,flat_timing)
	cat $(TOP_FLAT_OUT)/flat_timing_summary.txt

.PHONY: flat-timing-groute

# Views of the lane written with its clock tree propagated, so that they carry
# its internal latency and the load of its root buffer. Views of the placed
# lane give no latency and the clock pins of every register as the pin's load.
LANE_TREE_VIEWS := $(FLOW_OUT)/top_lane_views
lane_tree_view = cd $(LANE_TREE_VIEWS) && $(call flow_env,$(LANE_TREE_VIEWS)) SDC=$(abspath $(LANE_SDC)) CORNER=$(1) \
  LANE_DB=$(abspath $(LANE_TREE_OUT)/groute.odb) $(PNR) $(CURDIR)/flow/top_lane_views.tcl > top_lane_views_$(1).log 2>&1 \
  || { tail -20 top_lane_views_$(1).log; exit 1; }

lane-tree-views: $(LANE_TREE_OUT)/groute.odb flow/top_lane_views.tcl flow/kit.tcl
	mkdir -p $(LANE_TREE_VIEWS)
	$(call lane_tree_view,SS)
	$(call lane_tree_view,FF)

.PHONY: lane-tree-views

# hold repair on the global routes, then detailed route of the top on M1 to M7;
# it starts only from a global route without overflow and with slack near met.
# Hold repair here stops at its buffer limit 18 to 112 ps short, on the
# encoder stream's pin registers, and the ECO rounds on the routed top finish
# it (run T2: -117.7 ps after route, +14.8 ps after them), so the start
# allows 120 ps. Setup still counts against this bound.
TOP_HOLD_MARGIN ?= 15
TOP_ROUTE_START_SLACK ?= -120
# Hold repair's 13,000 buffers leave up to 47 tracks over in scattered gcells
# even after a route of every net, which the detailed router cleared without
# a violation in run R11; more than that stops the stage.
TOP_ROUTE_START_OVERFLOW ?= 60
TOP_ROUTE_THREADS ?= $(TOP_THREADS)
# the top's own, so that a revision's setting never reaches the lane's stamps
TOP_ROUTE_CALLS ?= $(ROUTE_CALLS)
TOP_DETAIL_SETTINGS = $(TOP_ROUTE_SETTINGS) $(TOP_HOLD_MARGIN) $(TOP_ROUTE_START_SLACK) $(TOP_ROUTE_START_OVERFLOW) $(ROUTE_END_ITER) $(TOP_ROUTE_CALLS) $(ROUTE_CALL_SECONDS)

$(TOP_ROUTE_OUT)/top_route.stamp: FORCE $(TOP_ROUTE_OUT)/top_groute.odb
	$(call stamp,$(TOP_ROUTE_OUT)/top_groute.odb $(TOP_SDC) $(TOP_ROUTE_VIEWS) flow/top_route.tcl flow/top_nets.tcl $(FLOW_COMMON) $(TOP_ROUTE_HOOKS) $(LANE_ROUTE_HOOKS) $(TOP_LOGIC_HOOKS),$(TOP_DETAIL_SETTINGS))

$(TOP_ROUTE_OUT)/top_route.odb: $(TOP_ROUTE_OUT)/top_route.stamp
	$(call run_stage,$(TOP_ROUTE_OUT),top_route,GROUTE_DB=$(abspath $(TOP_ROUTE_OUT)/top_groute.odb) SDC=$(abspath $(TOP_SDC)) \
	  ROUTE_LAYERS=$(TOP_ROUTE_LAYERS) ROUTE_ADJUST_LAYERS=$(TOP_ROUTE_ADJUST_LAYERS) ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) STRAP_ADJUSTMENT=$(TOP_STRAP_ADJUSTMENT) \
	  CORNERS='$(TOP_ROUTE_CORNERS)' HOLD_MARGIN=$(TOP_HOLD_MARGIN) SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	  ROUTE_START_SLACK=$(TOP_ROUTE_START_SLACK) ROUTE_START_OVERFLOW=$(TOP_ROUTE_START_OVERFLOW) ROUTE_END_ITER=$(ROUTE_END_ITER) ROUTE_CALLS=$(TOP_ROUTE_CALLS) \
	  ROUTE_CALL_SECONDS=$(ROUTE_CALL_SECONDS) BLOCK_LEFS=$(abspath $(LANE_OUT)/dlbp_lane.lef) LANE_VIEWS=$(abspath $(LANE_VIEW_DIR)) \
	  GROUTE_THREADS=$(GROUTE_THREADS) THREADS=$(TOP_ROUTE_THREADS),top_route.odb)

route-top: $(TOP_ROUTE_OUT)/top_route.odb

.PHONY: route-top

# ECO on the routed top: clock leaves split and ports buffered, then slew,
# load, setup and hold repaired on the extracted wires, with room for more
# hold buffers than the route stage allows, and only the nets of new, resized
# or moved cells routed again
TOP_ECO_HOLD_MARGIN ?= 15
TOP_ECO_HOLD_BUFFER_PCT ?= 40
# The incremental route runs over the wires that stay, and may leave a few
# gcells over that the detailed router clears; its violation count judges.
TOP_ECO_START_OVERFLOW ?= 10
# The rounds time TT as well, for the clock leaves, whose pin slew is judged
# there against CLOCK_SLEW_LIMIT and split above CLOCK_SPLIT_SLEW.
TOP_ECO_CORNERS ?= SS FF TT
# With the scan controls free, the flow's timer read 48 pins over the 320 ps
# limit at SS where sign-off read 49, and about 10% more than sign-off on the
# scan enable nets (run T2). The margins take 20% on top of that.
TOP_ECO_SLEW_MARGIN ?= 20
TOP_ECO_CAP_MARGIN ?= 20
# the libraries' max_transition, ps, of which the margin is taken
TOP_ECO_SLEW_LIMIT ?= 320
# Sign-off read setup 3 ps worse than the rounds' own timer on the mapper
# stream's ready path after a repair to 0 ps (trial E3); setup is repaired
# with this margin, ps.
TOP_ECO_SETUP_MARGIN ?= 10
# The trim delays the top's early clock branches by whole BUFx2 stages until
# its registers lie within TOP_CLOCK_TRIM_WINDOW ps of the latest, and moves
# each lane to the top's mean. A stage ahead of a lane's leaf moved the lane by
# 24 to 26 ps (late, SS) in trial A18, hence the step. The window leaves room
# for the lanes' own 31 ps under the hierarchy's 60 ps bound. The lane's offset
# is how much later flat timing placed the lanes than the trim's measure (H15).
TOP_CLOCK_TRIM_ROUNDS ?= 4
TOP_CLOCK_TRIM_WINDOW ?= 40
TOP_CLOCK_TRIM_STEP ?= 25
TOP_CLOCK_TRIM_BUFFER ?= BUFx2_ASAP7_75t_R
TOP_CLOCK_TRIM_LANE_OFFSET ?= 10
# Stages ahead of branches came out up to 36% longer than the step in the
# first rounds of A20 and B17, so a branch moves only if its latest register
# stays under the window's top by 1.4 steps a stage. Chains start this far
# (um) outside the lanes.
TOP_CLOCK_TRIM_STEP_SPREAD ?= 1.4
TOP_CLOCK_TRIM_BLOCK_MARGIN ?= 2
TOP_ECO_VIEWS = $(LANE_OUT)/dlbp_lane.lef $(patsubst %,$(LANE_VIEW_DIR)/dlbp_lane_%.lib,$(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(TOP_ECO_CORNERS)))))
TOP_ECO_SETTINGS = $(TOP_DETAIL_SETTINGS) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_HOLD_BUFFER_PCT) $(TOP_ECO_START_OVERFLOW) \
  $(TOP_ECO_CORNERS) $(TOP_ECO_SLEW_LIMIT) $(TOP_ECO_SLEW_MARGIN) $(TOP_ECO_CAP_MARGIN) $(MAX_WIRE_LENGTH) $(CLOCK_SPLIT_SLEW) $(CLOCK_SLEW_LIMIT) $(PORT_BUFFER) $(TOP_ECO_SETUP_MARGIN) \
  $(TOP_CLOCK_TRIM_ROUNDS) $(TOP_CLOCK_TRIM_WINDOW) $(TOP_CLOCK_TRIM_STEP) $(TOP_CLOCK_TRIM_BUFFER) $(TOP_CLOCK_TRIM_LANE_OFFSET) \
  $(TOP_CLOCK_TRIM_STEP_SPREAD) $(TOP_CLOCK_TRIM_BLOCK_MARGIN) $(TOP_ROUTE_START_OVERFLOW)

# round $(1) reads stage $(2) and writes $(1)
define top_eco_round
$$(TOP_ROUTE_OUT)/$(1).stamp: FORCE $$(TOP_ROUTE_OUT)/$(2).odb $$(TOP_ECO_VIEWS) $$(PIN_CONTACTS_TABLE)
	$$(call stamp,$$(TOP_ROUTE_OUT)/$(2).odb $$(TOP_ROUTE_OUT)/$(2).spef $$(TOP_SDC) $$(TOP_ECO_VIEWS) $$(PIN_CONTACTS_TABLE) flow/top_eco.tcl flow/clock_trim.tcl flow/top_nets.tcl flow/eco_steps.tcl flow/pin_contacts.tcl $$(FLOW_COMMON) $$(TOP_ROUTE_HOOKS) $$(LANE_ROUTE_HOOKS) $$(LANE_ACCESS_HOOKS) $$(TOP_LOGIC_HOOKS),$$(TOP_ECO_SETTINGS))

$$(TOP_ROUTE_OUT)/$(1).odb: $$(TOP_ROUTE_OUT)/$(1).stamp
	$$(call run_stage,$$(TOP_ROUTE_OUT),top_eco,ECO_NAME=$(1) ROUTE_DB=$$(abspath $$(TOP_ROUTE_OUT)/$(2).odb) ROUTE_SPEF=$$(abspath $$(TOP_ROUTE_OUT)/$(2).spef) \
	  SDC=$$(abspath $$(TOP_SDC)) ROUTE_LAYERS=$$(TOP_ROUTE_LAYERS) ROUTE_ADJUST_LAYERS=$$(TOP_ROUTE_ADJUST_LAYERS) \
	  ROUTE_ADJUSTMENT=$$(TOP_ROUTE_ADJUSTMENT) STRAP_ADJUSTMENT=$$(TOP_STRAP_ADJUSTMENT) CORNERS='$$(TOP_ECO_CORNERS)' \
	  SETUP_MARGIN=$$(TOP_ECO_SETUP_MARGIN) HOLD_MARGIN=$$(TOP_ECO_HOLD_MARGIN) HOLD_BUFFER_PCT=$$(TOP_ECO_HOLD_BUFFER_PCT) ROUTE_START_OVERFLOW=$$(TOP_ECO_START_OVERFLOW) \
	  SLEW_LIMIT=$$(TOP_ECO_SLEW_LIMIT) SLEW_MARGIN=$$(TOP_ECO_SLEW_MARGIN) CAP_MARGIN=$$(TOP_ECO_CAP_MARGIN) MAX_WIRE_LENGTH=$$(MAX_WIRE_LENGTH) \
	  CLOCK_SPLIT_SLEW=$$(CLOCK_SPLIT_SLEW) CLOCK_SLEW_LIMIT=$$(CLOCK_SLEW_LIMIT) PORT_BUFFER=$$(PORT_BUFFER) \
	  CLOCK_TRIM_ROUNDS=$$(TOP_CLOCK_TRIM_ROUNDS) CLOCK_TRIM_WINDOW=$$(TOP_CLOCK_TRIM_WINDOW) CLOCK_TRIM_STEP=$$(TOP_CLOCK_TRIM_STEP) \
	  CLOCK_TRIM_BUFFER=$$(TOP_CLOCK_TRIM_BUFFER) CLOCK_TRIM_LANE_OFFSET=$$(TOP_CLOCK_TRIM_LANE_OFFSET) \
	  CLOCK_TRIM_STEP_SPREAD=$$(TOP_CLOCK_TRIM_STEP_SPREAD) CLOCK_TRIM_BLOCK_MARGIN=$$(TOP_CLOCK_TRIM_BLOCK_MARGIN) \
	  CLOCK_TRIM_ROUTE_OVERFLOW=$$(TOP_ROUTE_START_OVERFLOW) \
	  SLVT_MAX_PCT=$$(SLVT_MAX_PCT) ROUTE_END_ITER=$$(ROUTE_END_ITER) ROUTE_CALLS=$$(TOP_ROUTE_CALLS) ROUTE_CALL_SECONDS=$$(ROUTE_CALL_SECONDS) \
	  BLOCK_LEFS=$$(abspath $$(LANE_OUT)/dlbp_lane.lef) LANE_VIEWS=$$(abspath $$(LANE_VIEW_DIR)) PIN_CONTACTS=$$(abspath $$(PIN_CONTACTS_TABLE)) \
	  GROUTE_THREADS=$$(GROUTE_THREADS) THREADS=$$(TOP_ROUTE_THREADS),$(1).odb,$(1))
endef

# two rounds: the first takes most of the hold, the second what the first's routes cost
$(eval $(call top_eco_round,top_eco,top_route))
$(eval $(call top_eco_round,top_eco2,top_eco))

eco-top: $(TOP_ROUTE_OUT)/top_eco2.odb

# Revision B's own round after the two: flat timing of the hierarchy on the
# second round's layout gives each output's hold, and the round pads the
# outputs that it finds short, pulls a lone latest clock branch earlier and
# adds ground straps on M8 (settings in mk/revision_b.mk).
ifeq ($(TOP_REVISION),B)
TOP_ECO_B_FLAT := $(TOP_ROUTE_OUT)/top_eco_b_flat
TOP_ECO_B_FLAT_INPUTS = $(TOP_ROUTE_OUT)/top_eco2.v $(TOP_ROUTE_OUT)/top_eco2.spef $(HIER_LANE_NETLIST) $(HIER_LANE_SPEF) $(TOP_SDC) flow/hier_timing.tcl

$(TOP_ROUTE_OUT)/top_eco_b_flat.stamp: FORCE $(TOP_ROUTE_OUT)/top_eco2.odb
	$(call stamp,$(TOP_ECO_B_FLAT_INPUTS),$(TOP_ECO_B_FLAT_CORNERS))

$(TOP_ROUTE_OUT)/top_eco_b_flat.txt: $(TOP_ROUTE_OUT)/top_eco_b_flat.stamp
	rm -rf $(TOP_ECO_B_FLAT)
	$(MAKE) --no-print-directory -j 2 hier-sessions HIER_OUT=$(TOP_ECO_B_FLAT) HIER_MODES=func HIER_CORNERS='$(TOP_ECO_B_FLAT_CORNERS)' \
	  HIER_TOP_NETLIST=$(TOP_ROUTE_OUT)/top_eco2.v HIER_TOP_SPEF=$(TOP_ROUTE_OUT)/top_eco2.spef HIER_LANE_SIGNOFF= HIER_TOP_SIGNOFF=
	for corner in $(TOP_ECO_B_FLAT_CORNERS); do sed "s/^/$$corner /" $(TOP_ECO_B_FLAT)/func_$$corner/ports.txt || exit 1; done > $@.new
	mv $@.new $@

TOP_ECO_B_SETTINGS = $(TOP_ECO_SETTINGS) $(TOP_ECO_B_FLAT_HOLD_TARGET) $(TOP_ECO_B_PULL_GAP) $(TOP_ECO_B_GROUND_STRAP_END)

$(TOP_ROUTE_OUT)/top_eco_b.stamp: FORCE $(TOP_ROUTE_OUT)/top_eco2.odb $(TOP_ROUTE_OUT)/top_eco_b_flat.txt $(TOP_ECO_VIEWS) $(PIN_CONTACTS_TABLE)
	$(call stamp,$(TOP_ROUTE_OUT)/top_eco2.odb $(TOP_ROUTE_OUT)/top_eco2.spef $(TOP_ROUTE_OUT)/top_eco_b_flat.txt $(TOP_SDC) $(TOP_ECO_VIEWS) $(PIN_CONTACTS_TABLE) \
	  flow/top_eco_b.tcl flow/clock_trim.tcl flow/top_nets.tcl flow/eco_steps.tcl flow/pin_contacts.tcl $(FLOW_COMMON) $(TOP_ROUTE_HOOKS) $(LANE_ROUTE_HOOKS) $(TOP_LOGIC_HOOKS),$(TOP_ECO_B_SETTINGS))

$(TOP_ROUTE_OUT)/top_eco_b.odb: $(TOP_ROUTE_OUT)/top_eco_b.stamp
	$(call run_stage,$(TOP_ROUTE_OUT),top_eco_b,ECO_NAME=top_eco_b ROUTE_DB=$(abspath $(TOP_ROUTE_OUT)/top_eco2.odb) ROUTE_SPEF=$(abspath $(TOP_ROUTE_OUT)/top_eco2.spef) \
	  FLAT_PORTS=$(abspath $(TOP_ROUTE_OUT)/top_eco_b_flat.txt) FLAT_HOLD_TARGET=$(TOP_ECO_B_FLAT_HOLD_TARGET) CLOCK_PULL_GAP=$(TOP_ECO_B_PULL_GAP) \
	  GROUND_STRAP_END=$(TOP_ECO_B_GROUND_STRAP_END) SDC=$(abspath $(TOP_SDC)) ROUTE_LAYERS=$(TOP_ROUTE_LAYERS) ROUTE_ADJUST_LAYERS=$(TOP_ROUTE_ADJUST_LAYERS) \
	  ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) STRAP_ADJUSTMENT=$(TOP_STRAP_ADJUSTMENT) CORNERS='$(TOP_ECO_CORNERS)' HOLD_BUFFER_PCT=$(TOP_ECO_HOLD_BUFFER_PCT) \
	  CLOCK_TRIM_WINDOW=$(TOP_CLOCK_TRIM_WINDOW) CLOCK_TRIM_LANE_OFFSET=$(TOP_CLOCK_TRIM_LANE_OFFSET) SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	  ROUTE_END_ITER=$(ROUTE_END_ITER) ROUTE_CALLS=$(TOP_ROUTE_CALLS) ROUTE_CALL_SECONDS=$(ROUTE_CALL_SECONDS) \
	  BLOCK_LEFS=$(abspath $(LANE_OUT)/dlbp_lane.lef) LANE_VIEWS=$(abspath $(LANE_VIEW_DIR)) PIN_CONTACTS=$(abspath $(PIN_CONTACTS_TABLE)) \
	  GROUTE_THREADS=$(GROUTE_THREADS) THREADS=$(TOP_ROUTE_THREADS),top_eco_b.odb)
endif

# final layout of the top after its ECO, and its GDS with the lane's GDS placed
# in each of the four instances
TOP_FINAL_CORNERS ?= SS FF
TOP_FINAL_FROM ?= $(if $(filter B,$(TOP_REVISION)),top_eco_b,top_eco2)

$(TOP_ROUTE_OUT)/final.stamp: FORCE $(TOP_ROUTE_OUT)/$(TOP_FINAL_FROM).odb
	$(call stamp,$(TOP_ROUTE_OUT)/$(TOP_FINAL_FROM).odb $(TOP_SDC) $(TOP_ROUTE_VIEWS) flow/top_final.tcl flow/kit.tcl,$(TOP_FINAL_CORNERS))

$(TOP_ROUTE_OUT)/final.odb: $(TOP_ROUTE_OUT)/final.stamp
	$(call run_stage,$(TOP_ROUTE_OUT),top_final,ROUTE_DB=$(abspath $(TOP_ROUTE_OUT)/$(TOP_FINAL_FROM).odb) SDC=$(abspath $(TOP_SDC)) \
	  CORNERS='$(TOP_FINAL_CORNERS)' BLOCK_LEFS=$(abspath $(LANE_OUT)/dlbp_lane.lef) LANE_VIEWS=$(abspath $(LANE_VIEW_DIR)) THREADS=$(TOP_THREADS),final.odb final.def)
$(TOP_ROUTE_OUT)/final.def $(TOP_ROUTE_OUT)/final.v $(TOP_ROUTE_OUT)/final_lvs.v $(TOP_ROUTE_OUT)/final.spef: $(TOP_ROUTE_OUT)/final.odb

final-top: $(TOP_ROUTE_OUT)/final.odb

$(TOP_ROUTE_OUT)/final_gds.stamp: FORCE $(TOP_ROUTE_OUT)/final.def $(LANE_OUT)/final.gds
	$(call stamp,$(TOP_ROUTE_OUT)/final.def $(LANE_OUT)/final.gds $(LANE_OUT)/dlbp_lane.lef flow/gds_merge.py,$(KLAYOUT_TECH) $(KIT_GDS) $(GDS_ALLOW_EMPTY))

$(TOP_ROUTE_OUT)/final.gds: $(TOP_ROUTE_OUT)/final_gds.stamp
	$(GDS_MERGE) --lef $(LANE_OUT)/dlbp_lane.lef --block-gds $(LANE_OUT)/final.gds --def $(TOP_ROUTE_OUT)/final.def \
	  --top dlbp_top --out $@.new > $(TOP_ROUTE_OUT)/final_gds.log 2>&1 || { tail -20 $(TOP_ROUTE_OUT)/final_gds.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	tail -3 $(TOP_ROUTE_OUT)/final_gds.log

gds-top: $(TOP_ROUTE_OUT)/final.gds

.PHONY: eco-top final-top gds-top
