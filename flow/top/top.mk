# ------------------------------------------------------------------
# top.mk: top floorplan, power grid, placement and picture
# ------------------------------------------------------------------

.PHONY: top-floorplan top-pdn top-place top-modes top-picture

SLICE_LEF ?= $(SLICE_DIR)/abstract/rbl_slice.lef

# Setup is repaired in the main functional mode, whose case analysis
# the placement reads after its design repairs
TOP_MODE_SDC ?= constraints/top_func_on.sdc

# The router's own settings for the placement stage
TOP_PLACE_HOOK ?= tools/top_place_hook.tcl

TOP_FLOW := flow/common/platform.tcl flow/top/settings.tcl flow/top/domains.tcl

# The stitch script writes its chain list under SLICE_DIR, so the top's
# stages point it at the top's own folder.
TOP_LAYOUT_ENV = TOP_DIR=$(TOP_DIR) TOP_SDC=$(TOP_SDC) TOP_MODE_SDC=$(TOP_MODE_SDC) \
                 TOP_PLACE_HOOK=$(TOP_PLACE_HOOK) SLICE_LEF=$(SLICE_LEF) \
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
	$(call stamp,$< $(TOP_SDC) $(TOP_MODE_SDC) $(TOP_PLACE_HOOK) $(TOP_FLOW) flow/top/place.tcl flow/scan/stitch.tcl)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/place.stamp
	$(TOP_LAYOUT_ENV) $(call run_layout,flow/top/place.tcl,$(TOP_DIR)/4_place.log)

$(TOP_DIR)/4_place.def: $(TOP_DIR)/4_place.odb

# The layout is kept when placed timing misses, and this target fails
top-place: $(TOP_DIR)/4_place.odb
	@cat $(TOP_DIR)/reports/4_place_figures.txt
	@grep -qx 'verdict met' $(TOP_DIR)/reports/4_place_figures.txt

# ------------------------------------------------------------------
# Placed timing by mode
# ------------------------------------------------------------------

# Each mode in a session of its own, with the SDC files that sign-off
# reads for it
TOP_MODES := func_on func_off shift
top_mode_sdcs = $(if $(filter shift,$(1)),constraints/top_shift.sdc,constraints/top_$(1).sdc $(TOP_SDC))

$(TOP_DIR)/reports/4_place_%.txt: $(TOP_DIR)/4_place.odb flow/top/modes.tcl
	TOP_MODE=$* TOP_MODE_SDCS="$(call top_mode_sdcs,$*)" $(TOP_LAYOUT_ENV) \
	    $(call run_layout,flow/top/modes.tcl,$(TOP_DIR)/modes_$*.log)

top-modes: $(foreach mode,$(TOP_MODES),$(TOP_DIR)/reports/4_place_$(mode).txt)
	@cat $^

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

runs/top_place.png: $(TOP_DIR)/4_place.def flow/top/picture.tcl
	TOP_DIR=$(TOP_DIR) SLICE_LEF=$(SLICE_LEF) PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/top/picture.tcl > $(TOP_DIR)/picture.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/picture.log; exit 1; }

top-picture: runs/top_place.png
