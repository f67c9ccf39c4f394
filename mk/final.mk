# ECO and final layout of the routed lane, its GDS and its hand-off views

# This file is read before flow.mk, so targets and prerequisites name the
# lane's folder and constraints here; recipes use flow.mk's names.
LANE_FINAL_OUT := $(BUILD)/flow/dlbp_lane
LANE_FINAL_SDC := constraints/dlbp_lane.sdc
LANE_FINAL_VIEWS := $(LANE_FINAL_OUT)/final_views
LANE_FINAL_VIEW_FILES := $(LANE_FINAL_VIEWS)/dlbp_lane.lef $(foreach corner,ss tt ff,$(LANE_FINAL_VIEWS)/dlbp_lane_$(corner).lib)
FINAL_CORNERS ?= SS TT FF

# ECO on the routed lane: leaves of the clock tree over CLOCK_SPLIT_SLEW ps at
# TT are split, ports get buffers of their own and hold is repaired with
# ECO_HOLD_MARGIN ps at every corner. The stage fails while a clock pin is over
# CLOCK_SLEW_LIMIT ps at TT.
CLOCK_SPLIT_SLEW ?= 50
CLOCK_SLEW_LIMIT ?= 60
PORT_BUFFER ?= BUFx2_ASAP7_75t_R
ECO_HOLD_MARGIN ?= 10
ECO_CORNERS ?= SS TT FF
ECO_THREADS ?= 6
ECO_SETTINGS = $(CLOCK_SPLIT_SLEW) $(CLOCK_SLEW_LIMIT) $(PORT_BUFFER) $(ECO_HOLD_MARGIN) $(ECO_CORNERS)

$(LANE_FINAL_OUT)/eco.stamp: FORCE $(LANE_FINAL_OUT)/route_fix.odb
	$(call stamp,$(LANE_FINAL_OUT)/route_fix.odb $(LANE_FINAL_SDC) flow/lane_eco.tcl flow/eco_steps.tcl flow/kit.tcl $(LANE_ROUTE_HOOKS),$(ROUTE_SETTINGS) $(ROUTE_END_ITER) $(ROUTE_CALLS) $(ROUTE_CALL_SECONDS) $(ECO_SETTINGS))

$(LANE_FINAL_OUT)/eco.odb: $(LANE_FINAL_OUT)/eco.stamp
	$(call run_stage,$(LANE_FINAL_OUT),lane_eco,$(route_env) CORNERS='$(ECO_CORNERS)' ROUTE_END_ITER=$(ROUTE_END_ITER) ROUTE_CALLS=$(ROUTE_CALLS) ROUTE_CALL_SECONDS=$(ROUTE_CALL_SECONDS) \
	  CLOCK_SPLIT_SLEW=$(CLOCK_SPLIT_SLEW) CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) PORT_BUFFER=$(PORT_BUFFER) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) THREADS=$(ECO_THREADS),eco.odb eco.def)
$(LANE_FINAL_OUT)/eco.def $(LANE_FINAL_OUT)/eco.v $(LANE_FINAL_OUT)/eco.spef: $(LANE_FINAL_OUT)/eco.odb

eco-lane: $(LANE_FINAL_OUT)/eco.odb

# Gate contacts (V0) under the cells' signal pins, from the kit's cell layouts.
# The router does not see V0, and where its M1 closes in on such a contact
# from every side the deck flags V0.M1.AUX.3. The table serves both levels.
PIN_CONTACTS_TABLE := $(BUILD)/flow/pin_contacts.tcl
KIT_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PIN_CONTACTS_TABLE).stamp: FORCE
	$(call stamp,flow/pin_contacts.py $(KIT_CELL_LEFS) $(KIT_CELL_GDS),)

$(PIN_CONTACTS_TABLE): $(PIN_CONTACTS_TABLE).stamp
	$(PYTHON_EXE) flow/pin_contacts.py $(foreach lef,$(KIT_CELL_LEFS),--lef $(lef)) \
	  $(foreach gds,$(KIT_CELL_GDS),--gds $(gds)) --out $@.new
	mv $@.new $@

# Each such contact gets an M1 bar on one side while its net is routed again.
$(LANE_FINAL_OUT)/access_fix.stamp: FORCE $(LANE_FINAL_OUT)/eco.odb $(PIN_CONTACTS_TABLE)
	$(call stamp,$(LANE_FINAL_OUT)/eco.odb $(PIN_CONTACTS_TABLE) $(LANE_FINAL_SDC) flow/access_fix.tcl flow/pin_contacts.tcl \
	  flow/eco_steps.tcl flow/kit.tcl $(LANE_ROUTE_HOOKS) $(LANE_ACCESS_HOOKS),$(ROUTE_SETTINGS) $(ROUTE_END_ITER) $(ROUTE_CALLS) \
	  $(ROUTE_CALL_SECONDS) $(ECO_CORNERS))

$(LANE_FINAL_OUT)/access_fix.odb: $(LANE_FINAL_OUT)/access_fix.stamp
	$(call run_stage,$(LANE_FINAL_OUT),access_fix,$(route_env) CORNERS='$(ECO_CORNERS)' LAYOUT_DB=$(abspath $(LANE_FINAL_OUT)/eco.odb) \
	  PIN_CONTACTS=$(abspath $(PIN_CONTACTS_TABLE)) ROUTE_END_ITER=$(ROUTE_END_ITER) ROUTE_CALLS=$(ROUTE_CALLS) \
	  ROUTE_CALL_SECONDS=$(ROUTE_CALL_SECONDS) THREADS=$(ECO_THREADS),access_fix.odb access_fix.def)
$(LANE_FINAL_OUT)/access_fix.def $(LANE_FINAL_OUT)/access_fix.v: $(LANE_FINAL_OUT)/access_fix.odb

access-fix-lane: $(LANE_FINAL_OUT)/access_fix.odb

$(LANE_FINAL_OUT)/final.stamp: FORCE $(LANE_FINAL_OUT)/access_fix.odb
	$(call stamp,$(LANE_FINAL_OUT)/access_fix.odb $(LANE_FINAL_SDC) flow/lane_final.tcl flow/kit.tcl,$(FINAL_CORNERS))

$(LANE_FINAL_OUT)/final.odb: $(LANE_FINAL_OUT)/final.stamp
	$(call run_stage,$(LANE_FINAL_OUT),lane_final,SDC=$(abspath $(LANE_FINAL_SDC)) CORNERS='$(FINAL_CORNERS)' LAYOUT_DB=$(abspath $(LANE_FINAL_OUT)/access_fix.odb),final.odb final.def,lane_final)
$(LANE_FINAL_OUT)/final.def $(LANE_FINAL_OUT)/final.v $(LANE_FINAL_OUT)/final_lvs.v $(LANE_FINAL_OUT)/final.spef: $(LANE_FINAL_OUT)/final.odb

final-lane: $(LANE_FINAL_OUT)/final.odb

# GDS from the DEF, with the kit's cell layouts. The kit ships no layout for
# its SRAMs, so they stay empty cells of their own names, as in the stock flow.
KLAYOUT_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY ?= fakeram_256x128|fakeregfile_128x64
GDS_MERGE = $(PYTHON_EXE) flow/gds_merge.py --tech $(KLAYOUT_TECH) $(foreach lef,$(KIT_LEFS),--lef $(lef)) \
  $(foreach gds,$(KIT_GDS),--gds $(gds)) --allow-empty '$(GDS_ALLOW_EMPTY)'

$(LANE_FINAL_OUT)/final_gds.stamp: FORCE $(LANE_FINAL_OUT)/final.def
	$(call stamp,$(LANE_FINAL_OUT)/final.def flow/gds_merge.py,$(KLAYOUT_TECH) $(KIT_GDS) $(GDS_ALLOW_EMPTY))

$(LANE_FINAL_OUT)/final.gds: $(LANE_FINAL_OUT)/final_gds.stamp
	$(GDS_MERGE) --def $(LANE_FINAL_OUT)/final.def --top dlbp_lane --out $@.new > $(LANE_FINAL_OUT)/final_gds.log 2>&1 \
	  || { tail -20 $(LANE_FINAL_OUT)/final_gds.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	tail -3 $(LANE_FINAL_OUT)/final_gds.log

gds-lane: $(LANE_FINAL_OUT)/final.gds

# Views of the routed lane, one session a corner, beside the placed lane's
# views that the top is placed with. The abstract is written in the slow session.
final_view = $(call run_stage,$(LANE_FINAL_VIEWS),lane_final_views,SDC=$(abspath $(LANE_FINAL_SDC)) CORNER=$(1) \
  FINAL_DB=$(abspath $(LANE_FINAL_OUT)/final.odb) FINAL_SPEF=$(abspath $(LANE_FINAL_OUT)/final.spef),$(2),lane_final_views_$(1))

$(LANE_FINAL_VIEWS)/dlbp_lane.lef $(LANE_FINAL_VIEWS)/dlbp_lane_ss.lib: $(LANE_FINAL_OUT)/final.odb flow/lane_final_views.tcl flow/kit.tcl $(LANE_FINAL_SDC)
	mkdir -p $(LANE_FINAL_VIEWS)
	$(call final_view,SS,dlbp_lane.lef dlbp_lane_ss.lib)
$(LANE_FINAL_VIEWS)/dlbp_lane_tt.lib: $(LANE_FINAL_OUT)/final.odb flow/lane_final_views.tcl flow/kit.tcl $(LANE_FINAL_SDC)
	mkdir -p $(LANE_FINAL_VIEWS)
	$(call final_view,TT,dlbp_lane_tt.lib)
$(LANE_FINAL_VIEWS)/dlbp_lane_ff.lib: $(LANE_FINAL_OUT)/final.odb flow/lane_final_views.tcl flow/kit.tcl $(LANE_FINAL_SDC)
	mkdir -p $(LANE_FINAL_VIEWS)
	$(call final_view,FF,dlbp_lane_ff.lib)

lane-final-views: $(LANE_FINAL_VIEW_FILES)

.PHONY: eco-lane access-fix-lane final-lane gds-lane lane-final-views
