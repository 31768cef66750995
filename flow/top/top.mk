# ------------------------------------------------------------------
# top.mk: top floorplan, power grid, placement and picture
# ------------------------------------------------------------------

.PHONY: top-floorplan top-pdn top-place top-picture

SLICE_LEF ?= $(SLICE_DIR)/abstract/rbl_slice.lef

TOP_FLOW := flow/common/platform.tcl flow/top/settings.tcl flow/top/domains.tcl

# The stitch script writes its chain list under SLICE_DIR, so the top's
# stages point it at the top's own folder.
TOP_LAYOUT_ENV = TOP_DIR=$(TOP_DIR) TOP_SDC=$(TOP_SDC) SLICE_LEF=$(SLICE_LEF) \
                 SLICE_LIB=$(SLICE_LIB) SLICE_DIR=$(TOP_DIR)

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/1_synth.v $(SLICE_LEF) $(SLICE_LIB) FORCE
	$(call stamp,$(TOP_DIR)/1_synth.v $(SLICE_LEF) $(SLICE_LIB) $(TOP_SDC) $(TOP_FLOW) flow/top/floorplan.tcl flow/scan/swap.tcl)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(TOP_LAYOUT_ENV) $(call run_layout,flow/top/floorplan.tcl,$(TOP_DIR)/2_floorplan.log)

top-floorplan: $(TOP_DIR)/2_floorplan.odb

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/top/pdn.tcl flow/top/bumps.toml)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/pdn.stamp
	$(TOP_LAYOUT_ENV) $(call run_layout,flow/top/pdn.tcl,$(TOP_DIR)/3_pdn.log)

top-pdn: $(TOP_DIR)/3_pdn.odb

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

$(TOP_DIR)/place.stamp: $(TOP_DIR)/3_pdn.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_FLOW) flow/top/place.tcl flow/scan/stitch.tcl)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/place.stamp
	$(TOP_LAYOUT_ENV) $(call run_layout,flow/top/place.tcl,$(TOP_DIR)/4_place.log)

$(TOP_DIR)/4_place.def: $(TOP_DIR)/4_place.odb

# The layout is kept when placed timing misses, and this target fails
top-place: $(TOP_DIR)/4_place.odb
	@cat $(TOP_DIR)/reports/4_place_figures.txt
	@grep -qx 'verdict met' $(TOP_DIR)/reports/4_place_figures.txt

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

runs/top_place.png: $(TOP_DIR)/4_place.def flow/top/picture.tcl
	TOP_DIR=$(TOP_DIR) SLICE_LEF=$(SLICE_LEF) PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/top/picture.tcl > $(TOP_DIR)/picture.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/picture.log; exit 1; }

top-picture: runs/top_place.png
