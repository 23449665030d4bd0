# Layout pictures for the documents

BUILD ?= build
PYTHON ?= python3
PICTURES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PICTURES_OUT ?= $(PICTURES_ROOT)/doc
PICTURE_TOP_DEF ?= $(BUILD)/ulc_top/final.def
PICTURE_PORT_DEF ?= $(BUILD)/ulc_port/final.def
PICTURE_PORT_LEF ?= $(BUILD)/ulc_port/views/ulc_port.lef

.PHONY: pictures

# The pictures have no file prerequisites, so that drawing them never
# starts the layout stages; a missing layout stops the script instead.
pictures:
	$(PYTHON) $(PICTURES_ROOT)/scripts/floorplan_picture.py --level ulc_top --def $(PICTURE_TOP_DEF) \
	  --lef $(PICTURE_PORT_LEF) --out $(PICTURES_OUT)/layout_top_floorplan.png
	$(PYTHON) $(PICTURES_ROOT)/scripts/floorplan_picture.py --level ulc_top --def $(PICTURE_TOP_DEF) \
	  --lef $(PICTURE_PORT_LEF) --out $(PICTURES_OUT)/layout_top_small.png --width 600 --font 0
	$(PYTHON) $(PICTURES_ROOT)/scripts/floorplan_picture.py --level ulc_port --def $(PICTURE_PORT_DEF) \
	  --out $(PICTURES_OUT)/layout_port_floorplan.png
	$(PYTHON) $(PICTURES_ROOT)/scripts/clock_tree_picture.py --def $(PICTURE_TOP_DEF) \
	  --lef $(PICTURE_PORT_LEF) --out $(PICTURES_OUT)/clock_tree_top.png
