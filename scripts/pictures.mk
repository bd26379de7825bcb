# FLOORPLAN PICTURE
# The floorplan shown at the top of the README: die and core, the macros named from their instance names, the
# standard cells as a density shading and the pins grouped by interface, with no grid or routing. It is drawn by
# scripts/floorplan_picture.py from the block's hand-off DEF and the platform's LEF views, and rasterized by
# ImageMagick's convert. The committed picture is this target's output and is refreshed with
#   make floorplan-picture
#   cp $(BUILD)/pictures/leg_matcher_floorplan.png runs/leg_matcher_floorplan.png
# The four-lane derivative sets FLOORPLAN_DEF and FLOORPLAN_PICTURE to its own hand-off build.
.PHONY: floorplan-picture

FLOORPLAN_DEF ?= $(LEG_ROOT)/build/leg_matcher_eco2/final/leg_matcher.def
FLOORPLAN_PICTURE ?= $(BUILD)/pictures/leg_matcher_floorplan.png

$(FLOORPLAN_PICTURE): $(FLOORPLAN_DEF) $(LEG_ROOT)/scripts/floorplan_picture.py
	@mkdir -p $(dir $@)
	$(PYTHON) $(LEG_ROOT)/scripts/floorplan_picture.py --def $(FLOORPLAN_DEF) \
		--lef-dir $(FLOW_HOME)/platforms/asap7/lef --out $@

floorplan-picture: $(FLOORPLAN_PICTURE)
