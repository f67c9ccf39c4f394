# floorplan, placement and pictures of each level

FLOW_OUT := $(BUILD)/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR ?=
PNR_THREADS ?= 4
# the top's stages run on 7 threads, as its recorded runs did, since a
# stage repeats exactly only at the thread count that made it
TOP_THREADS ?= 7
PICTURE_TOOL ?= openroad -no_init -exit

LANE_NETLIST ?= $(BUILD)/synth/dlbp_lane/synth.v
TOP_NETLIST ?= $(BUILD)/synth/dlbp_top/synth.v
LANE_SDC ?= constraints/dlbp_lane.sdc
TOP_SDC ?= constraints/dlbp_top.sdc
LANE_DENSITY ?= 0.60
TOP_DENSITY ?= 0.60
LANE_PLACE_OPTIONS ?= -routability_driven
TOP_PLACE_OPTIONS ?=
# the pass-through spans between lanes are up to 165 um and keep one repeater each
MAX_WIRE_LENGTH ?= 200

# scan chains of each level's own flops, by clock; the top's other 32 are the lanes'
LANE_CHAINS := clk=8
TOP_CHAINS := clk=7 pclk=1

LANE_OUT := $(FLOW_OUT)/dlbp_lane
TOP_OUT := $(FLOW_OUT)/dlbp_top
# outline of the top: A, or B after the north strip is cut
TOP_REVISION ?= A
LANE_CORNERS := ss tt ff
LANE_VIEWS := $(LANE_OUT)/dlbp_lane.lef $(patsubst %,$(LANE_OUT)/dlbp_lane_%.lib,$(LANE_CORNERS))

# the detailed route's hook counts for that stage alone, the pin-contact
# repair's for the lane's repair and the top's ECO rounds, and the top's
# logic hook for the top's stages alone
LANE_ROUTE_HOOKS := $(wildcard tools/pnr_route.tcl)
LANE_ACCESS_HOOKS := $(wildcard tools/pnr_access_fix.tcl)
TOP_LOGIC_HOOKS := $(wildcard tools/pnr_top_logic.tcl)
FLOW_COMMON := flow/kit.tcl flow/plan.py flow/facts.tcl flow/scan.tcl flow/scan_chains.py \
  flow/pass_through.tcl flow/vt_share.tcl flow/place_report.tcl flow/place_checks.tcl \
  $(filter-out $(LANE_ROUTE_HOOKS) $(LANE_ACCESS_HOOKS) $(TOP_LOGIC_HOOKS),$(wildcard tools/pnr_*.tcl))
PLACE_SETTINGS = $(MAX_WIRE_LENGTH) $(SLVT_MAX_PCT)

flow_env = FLOW_DIR=$(CURDIR)/flow TOOLS_DIR=$(CURDIR)/tools PLATFORM_DIR=$(PLATFORM_DIR) \
  THREADS=$(PNR_THREADS) STAGE_DIR=$(abspath $(1))

# A stage runs again only when the content of its inputs or settings changes.
# Its stamp holds their digests and is rewritten only when they differ. The
# new digests go to a file of the make's own, so that runs side by side that
# share a stage do not race on it.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } > $@.new.$$$$ && \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# the stage's tool writes its database; a failed stage keeps it aside for inspection
define run_stage
	$(if $(PNR),,$(error PNR, the place-and-route command, is not set; tools/ names it))
	cd $(1) && $(flow_env) $(3) $(PNR) $(CURDIR)/flow/$(2).tcl > $(or $(5),$(2)).log 2>&1 \
	  || { tail -30 $(or $(5),$(2)).log; for f in $(4); do [ -f $$f ] && mv $$f $$f.failed; done; exit 1; }
endef

FORCE:

# lane
$(LANE_OUT)/floorplan.stamp: FORCE $(LANE_NETLIST)
	$(call stamp,$(LANE_NETLIST) $(LANE_SDC) flow/lane_floorplan.tcl flow/lane_floorplan.py flow/lane_grid.tcl $(FLOW_COMMON),$(PLATFORM_DIR))

$(LANE_OUT)/floorplan.odb: $(LANE_OUT)/floorplan.stamp
	$(call run_stage,$(LANE_OUT),lane_floorplan,NETLIST=$(abspath $(LANE_NETLIST)) SDC=$(abspath $(LANE_SDC)),floorplan.odb)

$(LANE_OUT)/place.stamp: FORCE $(LANE_OUT)/floorplan.odb
	$(call stamp,$(LANE_OUT)/floorplan.odb $(LANE_SDC) flow/place.tcl $(FLOW_COMMON),$(LANE_DENSITY) $(LANE_CHAINS) $(LANE_PLACE_OPTIONS) $(PLACE_SETTINGS))

$(LANE_OUT)/place.odb: $(LANE_OUT)/place.stamp
	$(call run_stage,$(LANE_OUT),place,SDC=$(abspath $(LANE_SDC)) PLACE_DENSITY=$(LANE_DENSITY) PLACE_OPTIONS='$(LANE_PLACE_OPTIONS)' SCAN_CHAINS='$(LANE_CHAINS)' MAX_WIRE_LENGTH=$(MAX_WIRE_LENGTH) SLVT_MAX_PCT=$(SLVT_MAX_PCT),place.odb)
$(LANE_OUT)/place.def: $(LANE_OUT)/place.odb

# abstract of the placed lane, and a timing view for each corner, one session each
$(LANE_OUT)/dlbp_lane.lef $(LANE_OUT)/dlbp_lane_ss.lib: $(LANE_OUT)/place.odb flow/lane_views.tcl flow/kit.tcl
	$(call run_stage,$(LANE_OUT),lane_views,SDC=$(abspath $(LANE_SDC)) CORNER=SS,dlbp_lane.lef dlbp_lane_ss.lib,lane_views_ss)
$(LANE_OUT)/dlbp_lane_tt.lib: $(LANE_OUT)/place.odb flow/lane_views.tcl flow/kit.tcl
	$(call run_stage,$(LANE_OUT),lane_views,SDC=$(abspath $(LANE_SDC)) CORNER=TT,dlbp_lane_tt.lib,lane_views_tt)
$(LANE_OUT)/dlbp_lane_ff.lib: $(LANE_OUT)/place.odb flow/lane_views.tcl flow/kit.tcl
	$(call run_stage,$(LANE_OUT),lane_views,SDC=$(abspath $(LANE_SDC)) CORNER=FF,dlbp_lane_ff.lib,lane_views_ff)

lane-views: $(LANE_VIEWS)

# clock tree, global and detailed route of the placed lane, off the landing path;
# setup is repaired at the slow corner and hold at both
LANE_ROUTE_LAYERS ?= M1-M5
ROUTE_ADJUST_LAYERS ?= M2-M5
ROUTE_ADJUSTMENT ?= 0.10
ROUTE_CORNERS ?= SS FF
CTS_MAX_SKEW ?= 30
HOLD_MARGIN ?= 10
ROUTE_THREADS ?= 8
ROUTE_SETTINGS = $(LANE_ROUTE_LAYERS) $(ROUTE_ADJUST_LAYERS) $(ROUTE_ADJUSTMENT) $(ROUTE_CORNERS) $(HOLD_MARGIN) $(SLVT_MAX_PCT)
route_env = SDC=$(abspath $(LANE_SDC)) ROUTE_LAYERS=$(LANE_ROUTE_LAYERS) ROUTE_ADJUST_LAYERS=$(ROUTE_ADJUST_LAYERS) \
  ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) CORNERS='$(ROUTE_CORNERS)' HOLD_MARGIN=$(HOLD_MARGIN) SLVT_MAX_PCT=$(SLVT_MAX_PCT)

$(LANE_OUT)/groute.stamp: FORCE $(LANE_OUT)/place.odb
	$(call stamp,$(LANE_OUT)/place.odb $(LANE_SDC) flow/groute.tcl $(FLOW_COMMON),$(ROUTE_SETTINGS) $(CTS_MAX_SKEW))

$(LANE_OUT)/groute.odb: $(LANE_OUT)/groute.stamp
	$(call run_stage,$(LANE_OUT),groute,$(route_env) CTS_MAX_SKEW=$(CTS_MAX_SKEW),groute.odb)

# Detailed routing starts only from a global route without overflow and with
# slack near met (ROUTE_START_SLACK, ps, at both corners).
ROUTE_START_SLACK ?= -20
ROUTE_END_ITER ?= 64
ROUTE_CALLS ?= 3
ROUTE_CALL_SECONDS ?= 600

$(LANE_OUT)/route.stamp: FORCE $(LANE_OUT)/groute.odb
	$(call stamp,$(LANE_OUT)/groute.odb $(LANE_SDC) flow/route.tcl $(FLOW_COMMON) $(LANE_ROUTE_HOOKS),$(ROUTE_SETTINGS) $(ROUTE_START_SLACK) $(ROUTE_END_ITER) $(ROUTE_CALLS) $(ROUTE_CALL_SECONDS))

$(LANE_OUT)/route.odb: $(LANE_OUT)/route.stamp
	$(call run_stage,$(LANE_OUT),route,$(route_env) ROUTE_START_SLACK=$(ROUTE_START_SLACK) ROUTE_END_ITER=$(ROUTE_END_ITER) ROUTE_CALLS=$(ROUTE_CALLS) ROUTE_CALL_SECONDS=$(ROUTE_CALL_SECONDS) THREADS=$(ROUTE_THREADS),route.odb)

# Repair of the router's markers on the routed lane. Cells within FIX_REACH um
# of a marker are pushed FIX_SHIFT um away from it, into room made by taking
# out the fillers within FIX_CLEAR um. Their nets, the marker's own and those
# with wire within FIX_WINDOW um of it are routed again. V3 spacing markers
# between the row banks' pins need their neighbours' nets rerouted too: with
# FIX_WINDOW at 0 and 1 um two of them stayed, with 2 um none.
FIX_REACH ?= 0.5
FIX_CLEAR ?= 3.0
FIX_WINDOW ?= 2.0
FIX_SHIFT ?= 0.5
FIX_SETTINGS = $(FIX_REACH) $(FIX_CLEAR) $(FIX_WINDOW) $(FIX_SHIFT)

$(LANE_OUT)/route_fix.stamp: FORCE $(LANE_OUT)/route.odb
	$(call stamp,$(LANE_OUT)/route.odb $(LANE_OUT)/route_drc.rpt $(LANE_SDC) flow/route_fix.tcl $(FLOW_COMMON) $(LANE_ROUTE_HOOKS),$(ROUTE_SETTINGS) $(ROUTE_END_ITER) $(ROUTE_CALLS) $(ROUTE_CALL_SECONDS) $(FIX_SETTINGS))

$(LANE_OUT)/route_fix.odb: $(LANE_OUT)/route_fix.stamp
	$(call run_stage,$(LANE_OUT),route_fix,$(route_env) ROUTE_END_ITER=$(ROUTE_END_ITER) ROUTE_CALLS=$(ROUTE_CALLS) ROUTE_CALL_SECONDS=$(ROUTE_CALL_SECONDS) FIX_REACH=$(FIX_REACH) FIX_CLEAR=$(FIX_CLEAR) FIX_WINDOW=$(FIX_WINDOW) FIX_SHIFT=$(FIX_SHIFT) THREADS=$(ROUTE_THREADS),route_fix.odb)

floorplan-lane: $(LANE_OUT)/floorplan.odb
place-lane: $(LANE_OUT)/place.odb
groute-lane: $(LANE_OUT)/groute.odb
route-lane: $(LANE_OUT)/route.odb
route-fix-lane: $(LANE_OUT)/route_fix.odb

# top
# pitch of the M8 pairs of VDD and VSS straps, um
TOP_MESH_PITCH ?= 20.0

$(TOP_OUT)/floorplan.stamp: FORCE $(TOP_NETLIST) $(LANE_OUT)/dlbp_lane.lef $(LANE_OUT)/dlbp_lane_ss.lib
	$(call stamp,$(TOP_NETLIST) $(TOP_SDC) $(LANE_OUT)/dlbp_lane.lef $(LANE_OUT)/dlbp_lane_ss.lib flow/top_floorplan.tcl flow/top_floorplan.py flow/top_grid.tcl $(FLOW_COMMON),$(PLATFORM_DIR) $(TOP_MESH_PITCH) $(TOP_REVISION))

$(TOP_OUT)/floorplan.odb: $(TOP_OUT)/floorplan.stamp
	$(call run_stage,$(TOP_OUT),top_floorplan,TOP_REVISION=$(TOP_REVISION) MESH_PITCH=$(TOP_MESH_PITCH) NETLIST=$(abspath $(TOP_NETLIST)) SDC=$(abspath $(TOP_SDC)) BLOCK_LEFS=$(abspath $(LANE_OUT)/dlbp_lane.lef) BLOCK_LIBS=$(abspath $(LANE_OUT)/dlbp_lane_ss.lib) THREADS=$(TOP_THREADS),floorplan.odb)

# revision B takes revision A's chains, which this names
TOP_CHAIN_ORDER ?=

$(TOP_OUT)/place.stamp: FORCE $(TOP_OUT)/floorplan.odb $(TOP_CHAIN_ORDER)
	$(call stamp,$(TOP_OUT)/floorplan.odb $(TOP_SDC) flow/place.tcl flow/scan_order.py $(FLOW_COMMON) $(TOP_LOGIC_HOOKS) $(TOP_CHAIN_ORDER),$(TOP_DENSITY) $(TOP_CHAINS) $(TOP_PLACE_OPTIONS) $(PLACE_SETTINGS))

$(TOP_OUT)/place.odb: $(TOP_OUT)/place.stamp
	$(call run_stage,$(TOP_OUT),place,SDC=$(abspath $(TOP_SDC)) PLACE_DENSITY=$(TOP_DENSITY) PLACE_OPTIONS='$(TOP_PLACE_OPTIONS)' SCAN_CHAINS='$(TOP_CHAINS)' SCAN_CHAIN_ORDER=$(abspath $(TOP_CHAIN_ORDER)) MAX_WIRE_LENGTH=$(MAX_WIRE_LENGTH) SLVT_MAX_PCT=$(SLVT_MAX_PCT) BLOCK_LEFS=$(abspath $(LANE_OUT)/dlbp_lane.lef) BLOCK_LIBS=$(abspath $(LANE_OUT)/dlbp_lane_ss.lib) THREADS=$(TOP_THREADS),place.odb)
$(TOP_OUT)/place.def: $(TOP_OUT)/place.odb

floorplan-top: $(TOP_OUT)/floorplan.odb
place-top: $(TOP_OUT)/place.odb

# floorplan and scan targets of the placed levels
check-floorplan-lane: $(LANE_OUT)/place.odb
	python3 flow/check_floorplan.py lane $(LANE_OUT)/place.def
check-floorplan-top: $(TOP_OUT)/place.odb
	python3 flow/check_floorplan.py top $(TOP_OUT)/place.def --block-lef $(LANE_OUT)/dlbp_lane.lef
check-floorplan: check-floorplan-lane check-floorplan-top
# each level's placed DEF spoiled one rule at a time; every case must fail the check
check-floorplan-faults-lane: $(LANE_OUT)/place.odb
	python3 flow/check_floorplan.py lane $(LANE_OUT)/place.def --test-mode $(BUILD)/checks/floorplan_lane
check-floorplan-faults-top: $(TOP_OUT)/place.odb
	python3 flow/check_floorplan.py top $(TOP_OUT)/place.def --block-lef $(LANE_OUT)/dlbp_lane.lef --test-mode $(BUILD)/checks/floorplan_top
check-route-lane: $(LANE_OUT)/route.odb
	python3 flow/check_route.py $(LANE_OUT)/route_summary.txt
check-route-fix-lane: $(LANE_OUT)/route_fix.odb
	python3 flow/check_route.py $(LANE_OUT)/route_fix_summary.txt

# pictures
picture = cd $(1) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=place.def \
  PICTURE=$(1)/$(2) BLOCK_LEFS="$(3)" $(PICTURE_TOOL) $(CURDIR)/flow/picture.tcl > picture.log 2>&1 \
  || { tail -20 picture.log; exit 1; }

picture-lane: $(LANE_OUT)/place.odb
	$(call picture,$(abspath $(LANE_OUT)),dlbp_lane.png,)
picture-top: $(TOP_OUT)/place.odb
	$(call picture,$(abspath $(TOP_OUT)),dlbp_top.png,$(abspath $(LANE_OUT)/dlbp_lane.lef))

# setup and hold across the lane boundaries, the top and its four lanes read flat
FLAT_INPUTS = TOP_NETLIST=$(abspath $(TOP_OUT)/place.v) TOP_DEF=$(abspath $(TOP_OUT)/place.def) \
  LANE_NETLIST=$(abspath $(LANE_OUT)/place.v) LANE_DEF=$(abspath $(LANE_OUT)/place.def) SDC=$(abspath $(TOP_SDC))

flat-timing: $(TOP_OUT)/place.odb
	rm -f $(TOP_OUT)/flat_*.spef $(TOP_OUT)/flat_timing.rpt $(TOP_OUT)/flat_timing_summary.txt
	$(call run_stage,$(TOP_OUT),flat_timing,$(FLAT_INPUTS) FLAT_LEVEL=lane,,flat_timing_lane)
	$(call run_stage,$(TOP_OUT),flat_timing,$(FLAT_INPUTS) FLAT_LEVEL=top BLOCK_LEFS=$(abspath $(LANE_OUT)/dlbp_lane.lef),,flat_timing_top)
	$(call run_stage,$(TOP_OUT),flat_timing,$(FLAT_INPUTS),,flat_timing)
	cat $(TOP_OUT)/flat_timing_summary.txt

floorplan: floorplan-lane floorplan-top
place: place-lane place-top

.PHONY: FORCE floorplan place floorplan-lane place-lane groute-lane route-lane route-fix-lane floorplan-top place-top lane-views flat-timing \
  check-floorplan check-floorplan-lane check-floorplan-top check-floorplan-faults-lane check-floorplan-faults-top check-route-lane check-route-fix-lane picture-lane picture-top
