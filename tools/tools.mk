GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# place and route, for the flow's scripts in flow/, which keep to OpenROAD's commands
PNR ?= laypnr -exit

# synthesis of level $(1) into $(SYNTH_DIR)/$(1)
define synthesize
SYNTH_TOP=$(1) SYNTH_OUT=$(SYNTH_DIR)/$(1) SYNTH_SDC=constraints/$(1).sdc SYNTH_THREADS=$(SYNTH_THREADS) \
SYNTH_FILES=$(SYNTH_DIR)/$(1)/sources.txt SYNTH_LIBS=$(SYNTH_DIR)/$(1)/libs.txt \
SYNTH_BLACKBOXES=$(SYNTH_DIR)/$(1)/boxes.txt SYNTH_RESETS=$(SYNTH_DIR)/$(1)/resets.txt \
$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/$(1)/synth.log; exit 1; }
{ grep -h -F '[FLOW-040]' $(SYNTH_DIR)/$(1)/synth.log; grep -h -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/$(1)/results.txt; \
  sed 's/^/vt /' $(SYNTH_DIR)/$(1)/vt.txt; } > $(SYNTH_DIR)/$(1)/summary.txt
endef

# proof of level $(1)'s netlist against the reference that its synthesis wrote from the rtl;
# eqcheck refuses paths through the build link and inputs in its own folder, so it runs in
# the resolved folder with its inputs in in/
define equivalence
rm -rf $(realpath $(BUILD))/eqcheck/$(1)
mkdir -p $(realpath $(BUILD))/eqcheck/$(1)/in
cp $(SYNTH_DIR)/$(1)/synth.v $(realpath $(BUILD))/eqcheck/$(1)/in/net.v
cp -r $(SYNTH_DIR)/$(1)/stages $(realpath $(BUILD))/eqcheck/$(1)/in/st
cp $(SYNTH_DIR)/$(1)/ref.v $(SYNTH_DIR)/$(1)/ref.v.boxes $(realpath $(BUILD))/eqcheck/$(1)/in/
cp tools/eqcheck_$(1).yaml $(realpath $(BUILD))/eqcheck/$(1)/job.yaml
$(if $(filter dlbp_top,$(1)),$(if $(LANE_LIB),cp $(LANE_LIB) $(realpath $(BUILD))/eqcheck/$(1)/in/lane.lib && \
  echo "  - 'in/lane.lib'" >> $(realpath $(BUILD))/eqcheck/$(1)/job.yaml))
cd $(realpath $(BUILD))/eqcheck/$(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
  tail -5 eqcheck.log; echo "eqcheck $(1): exit $$status"; exit $$status
endef

# four-state simulation of one bench run: file list $(1), start options $(2), run arguments $(3)
define simulate
poppy sim -f $(1) --top dlbp_tb --seed $(BENCH_SEED) --threads $(BENCH_THREADS) --cache $(BENCH_DIR)/4state $(2) $(3)
endef
SIM_RANDOM_START = --two-state=random:$(BENCH_SEED) --two-state-module dlbp_top

# proof of level $(1)'s placed netlist $(2) against its rtl; the stitched scan outputs are taken off both
# sides and the flops are proved in functional mode with scan_en and test_mode held at 0
define equivalence_placed
rm -rf $(realpath $(BUILD))/eqcheck/$(1)_placed
mkdir -p $(realpath $(BUILD))/eqcheck/$(1)_placed/in
$(GATESYN) ref --top $(1) $(foreach lib,$(PLACED_EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
  -o $(realpath $(BUILD))/eqcheck/$(1)_placed/in/ref.v $$(cat $(SYNTH_DIR)/$(1)/sources.txt) \
  > $(realpath $(BUILD))/eqcheck/$(1)_placed/ref.log 2>&1 || { tail -20 $(realpath $(BUILD))/eqcheck/$(1)_placed/ref.log; exit 1; }
sed -e '/^    scan_out,$$/d' -e 's/^ output \[\([0-9]*\):0\] scan_out;/ wire [\1:0] scan_out;/' $(2) \
  > $(realpath $(BUILD))/eqcheck/$(1)_placed/in/net.v
sed -e "s|in/st|none|" -e '/^hints:/d' tools/eqcheck_$(1).yaml > $(realpath $(BUILD))/eqcheck/$(1)_placed/job.yaml
for lib in $(foreach lib,$(notdir $(PLACED_EQUIV_LIBS)),$(if $(findstring _RVT_,$(lib)),$(lib))); do echo "  - '../../synth/lib/$$lib'" >> $(realpath $(BUILD))/eqcheck/$(1)_placed/job.yaml; done
cd $(realpath $(BUILD))/eqcheck/$(1)_placed && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
  tail -5 eqcheck.log; echo "placed netlist of $(1): exit $$status"; exit $$status
endef
