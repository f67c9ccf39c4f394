PICTURE_OUT := $(BUILD)/pictures
LAYOUT_PICTURE = $(PYTHON_EXE) flow/layout_picture.py

pictures:
	mkdir -p $(PICTURE_OUT)
	$(LAYOUT_PICTURE) dlbp_lane $(LANE_OUT)/place.def $(PICTURE_OUT)/dlbp_lane.png 480 $(PLATFORM_DIR) 2> $(PICTURE_OUT)/lane.log
	$(LAYOUT_PICTURE) dlbp_top $(TOP_OUT)/place.def $(PICTURE_OUT)/dlbp_top.png 960 $(PLATFORM_DIR) $(LANE_OUT)/dlbp_lane.lef 2> $(PICTURE_OUT)/top.log

.PHONY: pictures
