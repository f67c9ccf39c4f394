SYNTH_DIR := $(BUILD)/synth
SYNTH_LIB_DIR := $(SYNTH_DIR)/lib
SYNTH_THREADS ?= 8
SYNTH_VT ?= LVT SLVT
SLVT_MAX_PCT ?= 32
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner, every flavour that a level may use; SYNTH_VT picks the ones synthesis maps to
kit_lib_names = $(foreach vt,$(1),\
  asap7sc7p5t_AO_$(vt)_SS_nldm_211120 asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122 \
  asap7sc7p5t_OA_$(vt)_SS_nldm_211120 asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120 \
  asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123)
MACRO_LIB_NAMES := fakeram_256x128 fakeregfile_128x64
ALL_LIBS := $(patsubst %,$(SYNTH_LIB_DIR)/%.lib,$(call kit_lib_names,LVT SLVT) $(MACRO_LIB_NAMES))
SYNTH_LIBS := $(patsubst %,$(SYNTH_LIB_DIR)/%.lib,$(call kit_lib_names,$(SYNTH_VT)) $(MACRO_LIB_NAMES))

# the kit ships most views packed; tools get plain copies outside the tree
$(SYNTH_LIB_DIR)/%.lib:
	@mkdir -p $(@D)
	if [ -f $(KIT_LIB_DIR)/$*.lib.gz ]; then gzip -dc $(KIT_LIB_DIR)/$*.lib.gz > $@; else cp $(KIT_LIB_DIR)/$*.lib $@; fi

design_field = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); v = d.get(sys.argv[2]) or []; v = v if isinstance(v, list) else [v]; print(" ".join(x["port"] if isinstance(x, dict) else x for x in v))' designs/$(1).json $(2))

# sources may be replaced, for example by a stand-in while the rtl is written
SYNTH_SOURCES_dlbp_lane ?= $(call design_field,dlbp_lane,files)
SYNTH_SOURCES_dlbp_top ?= $(call design_field,dlbp_top,files)
SYNTH_BOXES_dlbp_lane :=
SYNTH_BOXES_dlbp_top := dlbp_lane
# The top is synthesized with the placed lane's slow timing view, so that its
# paths to and from the lanes are sized against the lane's own ports. Before,
# the view was read only when it happened to exist, and a clean build gave
# another netlist. It is not synthesized again by itself when the view changes.
LANE_LIB ?= $(BUILD)/flow/dlbp_lane/dlbp_lane_ss.lib
SYNTH_ORDER_dlbp_lane :=
SYNTH_ORDER_dlbp_top := $(LANE_LIB)
SYNTH_LEVEL_LIBS_dlbp_lane := $(SYNTH_LIBS)
SYNTH_LEVEL_LIBS_dlbp_top := $(SYNTH_LIBS) $(LANE_LIB)
SYNTH_RESETS_dlbp_lane := $(call design_field,dlbp_lane,reset)
SYNTH_RESETS_dlbp_top := $(call design_field,dlbp_top,reset) $(call design_field,dlbp_top,more_resets)

define synth_level
$(SYNTH_DIR)/$(1)/synth.v: designs/$(1).json constraints/$(1).sdc tools/synth.tcl $(SYNTH_SOURCES_$(1)) | $(ALL_LIBS) $(SYNTH_ORDER_$(1))
	rm -rf $(SYNTH_DIR)/$(1)
	mkdir -p $(SYNTH_DIR)/$(1)
	echo $(SYNTH_SOURCES_$(1)) > $(SYNTH_DIR)/$(1)/sources.txt
	echo $(SYNTH_LEVEL_LIBS_$(1)) > $(SYNTH_DIR)/$(1)/libs.txt
	echo $(SYNTH_BOXES_$(1)) > $(SYNTH_DIR)/$(1)/boxes.txt
	echo $(SYNTH_RESETS_$(1)) > $(SYNTH_DIR)/$(1)/resets.txt
	$$(call synthesize,$(1))
	cat $(SYNTH_DIR)/$(1)/summary.txt
	awk -v most=$(SLVT_MAX_PCT) '$$$$1 == "SL" { share = $$$$3 + 0 } END { if (share > most) { print "SLVT share " share "% is over " most "%"; exit 1 } }' $(SYNTH_DIR)/$(1)/vt.txt || { rm -f $$@; exit 1; }
endef
$(eval $(call synth_level,dlbp_lane))
$(eval $(call synth_level,dlbp_top))

synth-lane: $(SYNTH_DIR)/dlbp_lane/synth.v
synth-top: $(SYNTH_DIR)/dlbp_top/synth.v
synth: synth-lane synth-top

# equivalence of each netlist with its rtl
equiv-lane: $(SYNTH_DIR)/dlbp_lane/synth.v
	$(call equivalence,dlbp_lane)
equiv-top: $(SYNTH_DIR)/dlbp_top/synth.v
	$(call equivalence,dlbp_top)

# constraints and taps against the specification's limits: the lane on its placed DEF,
# the top on its netlist, with the placed lane's views for every corner
EARLY_lane ?= $(BUILD)/flow/dlbp_lane/place.def
EARLY_top ?= $(SYNTH_DIR)/dlbp_top/synth.v

early-lane: $(EARLY_lane)
	signoff run -j 2 signoff/dlbp_lane.toml --early $(EARLY_lane) --out $(BUILD)/signoff/flow_early_lane
early-top: $(EARLY_top) $(LANE_VIEWS)
	signoff run -j 2 signoff/dlbp_top.toml --early $(EARLY_top) --out $(BUILD)/signoff/flow_early_top

# the placed lane, scan chains and repair buffers included, against its rtl
PLACED_EQUIV_LIBS := $(patsubst %,$(SYNTH_LIB_DIR)/%.lib,$(call kit_lib_names,LVT SLVT RVT) $(MACRO_LIB_NAMES))
equiv-lane-placed: $(FLOW_OUT)/dlbp_lane/place.odb | $(PLACED_EQUIV_LIBS)
	$(call equivalence_placed,dlbp_lane,$(FLOW_OUT)/dlbp_lane/place.v)

.PHONY: equiv-lane-placed synth synth-lane synth-top equiv-lane equiv-top early-lane early-top
