# hand-off views of both levels, and the set that chip integration receives

# The views are written from each level's final database into a folder beside
# the layout, one session a corner with a stamp of its own. The layout stages
# are not run from here, because a stale stamp would start the route again, so
# the final database, GDS and parasitics must exist already.
TOP_REVISION ?= A
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
LANE_HANDOFF_VIEWS ?= $(FLOW_OUT)/dlbp_lane_views
TOP_HANDOFF_VIEWS ?= $(patsubst %/,%,$(TOP_OUT))_views

LANE_HANDOFF_DB = $(LANE_FINAL_OUT)/final.odb $(LANE_FINAL_OUT)/final.spef
TOP_HANDOFF_DB = $(TOP_OUT)/final.odb $(TOP_OUT)/final.spef

# stops at the first of the files $(1) that is missing or empty
handoff_need = @for file in $(1); do [ -s $$file ] || { echo "$$file is missing or empty; $(2)"; exit 1; }; done

# lane views of corner $(1), from the routed lane's own script
define lane_handoff_view
$(LANE_HANDOFF_VIEWS)/views_$(1).stamp: FORCE
	$$(call handoff_need,$$(LANE_HANDOFF_DB),make final-lane first)
	$$(call stamp,$$(LANE_HANDOFF_DB) $$(LANE_FINAL_SDC) flow/lane_final_views.tcl flow/kit.tcl,$(1) $$(PLATFORM_DIR))

$(LANE_HANDOFF_VIEWS)/dlbp_lane_$(1).lib $(if $(filter ss,$(1)),$(LANE_HANDOFF_VIEWS)/dlbp_lane.lef) &: $(LANE_HANDOFF_VIEWS)/views_$(1).stamp
	$$(call run_stage,$$(LANE_HANDOFF_VIEWS),lane_final_views,SDC=$$(abspath $$(LANE_FINAL_SDC)) CORNER=$(2) \
	  FINAL_DB=$$(abspath $$(LANE_FINAL_OUT)/final.odb) FINAL_SPEF=$$(abspath $$(LANE_FINAL_OUT)/final.spef),dlbp_lane_$(1).lib $(if $(filter ss,$(1)),dlbp_lane.lef),lane_final_views_$(2))
endef

# top views of corner $(1), with the routed lane's view of the same corner
define top_handoff_view
$(TOP_HANDOFF_VIEWS)/views_$(1).stamp: FORCE
	$$(call handoff_need,$$(TOP_HANDOFF_DB),make final-top first)
	$$(call handoff_need,$$(LANE_OUT)/dlbp_lane.lef $$(LANE_VIEW_DIR)/dlbp_lane_$(1).lib,make lane-final-views first)
	$$(call stamp,$$(TOP_HANDOFF_DB) $$(TOP_SDC) $$(LANE_OUT)/dlbp_lane.lef $$(LANE_VIEW_DIR)/dlbp_lane_$(1).lib \
	  flow/top_final_views.tcl flow/kit.tcl,$(1) $$(PLATFORM_DIR))

$(TOP_HANDOFF_VIEWS)/dlbp_top_$(1).lib $(if $(filter ss,$(1)),$(TOP_HANDOFF_VIEWS)/dlbp_top.lef) &: $(TOP_HANDOFF_VIEWS)/views_$(1).stamp
	$$(call run_stage,$$(TOP_HANDOFF_VIEWS),top_final_views,SDC=$$(abspath $$(TOP_SDC)) CORNER=$(2) \
	  FINAL_DB=$$(abspath $$(TOP_OUT)/final.odb) FINAL_SPEF=$$(abspath $$(TOP_OUT)/final.spef) \
	  BLOCK_LEFS=$$(abspath $$(LANE_OUT)/dlbp_lane.lef) BLOCK_LIBS=$$(abspath $$(LANE_VIEW_DIR)/dlbp_lane_$(1).lib),dlbp_top_$(1).lib $(if $(filter ss,$(1)),dlbp_top.lef),top_final_views_$(2))
endef

# constraints of mode $(1), with each port budget's reference register named
HANDOFF_MODES := func shift

define lane_handoff_sdc
$(LANE_HANDOFF_VIEWS)/sdc_$(1).stamp: FORCE
	$$(call handoff_need,$$(LANE_HANDOFF_DB),make final-lane first)
	$$(call stamp,$$(LANE_HANDOFF_DB) $$(LANE_FINAL_SDC) flow/handoff_sdc.tcl flow/kit.tcl,$(1) $$(PLATFORM_DIR))

$(LANE_HANDOFF_VIEWS)/dlbp_lane_$(1).sdc: $(LANE_HANDOFF_VIEWS)/sdc_$(1).stamp
	$$(call run_stage,$$(LANE_HANDOFF_VIEWS),handoff_sdc,SDC=$$(abspath $$(LANE_FINAL_SDC)) SDC_NAME=$$(LANE_FINAL_SDC) MODE=$(1) \
	  FINAL_DB=$$(abspath $$(LANE_FINAL_OUT)/final.odb) FINAL_SPEF=$$(abspath $$(LANE_FINAL_OUT)/final.spef),dlbp_lane_$(1).sdc,handoff_sdc_$(1))
endef

define top_handoff_sdc
$(TOP_HANDOFF_VIEWS)/sdc_$(1).stamp: FORCE
	$$(call handoff_need,$$(TOP_HANDOFF_DB),make final-top first)
	$$(call handoff_need,$$(LANE_OUT)/dlbp_lane.lef $$(LANE_VIEW_DIR)/dlbp_lane_ss.lib,make lane-final-views first)
	$$(call stamp,$$(TOP_HANDOFF_DB) $$(TOP_SDC) $$(LANE_OUT)/dlbp_lane.lef $$(LANE_VIEW_DIR)/dlbp_lane_ss.lib \
	  flow/handoff_sdc.tcl flow/kit.tcl,$(1) $$(PLATFORM_DIR))

$(TOP_HANDOFF_VIEWS)/dlbp_top_$(1).sdc: $(TOP_HANDOFF_VIEWS)/sdc_$(1).stamp
	$$(call run_stage,$$(TOP_HANDOFF_VIEWS),handoff_sdc,SDC=$$(abspath $$(TOP_SDC)) SDC_NAME=$$(TOP_SDC) MODE=$(1) \
	  FINAL_DB=$$(abspath $$(TOP_OUT)/final.odb) FINAL_SPEF=$$(abspath $$(TOP_OUT)/final.spef) \
	  BLOCK_LEFS=$$(abspath $$(LANE_OUT)/dlbp_lane.lef) BLOCK_LIBS=$$(abspath $$(LANE_VIEW_DIR)/dlbp_lane_ss.lib),dlbp_top_$(1).sdc,handoff_sdc_$(1))
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call lane_handoff_sdc,$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call top_handoff_sdc,$(mode))))

$(eval $(call lane_handoff_view,ss,SS))
$(eval $(call lane_handoff_view,tt,TT))
$(eval $(call lane_handoff_view,ff,FF))
$(eval $(call top_handoff_view,ss,SS))
$(eval $(call top_handoff_view,tt,TT))
$(eval $(call top_handoff_view,ff,FF))

LANE_HANDOFF_VIEW_FILES := $(LANE_HANDOFF_VIEWS)/dlbp_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(LANE_HANDOFF_VIEWS)/dlbp_lane_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(LANE_HANDOFF_VIEWS)/dlbp_lane_$(mode).sdc)
TOP_HANDOFF_VIEW_FILES := $(TOP_HANDOFF_VIEWS)/dlbp_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF_VIEWS)/dlbp_top_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(TOP_HANDOFF_VIEWS)/dlbp_top_$(mode).sdc)

handoff-views-lane: $(LANE_HANDOFF_VIEW_FILES)
handoff-views-top: $(TOP_HANDOFF_VIEW_FILES)

# Each level's set, as NAME=SOURCE. The folder is filled beside the old one
# and takes its place only when every file is in.
LANE_HANDOFF_GDS ?= $(LANE_FINAL_OUT)/final.gds
TOP_HANDOFF_GDS ?= $(TOP_OUT)/final.gds

LANE_HANDOFF_SET = dlbp_lane.gds=$(LANE_HANDOFF_GDS) dlbp_lane.lef=$(LANE_HANDOFF_VIEWS)/dlbp_lane.lef \
  $(foreach corner,$(HANDOFF_CORNERS),dlbp_lane_$(corner).lib=$(LANE_HANDOFF_VIEWS)/dlbp_lane_$(corner).lib) \
  dlbp_lane.v=$(LANE_FINAL_OUT)/final.v dlbp_lane.spef=$(LANE_FINAL_OUT)/final.spef \
  $(foreach mode,$(HANDOFF_MODES),dlbp_lane_$(mode).sdc=$(LANE_HANDOFF_VIEWS)/dlbp_lane_$(mode).sdc)
TOP_HANDOFF_SET = dlbp_top.gds=$(TOP_HANDOFF_GDS) dlbp_top.lef=$(TOP_HANDOFF_VIEWS)/dlbp_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),dlbp_top_$(corner).lib=$(TOP_HANDOFF_VIEWS)/dlbp_top_$(corner).lib) \
  dlbp_top.v=$(TOP_OUT)/final.v dlbp_top.spef=$(TOP_OUT)/final.spef \
  $(foreach mode,$(HANDOFF_MODES),dlbp_top_$(mode).sdc=$(TOP_HANDOFF_VIEWS)/dlbp_top_$(mode).sdc)

# set $(2) of level $(3) into folder $(1), with the pin map of DEF $(4)
define handoff_collect
$(call handoff_need,$(foreach pair,$(2),$(lastword $(subst =, ,$(pair)))) $(4),the hand-off of $(3) stops)
rm -rf $(1).new
mkdir -p $(1).new
for pair in $(2); do cp $${pair#*=} $(1).new/$${pair%%=*} || exit 1; done
python3 flow/pin_map.py $(4) $(1).new/$(3)_pins.csv
cd $(1).new && sha256sum $(sort $(foreach pair,$(2),$(firstword $(subst =, ,$(pair)))) $(3)_pins.csv) > manifest.sha256
rm -rf $(1)
mv $(1).new $(1)
@echo "hand-off of $(3) in $(1):"
@cat $(1)/manifest.sha256
endef

LANE_HANDOFF_DIR = $(HANDOFF_OUT)/dlbp_lane
TOP_HANDOFF_DIR = $(HANDOFF_OUT)/dlbp_top/$(TOP_REVISION)

# each mode's constraints of a set, read with the set's netlist and parasitics
# by a bare static timer, which fails on any name that is not found
HANDOFF_STA ?= sta -no_init -exit
handoff_sdc_check = for mode in $(HANDOFF_MODES); do \
	  SDC=$(abspath $(1))/$(2)_$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(abspath $(1))/$(2).v TOP=$(2) \
	  SPEF=$(abspath $(1))/$(2).spef BLOCK_LIBS="$(3)" $(HANDOFF_STA) flow/check_handoff_sdc.tcl > $(HANDOFF_OUT)/check_$(2)_$$mode.log 2>&1 \
	  || { tail -3 $(HANDOFF_OUT)/check_$(2)_$$mode.log; exit 1; }; grep '^handoff sdc\|^worst slack' $(HANDOFF_OUT)/check_$(2)_$$mode.log; done

handoff-lane: handoff-views-lane
	$(call handoff_collect,$(LANE_HANDOFF_DIR),$(LANE_HANDOFF_SET),dlbp_lane,$(LANE_FINAL_OUT)/final.def)
	@$(call handoff_sdc_check,$(LANE_HANDOFF_DIR),dlbp_lane,)

handoff-top: handoff-views-top
	$(call handoff_collect,$(TOP_HANDOFF_DIR),$(TOP_HANDOFF_SET),dlbp_top,$(TOP_OUT)/final.def)
	@$(call handoff_sdc_check,$(TOP_HANDOFF_DIR),dlbp_top,$(abspath $(LANE_HANDOFF_DIR))/dlbp_lane_ss.lib)

handoff: handoff-lane handoff-top

.PHONY: handoff handoff-lane handoff-top handoff-views-lane handoff-views-top
